include flow/common.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

PARTITIONS = fla_lane fla_stack
LEVELS = $(PARTITIONS) fla_top
PLACE_STAGES = floorplan pdn scan global_place place

# TOOLS
# Four threads a run, since the machine is shared.
NUM_CORES = 4
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# The stack's detailed route and ECO run with eight threads, since they take
# most of its build. A route depends on the thread count, so it is fixed here.
build/fla_stack/route.odb build/fla_stack/eco1.odb build/fla_stack/eco.odb: private NUM_CORES = 8
TOOL_VERSIONS := $(shell yosys -V; openroad -version 2>/dev/null | tail -n 1)

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command
# line. Barring DFFHQx4, which has no scan twin, maps every flop to DFFHQNx1.
# The stages after synthesis bar the same cells.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_NETLIST = build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v

# VIEWS
# A partition is a macro at the top, with its abstract LEF and one Liberty
# view for each corner.
SDC_fla_lane = constraints/fla_lane.func.sdc
SDC_fla_stack = constraints/fla_stack.func.sdc
SDC_fla_top = constraints/fla_top.func.sdc
VIEWS = build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib
LEFS_fla_lane = $(KIT_LEF)/$(MEMORY_fla_lane).lef
LEFS_fla_stack = $(KIT_LEF)/$(MEMORY_fla_stack).lef
LEFS_fla_top = $(KIT_LEF)/$(MEMORY_fla_top).lef $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)
SLOW_LIBS_fla_lane = $(KIT_LIB)/$(MEMORY_fla_lane).lib
SLOW_LIBS_fla_stack = $(KIT_LIB)/$(MEMORY_fla_stack).lib
SLOW_LIBS_fla_top = $(KIT_LIB)/$(MEMORY_fla_top).lib $(foreach level,$(PARTITIONS),build/$(level)/$(level)_slow.lib)
FAST_LIBS_fla_lane = $(SLOW_LIBS_fla_lane)
FAST_LIBS_fla_stack = $(SLOW_LIBS_fla_stack)
FAST_LIBS_fla_top = $(KIT_LIB)/$(MEMORY_fla_top).lib $(foreach level,$(PARTITIONS),build/$(level)/$(level)_fast.lib)
MACRO_VIEWS_fla_top = $(foreach level,$(PARTITIONS),$(call VIEWS,$(level)) build/$(level)/$(level)_synth.lib)

RUN = LEVEL=$(1) SDC_FILE=$(SDC_$(1)) MACRO_LEFS='$(LEFS_$(1))' \
  MACRO_LIBS_SLOW='$(SLOW_LIBS_$(1))' MACRO_LIBS_FAST='$(FAST_LIBS_$(1))'
STAMP = SETTINGS='$(TOOL_VERSIONS) $(DONT_USE_CELLS)' flow/stamp.sh
COMMON_SCRIPTS = flow/setup.tcl flow/$(1)/settings.tcl

.PHONY: all partitions FORCE
all: $(foreach level,$(LEVELS),build/$(level)/place.odb)
partitions: $(foreach level,$(PARTITIONS),build/$(level)/place.odb $(call VIEWS,$(level)))
FORCE:

# Rules of one level: $(1) is the level.
define LEVEL_RULES

# SYNTHESIS
build/$(1)/synth.sha: $$(MACRO_VIEWS_$(1)) FORCE
	@mkdir -p build/$(1)
	@$$(STAMP) $$@ $$(RTL_$(1)) $$(MACRO_VIEWS_$(1)) $$(SDC_$(1)) flow/common.mk flow/$(1)/config.mk

build/$(1)/synth.v: build/$(1)/synth.sha
	$$(call ORFS,$(1)) clean_synth
	$$(call ORFS,$(1)) $$(CURDIR)/$$(call ORFS_NETLIST,$(1)) 2>&1 | tee build/$(1)/synth.log
	cp $$(call ORFS_NETLIST,$(1)) $$@
	$$(call RUN,$(1)) STAGE=synth $$(OPENROAD) flow/cells.tcl 2>&1 | tee build/$(1)/synth.cells

# FLOORPLAN
build/$(1)/floorplan.sha: build/$(1)/synth.v $$(MACRO_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl

build/$(1)/floorplan.odb: build/$(1)/floorplan.sha
	$$(call RUN,$(1)) $$(OPENROAD) flow/$(1)/floorplan.tcl 2>&1 | tee build/$(1)/floorplan.log

# POWER GRID
build/$(1)/pdn.sha: build/$(1)/floorplan.odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/$(1)/pdn.tcl

build/$(1)/pdn.odb: build/$(1)/pdn.sha
	$$(call RUN,$(1)) $$(OPENROAD) flow/$(1)/pdn.tcl 2>&1 | tee build/$(1)/pdn.log

# SCAN FLOP SWAP
build/$(1)/scan.sha: build/$(1)/pdn.odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/scan.tcl

build/$(1)/scan.odb: build/$(1)/scan.sha
	$$(call RUN,$(1)) $$(OPENROAD) flow/scan.tcl 2>&1 | tee build/$(1)/scan.log

# GLOBAL PLACEMENT AND SCAN STITCH
# Placement is timed, so the macros' views are stamped into it too. New views
# that leave the floorplan as it was would otherwise keep a placement timed on
# the old ones.
build/$(1)/global_place.sha: build/$(1)/scan.odb $$(MACRO_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/global_place.tcl flow/stitch.tcl flow/clones.tcl \
	  $$(wildcard flow/$(1)/preplace.tcl)

build/$(1)/global_place.odb: build/$(1)/global_place.sha
	$$(call RUN,$(1)) $$(OPENROAD) flow/global_place.tcl 2>&1 | tee build/$(1)/global_place.log

# PLACEMENT
build/$(1)/place.sha: build/$(1)/global_place.odb $$(MACRO_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/place.tcl

build/$(1)/place.odb: build/$(1)/place.sha
	$$(call RUN,$(1)) $$(OPENROAD) flow/place.tcl 2>&1 | tee build/$(1)/place.log

# PICTURES
build/$(1)/%.png: build/$(1)/%.odb flow/shapes.tcl flow/image.py
	$$(call RUN,$(1)) STAGE=$$* $$(OPENROAD) flow/shapes.tcl > build/$(1)/$$*.shapes.log
	klayout -b -r flow/image.py -rd shapes=build/$(1)/$$*.shapes -rd image=$$@

.PHONY: synth-$(1) $(foreach stage,$(PLACE_STAGES),$(stage)-$(1))
synth-$(1): build/$(1)/synth.v
$(foreach stage,$(PLACE_STAGES),$(stage)-$(1): build/$(1)/$(stage).odb
)
place-$(1): build/$(1)/floorplan.png build/$(1)/place.png
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))
include flow/checks.mk
include flow/backend.mk
include flow/top.mk
include flow/handoff.mk
