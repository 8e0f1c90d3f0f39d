include $(dir $(DESIGN_CONFIG))/../common.mk

export DESIGN_NAME = fla_stack
export VERILOG_FILES = $(RTL_fla_stack)
export SDC_FILE = $(PROJECT_DIR)/constraints/fla_stack.func.sdc
export ADDITIONAL_LEFS = $(KIT_LEF)/$(MEMORY_fla_stack).lef
export ADDITIONAL_LIBS = $(KIT_LIB)/$(MEMORY_fla_stack).lib
