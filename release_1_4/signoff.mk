# Release 1.4 views, project checks and sign-off

# The 1.0 checks and views run from a folder of links in which flow/settings.tcl is that of 1.2, as for 1.2. The
# ECO's database, GDS and netlist are made by the ECO stage alone, so the 1.0 rules for them are held off.
R14_LINKS := $(abspath $(R14_BUILD))/links
R14_ABS := $(abspath $(R14_BUILD))
R14_KEEP := $(foreach file,eco.odb eco.gds eco.v eco.def synth/galibier_wis.v placed.odb cts.odb route.odb final.odb,\
    -o $(R14_ABS)/$(file))
R14_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_ABS) DESIGN_JSON=$(R14_DESIGN_JSON) RTL_FILES="$(R14_RTL_FILES)" \
    $(R14_KEEP) SETTINGS=release_1_2/settings.tcl LAYOUT_DIR=$(R14_LINKS) SPARES_USED=$(CURDIR)/release_1_4/spares_used.csv
R14_PICTURE := runs/layout_1_4.png

.PHONY: r14-links r14-views r14-views-commit r14-latency r14-latency-run r14-checks r14-base-checks r14-signoff r14-density \
    r14-fill-estimate r14-selftests

r14-links:
	@mkdir -p $(R14_LINKS)/flow
	@for script in flow/*.tcl; do \
	    test $$script = flow/settings.tcl || ln -sfn $(CURDIR)/$$script $(R14_LINKS)/$$script; \
	done
	@ln -sfn $(CURDIR)/release_1_2/settings.tcl $(R14_LINKS)/flow/settings.tcl
	@for folder in constraints scripts tests release_1_2 release_1_3 release_1_4; do ln -sfn $(CURDIR)/$$folder $(R14_LINKS)/$$folder; done

# Hand-off views: those of 1.0's flow, the covering abstract and the filled GDS
r14-views: r14-eco r14-links $(R14_PICTURE)
	$(R14_CHECK_MAKE) views
	@mkdir -p $(R14_BUILD)/views/handoff
	python3 release_1_2/covering_abstract.py $(R14_BUILD)/views/galibier_wis.lef $(R14_BUILD)/views/handoff/galibier_wis.lef
	cp $(R14_BUILD)/filled.gds $(R14_BUILD)/views/handoff/galibier_wis.gds
	@cmp $(R14_BUILD)/views/handoff/galibier_wis.lef views/release_1_2/galibier_wis.lef \
	    && echo "release 1.4: the covering abstract equals that of 1.3 and 1.2" \
	    || { echo "release 1.4: FAIL, the covering abstract differs from that of 1.3"; exit 1; }
	@cmp $(R14_BUILD)/views/pins.csv views/pins.csv && echo "release 1.4: the pin table equals that of 1.0, 1.2 and 1.3" \
	    || { echo "release 1.4: FAIL, the pin table differs"; exit 1; }

# Draw the used spares and the new wires over the 1.3 layout
$(R14_PICTURE): $(R14_BUILD)/eco.def build/galibier_wis_1_3/eco.def release_1_4/spares_used.csv release_1_4/eco_picture.py
	klayout -zz -r release_1_4/eco_picture.py -rd start=build/galibier_wis_1_3/eco.def -rd def=$(R14_BUILD)/eco.def \
	    -rd spares=release_1_4/spares_used.csv -rd lefs="$(KIT_LEFS)" -rd picture=$@ > $(R14_BUILD)/logs/picture.log 2>&1 \
	    || (tail -20 $(R14_BUILD)/logs/picture.log; exit 1)
	@grep -h '^picture:' $(R14_BUILD)/logs/picture.log

# Copy the timing models and the skew schedule into the repository. The abstract and the pin table stay those of 1.2.
r14-views-commit: r14-views
	@mkdir -p views/release_1_4
	rm -f views/release_1_4/*.lib
	cp $(R14_BUILD)/views/*.lib $(R14_BUILD)/views/skew_schedule.csv views/release_1_4/

# The TX FIFO read latency on the 1.4 RTL
$(R14_BUILD)/bench.f: $(R14_SRC)/.patched tb/bench.f $(R14_DESIGN_JSON)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@for file in $(R14_RTL_FILES); do echo $$file >> $@; done
	@grep '^tb/' tb/bench.f | sed 's|^tb/|$(R14_SRC)/tb/|' >> $@

r14-latency: $(R14_BUILD)/bench.f
	$(R14_MAKE) r14-latency-run

r14-latency-run:
	$(call latency_run,tx-read-latency,$(R14_BUILD)/bench.f,workload)
	$(call latency_run,tx-read-latency,$(R14_BUILD)/bench.f,transmit)
	@for test in $(LATENCY_RUNS); do \
	    log=$(LATENCY_DIR)/tx-read-latency_$$test.log; \
	    test "$$(cat $(LATENCY_DIR)/tx-read-latency_$$test.status)" = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' \
	        && grep -q '^TX FIFO read latency check: first word' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log \
	        || { echo "r14-latency: FAIL in test=$$test"; exit 1; }; \
	done
	@echo "r14-latency: PASS, every read within four tx_clk cycles in the 1.4 $(LATENCY_RUNS)"

# The ECO layout's cells come from the 1.2 synthesis and the spares, so its instance count sorts them by that netlist
R14_BASE_NETLIST := $(abspath build/galibier_wis_1_2/synth/galibier_wis.v)

# The project's checks on the 1.4 layout, as on 1.3, each holding the used spares of both ECOs to the rules of a
# functional register. The floorplan check takes the utilisation from the placed 1.2 layout and the chains from the
# 1.4 ECO's.
r14-checks: r14-views r14-latency r14-synth
	SPARES_USED=release_1_4/spares_used.csv \
	python3 scripts/check_floorplan.py --def $(R14_BUILD)/eco.def --placed build/galibier_wis_1_2/placed.def \
	    --chains $(R14_BUILD)/scan_chains.tsv --settings release_1_2/settings.tcl
	$(R14_CHECK_MAKE) reports capture-timing schedule-margin loop-paths view-check SCAN_ENABLE_LIMIT=4.0
	$(R14_CHECK_MAKE) instance-count NETLIST=$(R14_BASE_NETLIST) -o $(R14_BASE_NETLIST)
	$(R14_CHECK_MAKE) scan-shift four-state equiv CHECK_STEP=eco
	$(MAKE) --no-print-directory r14-base-checks

# Read data loads, the scan_en tree, the abstract's cover, the GDS against 1.3's, the spare reach by type and the
# wire joins
r14-base-checks: r14-links
	@cd $(R14_LINKS) && BUILD=$(R14_ABS) $(call layout,release_1_2/base_report.tcl) \
	    > $(R14_ABS)/logs/base_report.log 2>&1; status=$$?; grep '^base report' $(R14_ABS)/logs/base_report.log; exit $$status
	python3 release_1_2/abstract_check.py $(R14_BUILD)/views/handoff/galibier_wis.lef --def $(R14_BUILD)/eco.def
	$(MAKE) --no-print-directory r14-gds-compare r14-spare-reach r14-joins

# The whole sign-off run of 1.4, and the kit's density rules on its filled GDS in a run of their own
r14-signoff:
	signoff run signoff/galibier_wis_1_4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

r14-density:
	signoff run signoff/galibier_wis_1_4.density.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/density_1_4

# Estimate of the fill's effect on 1.4's timing, as for 1.2 and 1.3
R14_ESTIMATE := $(R14_ABS)/fill_estimate

r14-fill-estimate: r14-links $(R14_BUILD)/filled.gds
	@mkdir -p $(R14_ESTIMATE)
	python3 release_1_2/fill_estimate.py $(KIT_RCX_RULES) $(R14_BUILD)/logs/fill.log $(R14_ESTIMATE)/fill.rules \
	    --table $(R14_ESTIMATE)/factors.csv
	@for case in base fill; do \
	    rules=$$(test $$case = base && echo $(KIT_RCX_RULES) || echo $(R14_ESTIMATE)/fill.rules); \
	    (cd $(R14_LINKS) && BUILD=$(R14_ABS) ESTIMATE_TASK=extract ESTIMATE_CASE=$$case ESTIMATE_RULES=$$rules \
	        ESTIMATE_DIR=$(R14_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) $(call layout,release_1_2/fill_estimate.tcl) \
	        > $(R14_ABS)/logs/fill_estimate_$$case.log 2>&1 || { tail -5 $(R14_ABS)/logs/fill_estimate_$$case.log; exit 1; }) & \
	done; wait
	@for case in base fill; do test -s $(R14_ESTIMATE)/$$case.slow.spef || { echo "fill estimate: FAIL no parasitics of $$case"; exit 1; }; done
	@for mode in func shift; do for case in base fill; do for corner in slow fast; do \
	    (cd $(R14_LINKS) && BUILD=$(R14_ABS) ESTIMATE_TASK=time ESTIMATE_CASE=$$case ESTIMATE_MODE=$$mode \
	        ESTIMATE_CORNER=$$corner ESTIMATE_DIR=$(R14_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) \
	        $(call layout,release_1_2/fill_estimate.tcl) > $(R14_ABS)/logs/fill_estimate_$$case.$$mode.$$corner.log 2>&1 \
	        || tail -5 $(R14_ABS)/logs/fill_estimate_$$case.$$mode.$$corner.log) & \
	done; done; wait; done
	python3 release_1_2/fill_summary.py $(R14_ESTIMATE)

release-1.4:
	signoff run signoff/galibier_wis_1_4.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1_4

# Self-tests of the 1.4 checks
r14-selftests: r14-gds-compare-test r14-count-cells-test r14-guard-test
