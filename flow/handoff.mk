# HAND-OFF
# Every level's layout, abstract, timing views, netlist, parasitics and
# constraints, copied or written into one folder with a manifest.
HANDOFF = build/handoff
MODES = func shift
export HANDOFF_SOURCE FLAT_SOURCE
LIB_CORNERS = slow:SS typical:TT fast:FF

# TOP VIEWS
# Written as the partitions' are, from the top's final database with its own
# parasitics, one corner a session.
TYPICAL_LIBS_fla_top = $(KIT_LIB)/$(MEMORY_fla_top).lib \
  $(foreach level,$(PARTITIONS),build/$(level)/$(level)_typical.lib)
TOP_VIEW_FILES = build/fla_top/fla_top.lef $(foreach corner,slow typical fast,build/fla_top/fla_top_$(corner).lib)

build/fla_top/views.sha: build/fla_top/final.odb build/fla_top/final.spef build/fla_top/final.v $(TOP_VIEWS) \
  $(TYPICAL_LIBS_fla_top) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_fla_top) $(call COMMON_SCRIPTS,fla_top) flow/views.tcl \
	  scripts/top_views.tcl scripts/tie_functions.py

$(TOP_VIEW_FILES) &: build/fla_top/views.sha
	$(call RUN,fla_top) CORNERS=slow $(OPENROAD) scripts/top_views.tcl 2>&1 | tee build/fla_top/views_slow.log
	$(call RUN,fla_top) CORNERS=fast $(OPENROAD) scripts/top_views.tcl 2>&1 | tee build/fla_top/views_fast.log
	$(call RUN,fla_top) CORNERS=typical MACRO_LIBS_TYPICAL='$(TYPICAL_LIBS_fla_top)' $(OPENROAD) \
	  scripts/top_views.tcl 2>&1 | tee build/fla_top/views_typical.log
	python3 scripts/tie_functions.py build/fla_top/final.v $(filter %.lib,$(TOP_VIEW_FILES)) 2>&1 \
	  | tee build/fla_top/views_ties.log

.PHONY: views-fla_top
views-fla_top: $(TOP_VIEW_FILES)

# ABSTRACTS
# Each partition's LEF must hold exactly the pins of its final database and of
# the master that the top's database places.
.PHONY: check-abstracts
check-abstracts: $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef build/$(level)/final.odb) \
  build/fla_top/final.odb
	scripts/check_abstracts.sh

# FILES OF ONE LEVEL
# The kit's extraction rules hold one model, so each level has one SPEF. A kit
# with more would need an extraction and a file for each, so it stops here.
EXTRACTION_MODELS := $(shell grep -c '^DensityModel' $(KIT_DIR)/rcx_patterns.rules 2>/dev/null)

define HANDOFF_RULES
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach pair,$(LIB_CORNERS),
$(HANDOFF)/$(1)/$(1).$(lastword $(subst :, ,$(pair))).lib: build/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).lib
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: build/$(1)/final.spef
	@mkdir -p $$(@D)
	@test "$(EXTRACTION_MODELS)" = 1 || { echo "Error: $(KIT_DIR)/rcx_patterns.rules holds \
	  '$(EXTRACTION_MODELS)' extraction models, and the hand-off extracts exactly one"; exit 1; }
	cp $$< $$@

# The mode's constraints as the final database reads them, port budgets
# resolved, so that the file stands without the sign-off helper it sources.
$(foreach mode,$(MODES),
$(HANDOFF)/$(1)/$(1).$(mode).sdc: build/$(1)/final.odb build/$(1)/final.spef constraints/$(1).$(mode).sdc \
  scripts/handoff_sdc.tcl $$(MACRO_VIEWS_$(1))
	@mkdir -p $$(@D)
	$$(call RUN,$(1)) SDC_FILE=constraints/$(1).$(mode).sdc CORNERS=slow OUTPUT_SDC=$$@ \
	  $$(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee build/$(1)/handoff_$(mode).log
)

HANDOFF_FILES_$(1) = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach pair,$(LIB_CORNERS),$(HANDOFF)/$(1)/$(1).$(lastword $(subst :, ,$(pair))).lib) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)
endef

$(foreach level,$(LEVELS),$(eval $(call HANDOFF_RULES,$(level))))

.PHONY: $(foreach level,$(LEVELS),handoff-$(level))
$(foreach level,$(LEVELS),$(eval handoff-$(level): $(HANDOFF_FILES_$(level))))

# MANIFEST
# Written on every run, since it names the checkout's commit and state.
# HANDOFF_SOURCE adds a line on where the databases came from, for a hand-off
# from databases that this checkout did not build.
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF_FILES_$(level))) check-abstracts
	python3 scripts/handoff_manifest.py $(HANDOFF) $(LEVELS) > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST

# FLAT TIMING REPORTS
# The flat run over every level at SS and FF in both modes, and its table for
# the run records. Misses are figures here and only a run that cannot finish
# stops make; check-flat-timing is the check. FLAT_SOURCE names the run that
# built the databases.
FLAT = build/flat_timing

.PHONY: flat-timing
flat-timing: $(foreach level,$(LEVELS),build/$(level)/final.odb build/$(level)/final.v)
	OUT=$(FLAT) scripts/flat_timing.sh || [ $$? -eq 1 ]
	python3 scripts/flat_timing_table.py $(FLAT) > $(FLAT)/flat_timing.rst
	cat $(FLAT)/flat_timing.rst
