PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# PLATFORM
export PLATFORM = asap7
export NUM_CORES ?= 4

# SOURCES
RTL_SHARED = $(PROJECT_DIR)/rtl/fla_pkg.sv $(PROJECT_DIR)/rtl/fla_clock_gate.sv
RTL_fla_lane = $(RTL_SHARED) $(PROJECT_DIR)/rtl/fla_sram_1r1w_128x64.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/fla_lane*.sv))
RTL_fla_stack = $(RTL_SHARED) $(PROJECT_DIR)/rtl/fla_sram_1rw_256x64.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/fla_stack*.sv))
RTL_fla_top = $(RTL_SHARED) $(PROJECT_DIR)/rtl/fla_sram_1r1w_64x64.sv \
  $(PROJECT_DIR)/rtl/fla_sync.sv $(PROJECT_DIR)/rtl/fla_reset_sync.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/fla_top*.sv))

# MEMORIES
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEMORY_fla_lane = fakeregfile_128x64
MEMORY_fla_stack = fakeram_256x64
MEMORY_fla_top = fakeregfile_64x64

# SYNTHESIS
# Synthesis maps at the slow corner. The platform default is the fast one.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111

# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to
# the mapper and to timing repair, and its share is counted at every stage.
export ASAP7_USE_VT = LVT SLVT

# No stock adder map (FAx1, HAxp5) and no generic abc pass inside yosys synth:
# adders and logic are then mapped only by the flow's own abc run, for delay
# against the slow corner. The stock map's slow full adders cost ASAP7 logic
# at this clock too much of the period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# GDS
# The fakeregfile and fakeram macros ship no layout.
export GDS_ALLOW_EMPTY = fake.*
