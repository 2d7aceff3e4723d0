# Release 1.3 views, project checks and sign-off

# The 1.0 checks and views run from a folder of links in which flow/settings.tcl is that of 1.2, as for 1.2. The
# ECO's database, GDS and netlist are made by the ECO stage alone, so the 1.0 rules for them are held off.
R13_LINKS := $(abspath $(R13_BUILD))/links
R13_ABS := $(abspath $(R13_BUILD))
R13_KEEP := $(foreach file,eco.odb eco.gds eco.v eco.def synth/galibier_wis.v placed.odb cts.odb route.odb final.odb,\
    -o $(R13_ABS)/$(file))
R13_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_ABS) DESIGN_JSON=$(R13_DESIGN_JSON) RTL_FILES="$(R13_RTL_FILES)" \
    $(R13_KEEP) SETTINGS=release_1_2/settings.tcl LAYOUT_DIR=$(R13_LINKS) SPARES_USED=$(CURDIR)/release_1_3/spares_used.csv
R13_PICTURE := runs/layout_1_3.png

.PHONY: r13-links r13-views r13-views-commit r13-latency r13-latency-run r13-checks r13-base-checks r13-signoff r13-density \
    r13-fill-estimate r13-selftests

r13-links:
	@mkdir -p $(R13_LINKS)/flow
	@for script in flow/*.tcl; do \
	    test $$script = flow/settings.tcl || ln -sfn $(CURDIR)/$$script $(R13_LINKS)/$$script; \
	done
	@ln -sfn $(CURDIR)/release_1_2/settings.tcl $(R13_LINKS)/flow/settings.tcl
	@for folder in constraints scripts tests release_1_2 release_1_3; do ln -sfn $(CURDIR)/$$folder $(R13_LINKS)/$$folder; done

# Hand-off views: those of 1.0's flow, the covering abstract and the filled GDS
r13-views: r13-eco r13-links $(R13_PICTURE)
	$(R13_CHECK_MAKE) views
	@mkdir -p $(R13_BUILD)/views/handoff
	python3 release_1_2/covering_abstract.py $(R13_BUILD)/views/galibier_wis.lef $(R13_BUILD)/views/handoff/galibier_wis.lef
	cp $(R13_BUILD)/filled.gds $(R13_BUILD)/views/handoff/galibier_wis.gds
	@cmp $(R13_BUILD)/views/handoff/galibier_wis.lef views/release_1_2/galibier_wis.lef \
	    && echo "release 1.3: the covering abstract equals that of 1.2" \
	    || { echo "release 1.3: FAIL, the covering abstract differs from that of 1.2"; exit 1; }
	@cmp $(R13_BUILD)/views/pins.csv views/pins.csv && echo "release 1.3: the pin table equals that of 1.0 and 1.2" \
	    || { echo "release 1.3: FAIL, the pin table differs"; exit 1; }

# Draw the used spares and the new wires over the 1.2 layout
$(R13_PICTURE): $(R13_BUILD)/eco.def build/galibier_wis_1_2/eco.def release_1_3/spares_used.csv release_1_3/eco_picture.py
	klayout -zz -r release_1_3/eco_picture.py -rd start=build/galibier_wis_1_2/eco.def -rd def=$(R13_BUILD)/eco.def \
	    -rd spares=release_1_3/spares_used.csv -rd lefs="$(KIT_LEFS)" -rd picture=$@ > $(R13_BUILD)/logs/picture.log 2>&1 \
	    || (tail -20 $(R13_BUILD)/logs/picture.log; exit 1)
	@grep -h '^picture:' $(R13_BUILD)/logs/picture.log

# Copy the timing models and the skew schedule into the repository. The abstract and the pin table stay those of 1.2.
r13-views-commit: r13-views
	@mkdir -p views/release_1_3
	rm -f views/release_1_3/*.lib
	cp $(R13_BUILD)/views/*.lib $(R13_BUILD)/views/skew_schedule.csv views/release_1_3/

# The TX FIFO read latency on the 1.3 RTL
$(R13_BUILD)/bench.f: $(R13_SRC)/.patched tb/bench.f $(R13_DESIGN_JSON)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@for file in $(R13_RTL_FILES); do echo $$file >> $@; done
	@grep '^tb/' tb/bench.f | sed 's|^tb/|$(R13_SRC)/tb/|' >> $@

r13-latency: $(R13_BUILD)/bench.f
	$(R13_MAKE) r13-latency-run

r13-latency-run:
	$(call latency_run,tx-read-latency,$(R13_BUILD)/bench.f,workload)
	$(call latency_run,tx-read-latency,$(R13_BUILD)/bench.f,transmit)
	@for test in $(LATENCY_RUNS); do \
	    log=$(LATENCY_DIR)/tx-read-latency_$$test.log; \
	    test "$$(cat $(LATENCY_DIR)/tx-read-latency_$$test.status)" = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' \
	        && grep -q '^TX FIFO read latency check: first word' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log \
	        || { echo "r13-latency: FAIL in test=$$test"; exit 1; }; \
	done
	@echo "r13-latency: PASS, every read within four tx_clk cycles in the 1.3 $(LATENCY_RUNS)"

# The ECO layout's cells come from the 1.2 synthesis and the spares, so its instance count sorts them by that netlist
R13_BASE_NETLIST := $(abspath build/galibier_wis_1_2/synth/galibier_wis.v)

# The project's checks on the 1.3 layout, as on 1.2, each holding the used spares to the rules of a functional
# register. 1.3 has no placement of its own, and sign-off's frozen check holds its cells to the places of 1.2, so
# the floorplan check takes the utilisation from the placed 1.2 layout and the chains from the ECO's.
r13-checks: r13-views r13-latency r13-synth
	SPARES_USED=release_1_3/spares_used.csv \
	python3 scripts/check_floorplan.py --def $(R13_BUILD)/eco.def --placed build/galibier_wis_1_2/placed.def \
	    --chains $(R13_BUILD)/scan_chains.tsv --settings release_1_2/settings.tcl
	$(R13_CHECK_MAKE) reports capture-timing schedule-margin loop-paths view-check SCAN_ENABLE_LIMIT=4.0
	$(R13_CHECK_MAKE) instance-count NETLIST=$(R13_BASE_NETLIST) -o $(R13_BASE_NETLIST)
	$(R13_CHECK_MAKE) scan-shift four-state equiv CHECK_STEP=eco
	$(MAKE) --no-print-directory r13-base-checks

# Read data loads, the scan_en tree, the abstract's cover, the GDS against 1.2's, the spare reach by type and the
# wire joins
r13-base-checks: r13-links
	@cd $(R13_LINKS) && BUILD=$(R13_ABS) $(call layout,release_1_2/base_report.tcl) \
	    > $(R13_ABS)/logs/base_report.log 2>&1; status=$$?; grep '^base report' $(R13_ABS)/logs/base_report.log; exit $$status
	python3 release_1_2/abstract_check.py $(R13_BUILD)/views/handoff/galibier_wis.lef --def $(R13_BUILD)/eco.def
	$(MAKE) --no-print-directory r13-gds-compare r13-spare-reach r13-joins

# The whole sign-off run of 1.3, and the kit's density rules on its filled GDS in a run of their own
r13-signoff:
	signoff run signoff/galibier_wis_1_3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

r13-density:
	signoff run signoff/galibier_wis_1_3.density.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/density_1_3

# Estimate of the fill's effect on 1.3's timing, as for 1.2
R13_ESTIMATE := $(R13_ABS)/fill_estimate

r13-fill-estimate: r13-links $(R13_BUILD)/filled.gds
	@mkdir -p $(R13_ESTIMATE)
	python3 release_1_2/fill_estimate.py $(KIT_RCX_RULES) $(R13_BUILD)/logs/fill.log $(R13_ESTIMATE)/fill.rules \
	    --table $(R13_ESTIMATE)/factors.csv
	@for case in base fill; do \
	    rules=$$(test $$case = base && echo $(KIT_RCX_RULES) || echo $(R13_ESTIMATE)/fill.rules); \
	    (cd $(R13_LINKS) && BUILD=$(R13_ABS) ESTIMATE_TASK=extract ESTIMATE_CASE=$$case ESTIMATE_RULES=$$rules \
	        ESTIMATE_DIR=$(R13_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) $(call layout,release_1_2/fill_estimate.tcl) \
	        > $(R13_ABS)/logs/fill_estimate_$$case.log 2>&1 || { tail -5 $(R13_ABS)/logs/fill_estimate_$$case.log; exit 1; }) & \
	done; wait
	@for case in base fill; do test -s $(R13_ESTIMATE)/$$case.slow.spef || { echo "fill estimate: FAIL no parasitics of $$case"; exit 1; }; done
	@for mode in func shift; do for case in base fill; do for corner in slow fast; do \
	    (cd $(R13_LINKS) && BUILD=$(R13_ABS) ESTIMATE_TASK=time ESTIMATE_CASE=$$case ESTIMATE_MODE=$$mode \
	        ESTIMATE_CORNER=$$corner ESTIMATE_DIR=$(R13_ESTIMATE) ESTIMATE_THREADS=$(ESTIMATE_THREADS) \
	        $(call layout,release_1_2/fill_estimate.tcl) > $(R13_ABS)/logs/fill_estimate_$$case.$$mode.$$corner.log 2>&1 \
	        || tail -5 $(R13_ABS)/logs/fill_estimate_$$case.$$mode.$$corner.log) & \
	done; done; wait; done
	python3 release_1_2/fill_summary.py $(R13_ESTIMATE)

release-1.3:
	signoff run signoff/galibier_wis_1_3.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_1_3

# Self-tests of the 1.3 checks
r13-selftests: r13-gds-compare-test r13-exclusion-test r13-spare-reach-test r13-guard-test
