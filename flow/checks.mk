# PROJECT CHECKS
# A check that misses, or lacks an input, stops make, so run them all with make -k checks.
CHECK_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

SCAN_CHECKS = $(foreach level,$(LEVELS),check-scan-$(level))
HOLD_CHECKS = $(foreach level,$(LEVELS),check-hold-$(level))
SLVT_CHECKS = $(foreach level,$(LEVELS),check-slvt-$(level))
UTILIZATION_CHECKS = $(foreach level,$(PARTITIONS),check-utilization-$(level))

.PHONY: checks check-four-state check-channels check-flat-timing check-cases check-proofs \
  $(SCAN_CHECKS) $(HOLD_CHECKS) $(SLVT_CHECKS) $(UTILIZATION_CHECKS)

checks: check-four-state $(SCAN_CHECKS) $(HOLD_CHECKS) $(SLVT_CHECKS) $(UTILIZATION_CHECKS) check-channels \
  check-flat-timing check-proofs check-abstracts

# MUTANT PROOFS
# The surviving mutants that are equivalent where their outputs are read (see the mutant notes in doc/).
check-proofs:
	tb/proofs/prove.sh

# SIGN-OFF
# Every level to GDS with the partitions' views, then the whole sign-off run of each level and every project check.
# A level's run starts once its own GDS is written, so with make -j3 the partitions are signed off while the top is
# built. A miss ends no other run or check: each run leaves its exit status, and the target fails at the end. The
# checks are called as plain make, not $(MAKE), so that make -n prints this recipe instead of running it.
SIGNOFF_RUNS = $(foreach level,$(LEVELS),signoff-$(level))

.PHONY: signoff $(SIGNOFF_RUNS)
signoff-fla_lane: gds-fla_lane views-fla_lane
signoff-fla_stack: gds-fla_stack views-fla_stack
signoff-fla_top: gds-fla_top

# The top's run comes last, alone, and its DRC takes most of it.
signoff-fla_top: private NUM_CORES = 8
$(SIGNOFF_RUNS): signoff-%:
	@mkdir -p build/signoff
	status=0; signoff run signoff/$*.toml -j $(NUM_CORES) --out build/signoff/$* || status=$$?; \
	  echo $$status > build/signoff/$*.status

signoff: $(SIGNOFF_RUNS)
	status=0; \
	for level in $(LEVELS); do \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	done; \
	make --no-print-directory -k NUM_CORES=$(NUM_CORES) checks || status=1; \
	exit $$status

check-four-state:
	scripts/four_state.sh

$(SCAN_CHECKS): check-scan-%:
	scripts/scan_shift.sh $*

$(HOLD_CHECKS): check-hold-%:
	LEVEL=$* $(CHECK_OPENROAD) scripts/hold_buffers.tcl

$(SLVT_CHECKS): check-slvt-%:
	LEVEL=$* $(CHECK_OPENROAD) scripts/slvt_share.tcl

$(UTILIZATION_CHECKS): check-utilization-%:
	LEVEL=$* $(CHECK_OPENROAD) scripts/start_utilization.tcl

check-channels:
	$(CHECK_OPENROAD) scripts/channels.tcl

check-flat-timing:
	scripts/flat_timing.sh

# BAD INPUTS
# Each check must fail on its case from tests/cases, applied here to a copy of the RTL or of a bench, or to the
# lane's and stack's own databases, and must fail for the planted fault: its log is searched for the line that
# names it.
CASES = build/checks/cases

