# Galibier-WIS build

DESIGN_JSON ?= design.json
BUILD ?= build/galibier_wis
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := constraints/galibier_wis.func.sdc
MODE_SDCS := $(FUNC_SDC) constraints/galibier_wis.shift.sdc constraints/galibier_wis.capture.sdc
SETTINGS := flow/settings.tcl
NETLIST := $(BUILD)/synth/galibier_wis.v
LOGS := $(BUILD)/logs

export BUILD
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

include tools/tools.mk

.PHONY: synth floorplan pdn place stitch dplace ci-flow ci-checks check-floorplan check-floorplan-test early clean FORCE
.DELETE_ON_ERROR:

# Stages
synth: $(NETLIST)
floorplan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place_global.odb
stitch: $(BUILD)/stitch.odb
dplace: $(BUILD)/placed.odb

# Write a stamp of the inputs' content, touched only when the content changes
define stamp
	@mkdir -p $(dir $@) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one layout script with its log
define run_layout
	@echo "layout: $(1)"
	$(call layout,flow/$(1).tcl) > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
	@grep -h -E '^(floorplan|scan|wrote)' $(LOGS)/$(1).log || true
endef

# Synthesis
$(BUILD)/synth.stamp: $(RTL_FILES) $(FUNC_SDC) $(SYNTHESIS_SCRIPT) tools/tools.mk $(DESIGN_JSON) FORCE
	$(stamp)

$(NETLIST): $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/synth $(LOGS)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	$(call synthesize,$(BUILD)/synth,$(FUNC_SDC),$(RTL_FILES)) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-046' $(LOGS)/synth.log || true

# Floorplan and scan flop swap
$(BUILD)/floorplan.stamp: $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/scan.odb: $(BUILD)/floorplan.stamp
	$(call run_layout,floorplan)
	$(call run_layout,scan_swap)

# Power grid
$(BUILD)/pdn.stamp: $(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run_layout,pdn)

# Global placement
$(BUILD)/place_global.stamp: $(BUILD)/pdn.odb flow/place_global.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/place_global.odb: $(BUILD)/place_global.stamp
	$(call run_layout,place_global)

# Scan chains
$(BUILD)/stitch.stamp: $(BUILD)/place_global.odb flow/scan_stitch.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/stitch.odb: $(BUILD)/stitch.stamp
	$(call run_layout,scan_stitch)

# Detailed placement
$(BUILD)/placed.stamp: $(BUILD)/stitch.odb flow/place_detail.tcl $(SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	$(call run_layout,place_detail)
	@cat $(BUILD)/reports/placed_summary.rpt

# Checks of every mode on the legal placement
ci-checks: $(BUILD)/placed.odb
	@for mode in func shift capture; do \
	    echo "ci: constraints of $$mode"; \
	    CHECK_STEP=placed CHECK_SDC=constraints/galibier_wis.$$mode.sdc $(call layout,flow/ci_checks.tcl) \
	        > $(LOGS)/ci_$$mode.log 2>&1 || { grep 'check:' $(LOGS)/ci_$$mode.log; tail -5 $(LOGS)/ci_$$mode.log; exit 1; }; \
	    grep 'check:' $(LOGS)/ci_$$mode.log; \
	    $(LOG_CHECK) $(LOGS)/ci_$$mode.log || exit 1; \
	done

ci-flow: ci-checks check-floorplan check-floorplan-test

# Floorplan and scan targets
check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --chains $(BUILD)/scan_chains.tsv --settings $(SETTINGS)

# The check must fail on a floorplan that breaks its rules
check-floorplan-test:
	@echo "check-floorplan-test: expecting failures on tests/cases/floorplan_bad.def"
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings $(SETTINGS); then \
	    echo "check-floorplan-test: FAIL, the bad floorplan passed"; exit 1; \
	else \
	    echo "check-floorplan-test: PASS, the bad floorplan was refused"; \
	fi

# Early sign-off on the placed layout
early: $(BUILD)/placed.odb
	signoff run signoff/galibier_wis.toml --early $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)

FORCE:
include scripts/checks.mk
include flow/backend.mk
include flow/views.mk
include tools/equivalence.mk
include eco/test_pattern.mk
include release_1_3/source.mk
include release_1_3/layout.mk
include release_1_3/checks.mk
include release_1_3/signoff.mk
include release_1_4/source.mk
include release_1_4/tests.mk
include release_1_5/source.mk
include release_1_5/layout.mk
include release_1_5/tests.mk

# Continuous integration
SIGNOFF_JOBS ?= 8
.PHONY: ci ci-function ci-layout layouts checks-1.0 fill-estimates signoff signoff-1.0 release release-1.0 release-test-pattern release-1.2 release-1.3 release-1.5 selftests

