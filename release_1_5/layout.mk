# Release 1.5: a new base layout, built by the 1.0 stages from the 1.5 RTL with the settings and hooks of 1.2 and a
# delay of the hclk tree

# The stages run from a folder of links in which flow/settings.tcl is the settings file of 1.5, as 1.2 runs with its own.
R15_LAYOUT := $(abspath $(R15_BUILD))
R15_RUN := $(R15_LAYOUT)/run
R15_SETTINGS := release_1_5/settings.tcl
R15_PICTURE := runs/layout_1_5.png
R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_LAYOUT) DESIGN_JSON=$(R15_DESIGN_JSON) RTL_FILES="$(R15_RTL_FILES)" \
    SETTINGS=$(R15_SETTINGS) LAYOUT_DIR=$(R15_RUN) PICTURE=$(R15_PICTURE)
R15_LINKED := constraints scripts tests release_1_2 release_1_5

.PHONY: r15-run r15-synth r15-place r15-route r15-eco r15-views r15-views-commit r15-checks r15-signoff

# Folder of links
r15-run:
	@mkdir -p $(R15_RUN)/flow
	@for script in flow/*.tcl; do \
	    test $$script = flow/settings.tcl || ln -sfn $(CURDIR)/$$script $(R15_RUN)/$$script; \
	done
	@ln -sfn $(CURDIR)/$(R15_SETTINGS) $(R15_RUN)/flow/settings.tcl
	@for folder in $(R15_LINKED); do ln -sfn $(CURDIR)/$$folder $(R15_RUN)/$$folder; done

# Hooks join the inputs of the stages that run them
$(R15_LAYOUT)/place_global.stamp: release_1_2/capture_registers.tcl
$(R15_LAYOUT)/stitch.stamp: release_1_2/scan_enable_tree.tcl release_1_2/spares.tcl
$(R15_LAYOUT)/cts.stamp: release_1_5/hclk_tree_delay.tcl release_1_2/loop_scan_delays.tcl release_1_2/spares_hold.tcl

# Stages
r15-synth: r15-source
	$(R15_MAKE) synth

r15-place: r15-run r15-source
	$(R15_MAKE) dplace

r15-route: r15-run r15-source
	$(R15_MAKE) route

r15-eco: r15-run r15-source
	$(R15_MAKE) eco

# Metal and Activ fill of the finished layout, in the GDS alone
$(R15_LAYOUT)/filled.gds: $(R15_LAYOUT)/eco.gds release_1_2/metal_fill.py
	@echo "fill: $<"
	klayout -zz -r release_1_2/metal_fill.py -rd input=$< -rd output=$@ > $(R15_LAYOUT)/logs/fill.log 2>&1 \
	    || (tail -20 $(R15_LAYOUT)/logs/fill.log; rm -f $@; exit 1)
	@grep -h '^fill:' $(R15_LAYOUT)/logs/fill.log

# Hand-off views: those of 1.0's flow, the covering abstract, the filled GDS and the table of spare cells
r15-views: r15-eco
	$(R15_MAKE) views $(R15_LAYOUT)/filled.gds
	@mkdir -p $(R15_LAYOUT)/views/handoff
	python3 release_1_2/covering_abstract.py $(R15_BUILD)/views/galibier_wis.lef $(R15_BUILD)/views/handoff/galibier_wis.lef
	cp $(R15_LAYOUT)/filled.gds $(R15_LAYOUT)/views/handoff/galibier_wis.gds
	python3 release_1_2/spare_reach.py $(R15_BUILD)/eco.def --lef $(KIT_LEFS) --table $(R15_BUILD)/views/spares.csv --release 1.5

# Copy the abstract, the timing models, the skew schedule and the spare table into the repository
r15-views-commit: r15-views
	@mkdir -p views/release_1_5
	rm -f views/release_1_5/*.lef views/release_1_5/*.lib
	cp $(R15_LAYOUT)/views/handoff/galibier_wis.lef $(R15_LAYOUT)/views/*.lib $(R15_LAYOUT)/views/skew_schedule.csv \
	    $(R15_LAYOUT)/views/spares.csv views/release_1_5/

# The base's own targets: the macro offset windows of placed timing, read data loads, the scan_en tree, the spares'
# reach and the abstract's cover
.PHONY: r15-base-checks
r15-base-checks: r15-run
	@for corner in slow fast; do \
	    cd $(R15_RUN) && BUILD=$(R15_LAYOUT) WINDOW_CORNER=$$corner $(call layout,release_1_2/schedule_window.tcl) \
	        > $(R15_LAYOUT)/logs/schedule_window_$$corner.log 2>&1; status=$$?; cd $(CURDIR); \
	    grep '^schedule window' $(R15_LAYOUT)/logs/schedule_window_$$corner.log; test $$status = 0 || exit 1; \
	done
	@cd $(R15_RUN) && BUILD=$(R15_LAYOUT) $(call layout,release_1_2/base_report.tcl) > $(R15_LAYOUT)/logs/base_report.log 2>&1 \
	    ; status=$$?; grep '^base report' $(R15_LAYOUT)/logs/base_report.log; exit $$status
	python3 release_1_2/spare_reach.py $(R15_BUILD)/eco.def --lef $(KIT_LEFS)
	python3 release_1_2/abstract_check.py $(R15_BUILD)/views/handoff/galibier_wis.lef --def $(R15_BUILD)/eco.def

# The TX FIFO read latency on the 1.5 RTL
$(R15_BUILD)/bench.f: $(R15_SRC)/.patched tb/bench.f $(R15_DESIGN_JSON)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@for file in $(R15_RTL_FILES); do echo $$file >> $@; done
	@grep '^tb/' tb/bench.f | sed 's|^tb/|$(R15_SRC)/tb/|' >> $@

.PHONY: r15-latency r15-latency-run
r15-latency: $(R15_BUILD)/bench.f
	$(R15_MAKE) r15-latency-run

r15-latency-run:
	$(call latency_run,tx-read-latency,$(R15_BUILD)/bench.f,workload)
	$(call latency_run,tx-read-latency,$(R15_BUILD)/bench.f,transmit)
	@for test in $(LATENCY_RUNS); do \
	    log=$(LATENCY_DIR)/tx-read-latency_$$test.log; \
	    test "$$(cat $(LATENCY_DIR)/tx-read-latency_$$test.status)" = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' \
	        && grep -q '^TX FIFO read latency check: first word' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log \
	        || { echo "r15-latency: FAIL in test=$$test"; exit 1; }; \
	done
	@echo "r15-latency: PASS, every read within four tx_clk cycles in the 1.5 $(LATENCY_RUNS)"

# The project's checks on the 1.5 layout, as on 1.2, with scan_en held to 4 ns
r15-checks: r15-views r15-latency
	$(R15_MAKE) check-floorplan reports capture-timing schedule-margin loop-paths instance-count view-check SCAN_ENABLE_LIMIT=4.0
	$(R15_MAKE) scan-shift four-state equiv CHECK_STEP=eco
	$(MAKE) r15-base-checks

# The whole sign-off run of 1.5. The kit's density rules run on the same filled GDS in a run of their own, in which
# only TopMetal2's rules, the chip's layer, may stand open (signoff/pending).
r15-signoff:
	signoff run signoff/galibier_wis_1_5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: r15-density
r15-density:
	signoff run signoff/galibier_wis_1_5.density.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/density_1_5

release-1.5:
	signoff run signoff/galibier_wis_1_5.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1_5

# Estimate of the fill's effect on timing. The extracted parasitics do not see the fill, which is in the GDS alone, so
# the kit's extraction rules are scaled layer by layer from the fill's density and clearance, and both modes are timed
# at both corners against the same extraction with the rules as they are.
.PHONY: r15-fill-estimate
R15_ESTIMATE := $(R15_LAYOUT)/fill_estimate

r15-fill-estimate: r15-run $(R15_LAYOUT)/filled.gds
	@mkdir -p $(R15_ESTIMATE)
	python3 release_1_2/fill_estimate.py $(KIT_RCX_RULES) $(R15_LAYOUT)/logs/fill.log $(R15_ESTIMATE)/fill.rules \
	    --table $(R15_ESTIMATE)/factors.csv
	@for case in base fill; do \
	    rules=$$(test $$case = base && echo $(KIT_RCX_RULES) || echo $(R15_ESTIMATE)/fill.rules); \
	    (cd $(R15_RUN) && BUILD=$(R15_LAYOUT) ESTIMATE_TASK=extract ESTIMATE_CASE=$$case ESTIMATE_RULES=$$rules \
	        ESTIMATE_DIR=$(R15_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) $(call layout,release_1_2/fill_estimate.tcl) \
	        > $(R15_LAYOUT)/logs/fill_estimate_$$case.log 2>&1 || { tail -5 $(R15_LAYOUT)/logs/fill_estimate_$$case.log; exit 1; }) & \
	done; wait
	@for case in base fill; do test -s $(R15_ESTIMATE)/$$case.slow.spef || { echo "fill estimate: FAIL no parasitics of $$case"; exit 1; }; done
	@for mode in func shift; do for case in base fill; do for corner in slow fast; do \
	    (cd $(R15_RUN) && BUILD=$(R15_LAYOUT) ESTIMATE_TASK=time ESTIMATE_CASE=$$case ESTIMATE_MODE=$$mode \
	        ESTIMATE_CORNER=$$corner ESTIMATE_DIR=$(R15_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) \
	        $(call layout,release_1_2/fill_estimate.tcl) > $(R15_LAYOUT)/logs/fill_estimate_$$case.$$mode.$$corner.log 2>&1 \
	        || tail -5 $(R15_LAYOUT)/logs/fill_estimate_$$case.$$mode.$$corner.log) & \
	done; done; wait; done
	python3 release_1_2/fill_summary.py $(R15_ESTIMATE)

