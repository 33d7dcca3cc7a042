.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
CI_OUT ?= build/ci

.PHONY: help
help:
	@echo "make ci              the checks that run on every landing (.ci/run)"
	@echo "make model-check     base-matrix checks and the model's self-test"
	@echo "make cases           regenerate tests/cases from the model"
	@echo "make bench           the testbench's thirteen runs on the RTL, with the gating monitors"
	@echo "make gating-fault    the gating monitors against a planted mutant (mutant-equiv: a survivor's equivalence)"
	@echo "make mended-faults   the runs that hold the tests of the top's mended faults, each fault planted back, must fail"
	@echo "make synth-core      synthesis of mussel_core (synth-top for the top)"
	@echo "make equiv-core      equivalence of the partition's netlist with its RTL (equiv-core-placed: after global placement)"
	@echo "make core-place      the partition through detailed placement (top-place for the top)"
	@echo "make check-core-floorplan  the partition through global placement, held to the floorplan"
	@echo "make early           early sign-off of both levels' constraints"
	@echo "make own-checks      four-state reset, scan shift, Vt mix, outline and flat timing (CHECK_STAGE=6_final: routed)"
	@echo "make xcheck          four-state reset runs of the RTL, the partition netlist under the RTL top and the top netlist"
	@echo "make xcheck-fault    the netlist runs against planted faults, each of which must fail"
	@echo "make signoff         both levels to GDS, their whole sign-off runs, the limit-4 drop runs and the own checks"
	@echo "make handoff         GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode of both levels, with the activity, power and drop reports"
	@echo "make view-check      the hand-off views held to the routed layouts and to sign-off"
	@echo "make release         make signoff, cell-counts and clock-entry, then make handoff and make view-check"
	@echo "make cell-counts     placed cells of each level and of the block by origin, held to sign-off's count"

# a fresh checkout gives every file a new date, so a stage depends on the
# stamp STAMPS/NAME.sha of the files in STAMP_FILES_NAME, which is rewritten
# only when their content changes
STAMPS := $(abspath build)/stamps

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# reference model and generated tables
.PHONY: model-check cases cases-check tables-check
model-check: tables-check
	$(PYTHON) model/basematrix.py --selftest
	$(PYTHON) -m pytest -q model/tests

tables-check:
	rm -rf build/model && mkdir -p build/model
	$(PYTHON) model/basematrix.py --output build/model
	diff -u model/basematrix.json build/model/basematrix.json
	diff -u rtl/core/mussel_code_pkg.sv build/model/mussel_code_pkg.sv

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf build/model/cases && mkdir -p build/model/cases
	$(PYTHON) model/gen_cases.py --output build/model/cases > build/model/cases.log
	diff -r -x README.rst tests/cases build/model/cases

# testbench on the RTL
.PHONY: bench
bench:
	scripts/run_bench.sh

# gating monitors against a planted mutant
# the mutant clocks the loop pipeline while a finished frame waits for its
# grant, and the bench's own runner must fail on it in a copy of the RTL
GATING_FAULT := build/gating_fault
.PHONY: gating-fault
gating-fault:
	rm -rf $(GATING_FAULT)
	mkdir -p $(GATING_FAULT)
	cp -r rtl $(GATING_FAULT)/rtl
	patch -s -p1 -d $(GATING_FAULT) < tb/mutants/decoding_active.patch
	BENCH_DIR=$(GATING_FAULT)/bench BENCH_RTL=$(GATING_FAULT)/rtl scripts/run_bench.sh drain_phase \
	  > $(GATING_FAULT)/runs.txt 2>&1 && { echo "gating-fault: the planted mutant passed"; exit 1; } || true
	grep -m 1 'loop pipeline clock enabled while a finished frame waits' $(GATING_FAULT)/bench/drain_phase.log

# the bench against the top's mended faults
# each group of patches in tb/regressions brings its faults back in a copy of
# the RTL of its own, and each fault's run must fail with its test's message.
# waiting_word_ready holds the drop that waiting_word_drop removes, so it
# has a copy of its own.
MENDED_FAULTS := build/mended_faults
MENDED_GROUPS := past ready
past_patches := counter_copy_reset output_queue_depth waiting_word_drop
past_runs := reset_fabric drain_phase framing
ready_patches := waiting_word_ready
ready_runs := framing
counter_copy_reset_run := reset_fabric
counter_copy_reset_message := FRAME_COUNT reads 0 in transfer 1 after hresetn
output_queue_depth_run := drain_phase
output_queue_depth_message := dec_valid low after word .* before dec_last
waiting_word_drop_run := framing
waiting_word_drop_message := FRAMING_COUNT reads 0 450 cycles after a drop behind a waiting word 0
waiting_word_ready_run := framing
waiting_word_ready_message := ch_ready low 3 cycles after a drop behind a waiting word 0
.PHONY: mended-faults $(addprefix mended-faults-,$(MENDED_GROUPS))
mended-faults: $(addprefix mended-faults-,$(MENDED_GROUPS))
$(addprefix mended-faults-,$(MENDED_GROUPS)): mended-faults-%:
	rm -rf $(MENDED_FAULTS)/$*
	mkdir -p $(MENDED_FAULTS)/$*
	cp -r rtl $(MENDED_FAULTS)/$*/rtl
	for fault in $($*_patches); do patch -s -p1 -d $(MENDED_FAULTS)/$* < tb/regressions/$$fault.patch || exit 1; done
	BENCH_DIR=$(MENDED_FAULTS)/$*/bench BENCH_RTL=$(MENDED_FAULTS)/$*/rtl scripts/run_bench.sh $($*_runs) \
	  > $(MENDED_FAULTS)/$*/runs.txt 2>&1 && { echo "mended-faults: the runs passed on $($*_patches)"; exit 1; } || true
	$(foreach fault,$($*_patches),grep -m 1 '$($(fault)_message)' $(MENDED_FAULTS)/$*/bench/$($(fault)_run).log &&) true