# Continuous integration runs the function checks on the RTL of release 1.5 and its flow, the newest base layout.
# Releases 1.0 to 1.3 are rebuilt by make layouts.
ci:
	$(MAKE) -j 3 ci-function ci-layout ci-test-pattern

# Bench, coverage and mutants on the RTL of release 1.5. The mutants outlast the layout part, so they take twelve jobs.
CI_FUNCTION_JOBS ?= 12
ci-function: r15-source
	signoff run signoff/galibier_wis_1_5.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(CI_FUNCTION_JOBS)

# Flow of release 1.5 through detailed placement, its checks, equivalence and the early sign-off run
ci-layout: r15-run r15-source
	$(R15_MAKE) ci-flow
	$(R15_MAKE) equiv
	$(R15_MAKE) scan-shift four-state
	signoff run signoff/galibier_wis_1_5.toml --early $(R15_BUILD)/placed.def --out build/signoff/ci-early -j 4

# The checks must each refuse a bad input
selftests: check-floorplan-test scan-shift-selftest four-state-selftest equiv-selftest reports-test capture-timing-test scan-enable-timing-test schedule-margin-test loop-paths-test instance-count-test view-check-test tx-read-latency-test test-pattern-abstract-test test-pattern-saturation-test released-gds-test r12-exclusion-test r12-abstract-test r12-fill-estimate-test r13-selftests

# Scan capture with scan_clk in every domain, and scan_en switching around it, which neither sign-off mode times
CAPTURE_STEP ?= eco
CAPTURE_CORNERS := slow fast
.PHONY: capture-timing capture-timing-test scan-enable-timing-test
capture-timing: $(BUILD)/$(CAPTURE_STEP).odb
	@status=0; for corner in $(CAPTURE_CORNERS); do \
	    log=$(LOGS)/capture_timing_$$corner.log; \
	    CAPTURE_STEP=$(CAPTURE_STEP) CAPTURE_CORNER=$$corner $(call layout,scripts/capture_timing.tcl) > $$log 2>&1 || status=1; \
	    grep -E '^(capture|scan enable) timing' $$log; \
	done; exit $$status

# Hold and setup at the macros with each clock pin moved to either end of its tolerance
.PHONY: schedule-margin schedule-margin-test
schedule-margin: $(BUILD)/$(CAPTURE_STEP).odb
	@MARGIN_STEP=$(CAPTURE_STEP) $(call layout,scripts/schedule_margin.tcl) > $(LOGS)/schedule_margin.log 2>&1; status=$$?; \
	    grep -E '^(schedule margin|group|[tr]x_fifo)' $(LOGS)/schedule_margin.log; exit $$status

# A tolerance of 1 ns must leave too little slack
schedule-margin-test: $(BUILD)/$(CAPTURE_STEP).odb
	@echo "schedule-margin-test: expecting failures with a tolerance of 1 ns"
	@if MARGIN_STEP=$(CAPTURE_STEP) OFFSET_TOLERANCE=1.0 $(call layout,scripts/schedule_margin.tcl) > $(LOGS)/schedule_margin_test.log 2>&1; then \
	    echo "schedule-margin-test: FAIL, the margins passed"; exit 1; \
	fi; grep '^schedule margin' $(LOGS)/schedule_margin_test.log
	@echo "schedule-margin-test: PASS, the out-of-reach tolerance was refused"

# A hold uncertainty of 1 ns more must make capture fail
capture-timing-test: $(BUILD)/$(CAPTURE_STEP).odb
	@echo "capture-timing-test: expecting failures at every corner with 1 ns more hold uncertainty"
	@for corner in $(CAPTURE_CORNERS); do \
	    log=$(LOGS)/capture_timing_test_$$corner.log; \
	    if CAPTURE_STEP=$(CAPTURE_STEP) CAPTURE_CORNER=$$corner CAPTURE_EXTRA_HOLD=1.0 $(call layout,scripts/capture_timing.tcl) > $$log 2>&1; then \
	        echo "capture-timing-test: FAIL, capture passed at $$corner"; exit 1; \
	    fi; grep '^capture timing' $$log; \
	    grep -q '^capture timing: FAIL' $$log || { echo "capture-timing-test: FAIL, capture itself passed at $$corner"; exit 1; }; \
	done
	@echo "capture-timing-test: PASS, the extra hold uncertainty was refused"

