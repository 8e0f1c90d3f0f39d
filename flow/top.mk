# TOP LEVEL FROM PLACEMENT TO GDS
# The partitions' views are stamped into synthesis, the floorplan and the
# placement (see the level rules) and into every stage here, so new views
# rebuild the whole top.
TOP_VIEWS = $(MACRO_VIEWS_fla_top)
TOP_PARTITION_GDS = $(foreach level,$(PARTITIONS),build/$(level)/final.gds)

# Rules of one top stage: $(1) the stage, $(2) the stage before, $(3) its scripts.
define TOP_STAGE_RULES
build/fla_top/$(1).sha: build/fla_top/$(2).odb $$(TOP_VIEWS) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(SDC_fla_top) $$(call COMMON_SCRIPTS,fla_top) $(3)

build/fla_top/$(1).odb: build/fla_top/$(1).sha
	$$(call RUN,fla_top) $$(OPENROAD) $$(firstword $(3)) 2>&1 | tee build/fla_top/$(1).log
endef

# CLOCK TREES AND ROUTING
$(eval $(call TOP_STAGE_RULES,cts,place,flow/fla_top/cts.tcl flow/fla_top/partition_views.tcl flow/tree_helpers.tcl \
  flow/latency_budget.tcl))
$(eval $(call TOP_STAGE_RULES,grt,cts,flow/fla_top/global_route.tcl flow/fla_top/reserve.tcl))
$(eval $(call TOP_STAGE_RULES,route,grt,flow/fla_top/detail_route.tcl))

# ECO
$(eval $(call TOP_STAGE_RULES,eco,route,flow/fla_top/eco.tcl flow/eco_route.tcl flow/eco_helpers.tcl flow/tree_helpers.tcl \
  flow/fla_top/reserve.tcl flow/latency_budget.tcl))

# The detailed route and the ECO's reroute run with eight threads, since they
# take most of the top's build. A route depends on its thread count, so it is
# fixed here.
build/fla_top/route.odb build/fla_top/eco.odb: private NUM_CORES = 8

# FILL AND FINAL FILES
build/fla_top/final.sha: build/fla_top/eco.odb $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_fla_top) $(call COMMON_SCRIPTS,fla_top) flow/final.tcl

build/fla_top/final.odb build/fla_top/final.v build/fla_top/final.def build/fla_top/final.spef &: build/fla_top/final.sha
	$(call RUN,fla_top) FINAL_FROM=eco $(OPENROAD) flow/final.tcl 2>&1 | tee build/fla_top/final.log

# GDS
# Each partition's own stream replaces its abstract.
build/fla_top/gds.sha: build/fla_top/final.def $(TOP_PARTITION_GDS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/gds.py $(CELL_GDS) $(LEFS_fla_top)

build/fla_top/final.gds: build/fla_top/gds.sha
	klayout -zz -r flow/gds.py -rd tech=$(KIT_TECH) -rd design=fla_top \
	  -rd def_file=build/fla_top/final.def -rd out_file=$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lefs='$(abspath $(CELL_LEFS) $(LEFS_fla_top))' -rd gds_files='$(CELL_GDS)' \
	  -rd partitions='$(foreach level,$(PARTITIONS),$(level)=build/$(level)/final.gds)' 2>&1 | tee build/fla_top/gds.log

.PHONY: $(foreach stage,$(ROUTE_STAGES) final gds,$(stage)-fla_top) route-picture-fla_top
$(foreach stage,$(ROUTE_STAGES),$(eval $(stage)-fla_top: build/fla_top/$(stage).odb))
final-fla_top: build/fla_top/final.odb
gds-fla_top: build/fla_top/final.gds
route-picture-fla_top: build/fla_top/grt.png build/fla_top/final.png
