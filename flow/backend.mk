ROUTE_STAGES = cts grt route eco

# The ECO round that the final files start from. The lane takes both rounds.
# The stack takes the first alone: its second round (run r13: 17 cells
# resized, 1 slew buffer, 5 hold buffers on 64 nets) was still rerouting after
# 46 passes and two hours, held by one marker, where the first ended at zero
# markers; the stack's remaining misses (clock skew on its setup path, clock
# slew under the link table's gates) are not a repair round's to fix.
ECO_LAST_fla_lane = eco
ECO_LAST_fla_stack = eco1

# KIT VIEWS FOR THE STREAM
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_TECH = $(KIT_DIR)/KLayout/asap7.lyt
CELL_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Shared scripts that the ECO rounds source.
ECO_HELPERS = flow/eco_helpers.tcl flow/tree_helpers.tcl flow/reserve.tcl

# Rules of one partition from placement to views: $(1) is the level, $(2) the
# stage before.
define ROUTE_STAGE_RULES
build/$(1)/$(3).sha: build/$(1)/$(2).odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/$(4).tcl $(5)

build/$(1)/$(3).odb: build/$(1)/$(3).sha
	$$(call RUN,$(1)) $$(OPENROAD) flow/$(4).tcl 2>&1 | tee build/$(1)/$(3).log
endef

define BACKEND_RULES

# CLOCK TREE, ROUTING AND ECO
$(call ROUTE_STAGE_RULES,$(1),place,cts,cts,flow/scan_order.tcl flow/tree_helpers.tcl scripts/clock_slew.tcl)
$(call ROUTE_STAGE_RULES,$(1),cts,grt,global_route,flow/reserve.tcl scripts/clock_slew.tcl)
$(call ROUTE_STAGE_RULES,$(1),grt,route,detail_route)

# The ECO runs in two rounds on one script, the second from the first one's
# routed result.
build/$(1)/eco1.sha: build/$(1)/route.odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/eco.tcl flow/eco_route.tcl $$(ECO_HELPERS)

build/$(1)/eco1.odb: build/$(1)/eco1.sha
	$$(call RUN,$(1)) ECO_FROM=route ECO_TO=eco1 $$(OPENROAD) flow/eco.tcl 2>&1 | tee build/$(1)/eco1.log

build/$(1)/eco.sha: build/$(1)/eco1.odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/eco.tcl flow/eco_route.tcl $$(ECO_HELPERS)

build/$(1)/eco.odb: build/$(1)/eco.sha
	$$(call RUN,$(1)) ECO_FROM=eco1 ECO_TO=eco $$(OPENROAD) flow/eco.tcl 2>&1 | tee build/$(1)/eco.log

# FILL AND FINAL FILES
build/$(1)/final.sha: build/$(1)/$(ECO_LAST_$(1)).odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/final.tcl

build/$(1)/final.odb build/$(1)/final.v build/$(1)/final.def build/$(1)/final.spef build/$(1)/final.sdc &: \
  build/$(1)/final.sha
	$$(call RUN,$(1)) FINAL_FROM=$(ECO_LAST_$(1)) $$(OPENROAD) flow/final.tcl 2>&1 | tee build/$(1)/final.log

# GDS
build/$(1)/gds.sha: build/$(1)/final.def FORCE
	@$$(STAMP) $$@ $$< flow/gds.py $$(CELL_GDS) $$(LEFS_$(1))

build/$(1)/final.gds: build/$(1)/gds.sha
	klayout -zz -r flow/gds.py -rd tech=$$(KIT_TECH) -rd design=$(1) \
	  -rd def_file=build/$(1)/final.def -rd out_file=$$@ -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	  -rd lefs='$$(abspath $$(CELL_LEFS) $$(LEFS_$(1)))' -rd gds_files='$$(CELL_GDS)' 2>&1 | tee build/$(1)/gds.log

# VIEWS
# Written from the final database with its own parasitics, one corner a
# session, from the SDC without port drivers. These replace the views that the
# placement stage wrote.
# write_timing_model leaves a tied output without arc or function, so
# scripts/tie_functions.py gives such pins the constant that the final
# netlist ties them to. The top's synthesis takes a copy of the slow view from
# before that step: ABC reads a cell whose outputs have functions as a gate,
# and stopped on the stack's pins (an assertion on their direction).
# flow/views.tcl times the input pins' checks again with the SDC's derates,
# which write_timing_model leaves out, and scripts/view_checks.py writes them
# into each view.
build/$(1)/views.sha: build/$(1)/final.odb build/$(1)/final.spef build/$(1)/final.v FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(SDC_$(1)) $$(call COMMON_SCRIPTS,$(1)) flow/views.tcl \
	  scripts/tie_functions.py scripts/view_checks.py

# The typical view serves only sign-off's power and corner checks at the top.
$(call VIEWS,$(1)) build/$(1)/$(1)_typical.lib build/$(1)/$(1)_synth.lib &: build/$(1)/views.sha
	$$(call RUN,$(1)) CORNERS=slow $$(OPENROAD) flow/views.tcl 2>&1 | tee build/$(1)/views_slow.log
	$$(call RUN,$(1)) CORNERS=fast $$(OPENROAD) flow/views.tcl 2>&1 | tee build/$(1)/views_fast.log
	$$(call RUN,$(1)) CORNERS=typical MACRO_LIBS_TYPICAL='$$(SLOW_LIBS_$(1))' $$(OPENROAD) flow/views.tcl 2>&1 \
	  | tee build/$(1)/views_typical.log
	cp build/$(1)/$(1)_slow.lib build/$(1)/$(1)_synth.lib
	python3 scripts/tie_functions.py build/$(1)/final.v build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib \
	  build/$(1)/$(1)_typical.lib 2>&1 | tee build/$(1)/views_ties.log

.PHONY: $(foreach stage,$(ROUTE_STAGES) final gds views,$(stage)-$(1)) route-picture-$(1)
$(foreach stage,$(ROUTE_STAGES),$(stage)-$(1): build/$(1)/$(stage).odb
)
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
views-$(1): $(call VIEWS,$(1)) build/$(1)/$(1)_typical.lib
route-picture-$(1): build/$(1)/final.png
endef

$(foreach level,$(PARTITIONS),$(eval $(call BACKEND_RULES,$(level))))