# A scan_en budget of 0 ns leaves its tree no time and must fail
scan-enable-timing-test: $(BUILD)/$(CAPTURE_STEP).odb
	@echo "scan-enable-timing-test: expecting failures at every corner with a scan_en budget of 0 ns"
	@for corner in $(CAPTURE_CORNERS); do \
	    log=$(LOGS)/scan_enable_timing_test_$$corner.log; \
	    if CAPTURE_STEP=$(CAPTURE_STEP) CAPTURE_CORNER=$$corner SCAN_ENABLE_BUDGET=0 $(call layout,scripts/capture_timing.tcl) > $$log 2>&1; then \
	        echo "scan-enable-timing-test: FAIL, scan_en passed at $$corner"; exit 1; \
	    fi; grep -E '^(capture|scan enable) timing' $$log; \
	    grep -q '^scan enable timing: FAIL' $$log || { echo "scan-enable-timing-test: FAIL, scan_en itself passed at $$corner"; exit 1; }; \
	done
	@echo "scan-enable-timing-test: PASS, the budget of 0 ns was refused"

# Every layout from an empty build folder, with the project's checks on each: 1.0 to GDS, the line test pattern ECO
# of release 1.1, the base layout of release 1.2, the metal-only ECO of release 1.3 and the base layout of release
# 1.5, then the fill estimates and the proof of the 1.3 RTL against the routed 1.2 netlist. The 1.0 and 1.2 layouts
# are built first, since the 1.1 ECO starts from 1.0 and the 1.3 ECO from 1.2. The rebuilt GDS of the released
# layouts must equal them byte for byte.
layouts:
	$(MAKE) eco
	$(MAKE) r12-eco
	$(MAKE) -j 4 checks-1.0 test-pattern-checks r12-checks r13-checks
	$(MAKE) -j 3 fill-estimates r13-equiv r15-checks
	$(MAKE) r15-fill-estimate ESTIMATE_THREADS=1
	$(MAKE) released-gds

# The fill estimates of 1.2 and 1.3, one after the other, since each times eight sessions at once. That of 1.5 follows
# its checks, which build its layout.
fill-estimates:
	$(MAKE) r12-fill-estimate ESTIMATE_THREADS=1
	$(MAKE) r13-fill-estimate ESTIMATE_THREADS=1

checks-1.0:
	$(MAKE) eco
	$(MAKE) views
	$(MAKE) check-floorplan reports capture-timing schedule-margin loop-paths instance-count view-check
	$(MAKE) scan-shift four-state equiv tx-read-latency CHECK_STEP=eco

# Sign-off runs share the host two at a time. A whole run with its tools peaked at 21.5 GB at seven jobs and at
# 17.9 GB at five (run 20), so two at five jobs each plan for 36 GB, under 40 GB of the host's 47 GB. The density
# runs of 1.2, 1.3 and 1.5 follow the five whole runs. A release takes the longest runs first, so that the pairs end
# close together.
SIGNOFF_PAIR_JOBS ?= 5
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS := signoff-1.0 test-pattern-signoff r12-signoff r13-signoff r15-signoff r12-density r13-density r15-density
RELEASE_RUNS := release-1.5 release-1.3 release-test-pattern release-1.2 release-1.0 r15-density r13-density r12-density

# The plain sign-off runs of every layout. SIGNOFF_FLAGS=--record writes their figures to runs/signoff.csv, as is
# done in the working build before a release.
signoff: layouts
	$(MAKE) -j 2 -k $(SIGNOFF_RUNS) SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS)

signoff-1.0:
	signoff run signoff/galibier_wis.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The release: every layout and check, then each configuration's release bars once, against the figures already
# recorded in runs/signoff.csv
release: layouts
	$(MAKE) -j 2 -k $(RELEASE_RUNS) SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS)

release-1.0:
	signoff run signoff/galibier_wis.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release

release-test-pattern:
	signoff run signoff/galibier_wis_test_pattern.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_test_pattern

release-1.2:
	signoff run signoff/galibier_wis_1_2.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1_2

# The rebuilt 1.0 and 1.1 GDS against the SHA-256 of the released ones
.PHONY: released-gds released-gds-test
RELEASED_GDS := runs/released_gds.sha256

released-gds:
	@sha256sum --check $(RELEASED_GDS)

# A copy of the 1.0 GDS with one byte more must fail
released-gds-test:
	@mkdir -p build/checks
	@cp build/galibier_wis/eco.gds build/checks/eco_changed.gds
	@printf '\0' >> build/checks/eco_changed.gds
	@sed 's|build/galibier_wis/eco.gds|build/checks/eco_changed.gds|' $(RELEASED_GDS) > build/checks/released_changed.sha256
	@if sha256sum --check --quiet build/checks/released_changed.sha256 2>/dev/null; then \
	    echo "released-gds-test: FAIL, the changed GDS passed"; exit 1; fi
	@echo "released-gds-test: PASS, the changed GDS was refused"