check-cases:
	mkdir -p $(CASES)
	patch -s -o - rtl/fla_lane_free.sv tests/cases/fla_lane_free.ready_unreset.patch > $(CASES)/fla_lane_free.sv
	! OUT=$(CASES)/four_state scripts/four_state.sh $(CASES)/fla_lane_free.sv > $(CASES)/four_state.log
	grep -m 4 '^UNKNOWN host[0-3]_free_ready' $(CASES)/four_state.log

	INPUT_DB=build/fla_lane/place.odb REPORT=build/fla_lane/scan_chains.rpt OUTPUT_DB=$(CASES)/scan_cut.odb \
	  $(CHECK_OPENROAD) tests/cases/scan_cut.tcl
	! DB=$(CASES)/scan_cut.odb OUT=$(CASES)/scan_cut scripts/scan_shift.sh fla_lane > $(CASES)/scan_cut.log
	grep 'scan_in\[2\]: cut after' $(CASES)/scan_cut.log
	grep '^chain 2: FAIL' $(CASES)/scan_cut.log

	INPUT_DB=build/fla_lane/place.odb OUTPUT_DB=$(CASES)/hold_overrepair.odb \
	  $(CHECK_OPENROAD) tests/cases/hold_overrepair.tcl
	! LEVEL=fla_lane DB=$(CASES)/hold_overrepair.odb $(CHECK_OPENROAD) scripts/hold_buffers.tcl > $(CASES)/hold.log
	grep 'not under 10%: FAIL' $(CASES)/hold.log

	INPUT_DB=build/fla_lane/place.odb OUTPUT_DB=$(CASES)/slvt_swap.odb $(CHECK_OPENROAD) tests/cases/slvt_swap.tcl
	! LEVEL=fla_lane DB=$(CASES)/slvt_swap.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(CASES)/slvt.log
	grep 'against at most 35%: FAIL' $(CASES)/slvt.log

	INPUT_DB=build/fla_lane/floorplan.odb OUTPUT_DB=$(CASES)/utilization_wide.odb \
	  $(CHECK_OPENROAD) tests/cases/utilization_wide.tcl
	! LEVEL=fla_lane DB=$(CASES)/utilization_wide.odb $(CHECK_OPENROAD) scripts/start_utilization.tcl \
	  > $(CASES)/utilization.log
	grep 'within 1 point: FAIL' $(CASES)/utilization.log

	OUTPUT_DB=$(CASES)/channels_wide.odb $(CHECK_OPENROAD) tests/cases/channels_wide.tcl
	! DB=$(CASES)/channels_wide.odb $(CHECK_OPENROAD) scripts/channels.tcl > $(CASES)/channels.log
	grep 'channels over 12 um.*FAIL' $(CASES)/channels.log

	tests/cases/flat_missing_top.sh $(CASES)/flat_missing_top
	! BUILD_ROOT=$(CASES)/flat_missing_top OUT=$(CASES)/flat_timing scripts/flat_timing.sh > $(CASES)/flat_timing.log
	grep 'FAIL: no netlist for fla_top' $(CASES)/flat_timing.log

	python3 tests/cases/abstract_moved_pin.py build/fla_lane/fla_lane.lef $(CASES)/fla_lane.moved_pin.lef \
	  'fill_data[0]' 0.144
	! OUT=$(CASES)/abstracts scripts/check_abstracts.sh fla_lane $(CASES)/fla_lane.moved_pin.lef \
	  > $(CASES)/abstracts.log
	grep -F 'abstract: pin fill_data[0] ' $(CASES)/abstracts.log
	grep 'differ from build/fla_lane/final.odb: FAIL' $(CASES)/abstracts.log

	cp tests/cases/tie_functions.lib $(CASES)/tie_functions.lib
	! python3 scripts/tie_functions.py tests/cases/tie_functions.v $(CASES)/tie_functions.lib \
	  > $(CASES)/tie_functions.log 2>&1
	grep 'pin tied_high found 0 times' $(CASES)/tie_functions.log
	cmp tests/cases/tie_functions.lib $(CASES)/tie_functions.lib

	cp tests/cases/view_checks.lib $(CASES)/view_checks.lib
	! python3 scripts/view_checks.py $(CASES)/view_checks.lib tests/cases/view_checks.table \
	  > $(CASES)/view_checks.log 2>&1
	grep 'pin valid_in has a hold_rising check on clk that the table does not give' $(CASES)/view_checks.log
	cmp tests/cases/view_checks.lib $(CASES)/view_checks.lib

	patch -s -o - tb/fla_stack_tb.sv tests/cases/fla_stack_tb.dry_late.patch > $(CASES)/fla_stack_tb.sv
	! tb/run_bench.sh $(CASES)/dry_late fla_stack_tb +test=pops $(CASES)/fla_stack_tb.sv > $(CASES)/dry_late.log
	grep 'BENCH FAIL no pop of pool 14 was waiting when its mark fell' $(CASES)/dry_late.log

	patch -s -o - rtl/fla_stack_pop_scheduler.sv tests/cases/fla_stack_pop_scheduler.dry_unanswered.patch \
	  > $(CASES)/fla_stack_pop_scheduler.sv
	! tb/run_bench.sh $(CASES)/dry_unanswered fla_tb +test=headcache $(CASES)/fla_stack_pop_scheduler.sv \
	  > $(CASES)/dry_unanswered.log
	grep 'BENCH FAIL lane [0-3] waited [0-9]* cycles .* while its other pop waited on pool 3' $(CASES)/dry_unanswered.log

	! OUT=$(CASES)/proofs PATCH=tests/cases/fla_stack_pop_scheduler.found_set.patch tb/proofs/prove.sh stack_4 \
	  > $(CASES)/proof.log
	grep 'PROOF FAIL stack_4: sby ended with FAIL' $(CASES)/proof.log
	@echo "every check failed on its planted fault"
