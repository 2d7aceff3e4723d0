# Release 1.2: the next base layout, built by the 1.0 stages from the patched RTL

# The stages run from a folder of links in which flow/settings.tcl is the settings file of 1.2, so the 1.0 stage
# scripts read it in place of their own and stay as they are.
R12_BUILD := $(abspath build/galibier_wis_1_2)
R12_RUN := $(R12_BUILD)/run
R12_SETTINGS := release_1_2/settings.tcl
R12_PICTURE := runs/layout_1_2.png
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_BUILD) DESIGN_JSON=$(TP_DESIGN_JSON) RTL_FILES="$(TP_RTL_FILES)" \
    SETTINGS=$(R12_SETTINGS) LAYOUT_DIR=$(R12_RUN) PICTURE=$(R12_PICTURE)
R12_LINKED := constraints scripts tests release_1_2

.PHONY: r12-run r12-synth r12-place r12-route r12-eco r12-views r12-views-commit r12-checks r12-signoff ci-r12-layout

# Folder of links
r12-run:
	@mkdir -p $(R12_RUN)/flow
	@for script in flow/*.tcl; do \
	    test $$script = flow/settings.tcl || ln -sfn $(CURDIR)/$$script $(R12_RUN)/$$script; \
	done
	@ln -sfn $(CURDIR)/$(R12_SETTINGS) $(R12_RUN)/flow/settings.tcl
	@for folder in $(R12_LINKED); do ln -sfn $(CURDIR)/$$folder $(R12_RUN)/$$folder; done

# Hooks join the inputs of the stages that run them
$(R12_BUILD)/place_global.stamp: release_1_2/capture_registers.tcl
$(R12_BUILD)/stitch.stamp: release_1_2/scan_enable_tree.tcl release_1_2/spares.tcl
$(R12_BUILD)/cts.stamp: release_1_2/loop_scan_delays.tcl release_1_2/spares_hold.tcl

# Stages
r12-synth: test-pattern-source
	$(R12_MAKE) synth

r12-place: r12-run test-pattern-source
	$(R12_MAKE) dplace

r12-route: r12-run test-pattern-source
	$(R12_MAKE) route

r12-eco: r12-run test-pattern-source
	$(R12_MAKE) eco

# Metal and Activ fill of the finished layout, in the GDS alone
R12_REL := build/galibier_wis_1_2
$(R12_BUILD)/filled.gds: $(R12_BUILD)/eco.gds release_1_2/metal_fill.py
	@echo "fill: $<"
	klayout -zz -r release_1_2/metal_fill.py -rd input=$< -rd output=$@ > $(R12_BUILD)/logs/fill.log 2>&1 \
	    || (tail -20 $(R12_BUILD)/logs/fill.log; rm -f $@; exit 1)
	@grep -h '^fill:' $(R12_BUILD)/logs/fill.log

# Hand-off views: those of 1.0's flow, the covering abstract, the filled GDS and the table of spare cells
r12-views: r12-eco
	$(R12_MAKE) views $(R12_BUILD)/filled.gds
	@mkdir -p $(R12_BUILD)/views/handoff
	python3 release_1_2/covering_abstract.py $(R12_REL)/views/galibier_wis.lef $(R12_REL)/views/handoff/galibier_wis.lef
	cp $(R12_BUILD)/filled.gds $(R12_BUILD)/views/handoff/galibier_wis.gds
	python3 release_1_2/spare_reach.py $(R12_REL)/eco.def --lef $(KIT_LEFS) --table $(R12_REL)/views/spares.csv

# Copy the abstract, the timing models, the skew schedule and the spare table into the repository
r12-views-commit: r12-views
	@mkdir -p views/release_1_2
	rm -f views/release_1_2/*.lef views/release_1_2/*.lib
	cp $(R12_BUILD)/views/handoff/galibier_wis.lef $(R12_BUILD)/views/*.lib $(R12_BUILD)/views/skew_schedule.csv \
	    $(R12_BUILD)/views/spares.csv views/release_1_2/

# The base's own targets: the macro offset windows of placed timing, read data loads, the scan_en tree, the spares'
# reach and the abstract's cover
.PHONY: r12-base-checks r12-exclusion-test
r12-base-checks: r12-run
	@for corner in slow fast; do \
	    cd $(R12_RUN) && BUILD=$(R12_BUILD) WINDOW_CORNER=$$corner $(call layout,release_1_2/schedule_window.tcl) \
	        > $(R12_BUILD)/logs/schedule_window_$$corner.log 2>&1; status=$$?; cd $(CURDIR); \
	    grep '^schedule window' $(R12_BUILD)/logs/schedule_window_$$corner.log; test $$status = 0 || exit 1; \
	done
	@cd $(R12_RUN) && BUILD=$(R12_BUILD) $(call layout,release_1_2/base_report.tcl) > $(R12_BUILD)/logs/base_report.log 2>&1 \
	    ; status=$$?; grep '^base report' $(R12_BUILD)/logs/base_report.log; exit $$status
	python3 release_1_2/spare_reach.py $(R12_REL)/eco.def --lef $(KIT_LEFS)
	python3 release_1_2/abstract_check.py $(R12_REL)/views/handoff/galibier_wis.lef --def $(R12_REL)/eco.def

# The project's checks on the 1.2 layout, as on 1.0, with scan_en held to 4 ns
r12-checks: r12-views test-pattern-latency
	$(R12_MAKE) check-floorplan reports capture-timing schedule-margin loop-paths instance-count view-check SCAN_ENABLE_LIMIT=4.0
	$(R12_MAKE) scan-shift four-state equiv CHECK_STEP=eco
	$(MAKE) r12-base-checks

# Each exclusion of the spares by name must still refuse a register that is not a spare but breaks its rule: a scan
# flop tied as a spare flop is, on no chain and off scan_en, under another name
R12_FAULT := unclocked_register
r12-exclusion-test: r12-run
	@echo "r12-exclusion-test: adding $(R12_FAULT), tied as a spare flop is, to the placed and the finished layout"
	@for step in placed eco; do \
	    cd $(R12_RUN) && BUILD=$(R12_BUILD) FAULT_STEP=$$step FAULT_REGISTER=$(R12_FAULT) \
	        $(call layout,release_1_2/exclusion_fault.tcl) > $(R12_BUILD)/logs/exclusion_fault_$$step.log 2>&1 \
	        || { tail -20 $(R12_BUILD)/logs/exclusion_fault_$$step.log; exit 1; }; cd $(CURDIR); \
	done
	@cd $(R12_RUN) && BUILD=$(R12_BUILD) CHECK_STEP=placed_fault CHECK_SDC=constraints/galibier_wis.func.sdc \
	    $(call layout,flow/ci_checks.tcl) > $(R12_BUILD)/logs/exclusion_ci.log 2>&1; \
	    if ! grep -q '^  $(R12_FAULT)/CLK$$' $(R12_BUILD)/logs/exclusion_ci.log \
	        || ! grep -q '^check: FAIL constraints leave' $(R12_BUILD)/logs/exclusion_ci.log; then \
	        echo "r12-exclusion-test: FAIL, the unclocked-register check passed $(R12_FAULT)"; exit 1; fi
	@echo "r12-exclusion-test: unclocked-register check refused $(R12_FAULT)"
	@if python3 scripts/check_floorplan.py --def $(R12_REL)/placed_fault.def --chains $(R12_REL)/scan_chains.tsv \
	    --settings $(R12_SETTINGS) > $(R12_BUILD)/logs/exclusion_floorplan.log 2>&1 \
	    || ! grep -q ' 1 scan flops are in no chain' $(R12_BUILD)/logs/exclusion_floorplan.log; then \
	    echo "r12-exclusion-test: FAIL, the floorplan check passed $(R12_FAULT)"; exit 1; fi
	@echo "r12-exclusion-test: floorplan check refused $(R12_FAULT) on no chain"
	@if python3 scripts/instance_count.py $(R12_REL)/synth/galibier_wis.v $(R12_REL)/placed_fault.def \
	    > $(R12_BUILD)/logs/exclusion_count.log 2>&1 || ! grep -q 'unsorted $(R12_FAULT) ' $(R12_BUILD)/logs/exclusion_count.log; then \
	    echo "r12-exclusion-test: FAIL, the instance count sorted $(R12_FAULT)"; exit 1; fi
	@echo "r12-exclusion-test: instance count refused $(R12_FAULT)"
	@cd $(R12_RUN) && BUILD=$(R12_BUILD) CAPTURE_STEP=eco_fault CAPTURE_CORNER=slow \
	    $(call layout,scripts/capture_timing.tcl) > $(R12_BUILD)/logs/exclusion_capture.log 2>&1; \
	    if ! grep -q '^scan enable timing: FAIL.*flops reached' $(R12_BUILD)/logs/exclusion_capture.log; then \
	    echo "r12-exclusion-test: FAIL, the capture timing's scan_en check passed $(R12_FAULT)"; exit 1; fi
	@echo "r12-exclusion-test: scan_en check of the capture timing refused $(R12_FAULT)"
	@echo "r12-exclusion-test: PASS, every exclusion refused a register outside the spares"

# The whole sign-off run of 1.2. The kit's density rules run on the same filled GDS in a run of their own, in which
# only TopMetal2's rules, the chip's layer, may stand open (signoff/pending).
r12-signoff:
	signoff run signoff/galibier_wis_1_2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: r12-density
r12-density:
	signoff run signoff/galibier_wis_1_2.density.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/density_1_2

# The abstract check must refuse the 1.0 abstract, which leaves room inside the core, and a covering abstract with
# one more obstruction beside the pin line_rx_data[0] on Metal4
.PHONY: r12-abstract-test
r12-abstract-test:
	@mkdir -p $(R12_BUILD)/checks
	@if python3 release_1_2/abstract_check.py views/galibier_wis.lef --def $(R12_REL)/eco.def \
	    > $(R12_BUILD)/checks/abstract_1_0.log; then \
	    echo "r12-abstract-test: FAIL, the 1.0 abstract passed"; exit 1; fi
	@grep '^abstract check: FAIL' $(R12_BUILD)/checks/abstract_1_0.log | cut -c1-160
	@awk '/^  OBS/ {inside = 1} {print} inside && $$0 == "    LAYER Metal4 ;" {print "     RECT  2011.98 0 2012.18 0.72 ;"; inside = 0}' \
	    views/release_1_2/galibier_wis.lef > $(R12_BUILD)/checks/abstract_blocked.lef
	@if python3 release_1_2/abstract_check.py $(R12_BUILD)/checks/abstract_blocked.lef --def $(R12_REL)/eco.def \
	    > $(R12_BUILD)/checks/abstract_blocked.log; then \
	    echo "r12-abstract-test: FAIL, the blocked pin passed"; exit 1; fi
	@grep 'line_rx_data\[0\]' $(R12_BUILD)/checks/abstract_blocked.log
	@echo "r12-abstract-test: PASS, the 1.0 abstract and the blocked pin were refused"

# Estimate of the fill's effect on timing. The extracted parasitics do not see the fill, which is in the GDS alone, so
# the kit's extraction rules are scaled layer by layer from the fill's density and clearance, and both modes are timed
# at both corners against the same extraction with the rules as they are.
.PHONY: r12-fill-estimate
R12_ESTIMATE := $(R12_BUILD)/fill_estimate
KIT_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ESTIMATE_THREADS ?= 2

r12-fill-estimate: r12-run $(R12_BUILD)/filled.gds
	@mkdir -p $(R12_ESTIMATE)
	python3 release_1_2/fill_estimate.py $(KIT_RCX_RULES) $(R12_BUILD)/logs/fill.log $(R12_ESTIMATE)/fill.rules \
	    --table $(R12_ESTIMATE)/factors.csv
	@for case in base fill; do \
	    rules=$$(test $$case = base && echo $(KIT_RCX_RULES) || echo $(R12_ESTIMATE)/fill.rules); \
	    (cd $(R12_RUN) && BUILD=$(R12_BUILD) ESTIMATE_TASK=extract ESTIMATE_CASE=$$case ESTIMATE_RULES=$$rules \
	        ESTIMATE_DIR=$(R12_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) $(call layout,release_1_2/fill_estimate.tcl) \
	        > $(R12_BUILD)/logs/fill_estimate_$$case.log 2>&1 || { tail -5 $(R12_BUILD)/logs/fill_estimate_$$case.log; exit 1; }) & \
	done; wait
	@for case in base fill; do test -s $(R12_ESTIMATE)/$$case.slow.spef || { echo "fill estimate: FAIL no parasitics of $$case"; exit 1; }; done
	@for mode in func shift; do for case in base fill; do for corner in slow fast; do \
	    (cd $(R12_RUN) && BUILD=$(R12_BUILD) ESTIMATE_TASK=time ESTIMATE_CASE=$$case ESTIMATE_MODE=$$mode \
	        ESTIMATE_CORNER=$$corner ESTIMATE_DIR=$(R12_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) \
	        $(call layout,release_1_2/fill_estimate.tcl) > $(R12_BUILD)/logs/fill_estimate_$$case.$$mode.$$corner.log 2>&1 \
	        || tail -5 $(R12_BUILD)/logs/fill_estimate_$$case.$$mode.$$corner.log) & \
	done; done; wait; done
	python3 release_1_2/fill_summary.py $(R12_ESTIMATE)

# The estimate must refuse a fill log without one layer's density, and a negative slack with fill
.PHONY: r12-fill-estimate-test
r12-fill-estimate-test: r12-fill-estimate
	@mkdir -p $(R12_ESTIMATE)/fault
	@grep -v '^fill: Metal3 added' $(R12_BUILD)/logs/fill.log > $(R12_ESTIMATE)/fault/fill.log
	@if python3 release_1_2/fill_estimate.py $(KIT_RCX_RULES) $(R12_ESTIMATE)/fault/fill.log $(R12_ESTIMATE)/fault/fill.rules \
	    > $(R12_ESTIMATE)/fault/factors.log; then echo "r12-fill-estimate-test: FAIL, a log without Metal3 passed"; exit 1; fi
	@grep FAIL $(R12_ESTIMATE)/fault/factors.log
	@cp $(R12_ESTIMATE)/*.csv $(R12_ESTIMATE)/fault/
	@sed -i 's/,hold,[0-9.]*,/,hold,-0.004,/' $(R12_ESTIMATE)/fault/fill.shift.fast.csv
	@if python3 release_1_2/fill_summary.py $(R12_ESTIMATE)/fault > $(R12_ESTIMATE)/fault/summary.log; then \
	    echo "r12-fill-estimate-test: FAIL, a negative hold slack with fill passed"; exit 1; fi
	@grep FAIL $(R12_ESTIMATE)/fault/summary.log
	@echo "r12-fill-estimate-test: PASS, both faults were refused"
