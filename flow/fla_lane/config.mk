include $(dir $(DESIGN_CONFIG))/../common.mk

export DESIGN_NAME = fla_lane
export VERILOG_FILES = $(RTL_fla_lane)
export SDC_FILE = $(PROJECT_DIR)/constraints/fla_lane.func.sdc
export ADDITIONAL_LEFS = $(KIT_LEF)/$(MEMORY_fla_lane).lef
export ADDITIONAL_LIBS = $(KIT_LIB)/$(MEMORY_fla_lane).lib