# sign-off groups that need only the sources
.PHONY: function-core function-top mutants-core mutants-top
function-core: macro-views
	signoff run signoff/mussel_core.toml --only lock,design,bench,coverage --out $(CI_OUT)/function_core
function-top: macro-views
	signoff run signoff/mussel_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/function_top
mutants-core: macro-views
	signoff run signoff/mussel_core.toml --only mutants --out $(CI_OUT)/mutants_core
mutants-top: macro-views
	signoff run signoff/mussel_top.toml --only mutants --out $(CI_OUT)/mutants_top

# early sign-off: the partition on its globally placed layout, the top on its netlist
.PHONY: early early-core early-top
early: early-core early-top
early-core: $(abspath build)/mussel_core/results/asap7/mussel_core/base/3_3_place_gp.def macro-views
	signoff run signoff/mussel_core.toml --early $< --out $(CI_OUT)/early_core
early-top: build/mussel_top/synth/synth.v macro-views
	signoff run signoff/mussel_top.toml --early $< --out $(CI_OUT)/early_top

# every landing: the function checks beside the partition's flow through
# global placement, then its equivalence and the early runs
.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) --no-print-directory model-check cases-check macro-views-check macro-views
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory function-core function-top mutants-core mutants-top bench \
	  gating-fault mended-faults mutant-equiv

ci-layout:
	$(MAKE) --no-print-directory check-core-floorplan
	$(MAKE) --no-print-directory equiv-core-placed early

# sign-off of the design
# every step runs even after another has failed, and the target fails if any
# of them failed. The whole runs apply the release bars, under which nothing
# may stand open.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_BARS ?= --release
SIGNOFF_STEPS := whole-core whole-top workload4-core workload4-top own-routed floorplan-routed flat-routed hotspots

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	$(MAKE) --no-print-directory macro-views core-final core-views top-final
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory signoff-$$step || failed="$$failed $$step"; \
	done; \
	if [ -z "$$failed" ]; then echo "make signoff: every step passed"; \
	else echo "make signoff: failed:$$failed"; exit 1; fi

signoff-whole-core:
	signoff run signoff/mussel_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/mussel_core
signoff-whole-top:
	signoff run signoff/mussel_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/mussel_top
signoff-workload4-core:
	signoff run signoff/mussel_core.toml -j $(SIGNOFF_JOBS) -D workload=workload4 --only power,ir \
	  --out $(SIGNOFF_OUT)/mussel_core_workload4
signoff-workload4-top:
	signoff run signoff/mussel_top.toml -j $(SIGNOFF_JOBS) -D workload=workload4 --only power,ir \
	  --out $(SIGNOFF_OUT)/mussel_top_workload4
signoff-own-routed:
	$(MAKE) -k --no-print-directory xcheck xcheck-fault scan-check vt-check outline-check CHECK_STAGE=6_final
signoff-floorplan-routed:
	$(MAKE) -k --no-print-directory check-core-floorplan-routed check-top-floorplan-routed
signoff-flat-routed:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=$(SIGNOFF_OUT)/mussel_top FLAT_CORE_OUT=$(SIGNOFF_OUT)/mussel_core
signoff-hotspots:
	for run in mussel_top mussel_top_workload4; do \
	  $(MAKE) --no-print-directory ir-hotspots IR_OUT=$(SIGNOFF_OUT)/$$run || exit 1; done
	for run in mussel_core mussel_core_workload4; do \
	  $(MAKE) --no-print-directory ir-hotspots IR_OUT=$(SIGNOFF_OUT)/$$run \
	    IR_DEF=$(abspath build)/mussel_core/final/6_final.def || exit 1; done

# the release: sign-off first, since the cell counts and the hand-off read its
# reports
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory cell-counts clock-entry
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory view-check

include tools/tools.mk
include macros/macros.mk
include flow/layout.mk
include flow/handoff.mk
include scripts/counts.mk
include scripts/views.mk
include scripts/checks.mk
include tools/checks.mk
include tools/mutants.mk
