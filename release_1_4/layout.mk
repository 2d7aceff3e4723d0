# Release 1.4 layout: the second metal-only ECO, on the routed 1.3 database

R14_LOGS := $(R14_BUILD)/logs
R14_RUN := $(R14_BUILD)/run
R14_REPORTS := $(R14_BUILD)/reports
R14_SCRIPTS := release_1_4/eco_settings.tcl release_1_3/eco_wires.tcl release_1_3/eco_guards.tcl \
    release_1_4/eco_connect.tcl release_1_4/launch_count_cells.tcl release_1_4/eco_route.tcl release_1_4/eco_splice.tcl \
    release_1_2/settings.tcl release_1_3/spares_used.csv
R14_SPARES := release_1_4/spares_used.csv

# The routed 1.3 layout is read, never rebuilt here, so it is hashed into the stamp rather than made a prerequisite
R14_START := build/galibier_wis_1_3
R14_START_FILES := $(R14_START)/eco.odb $(R14_START)/scan_chains.tsv

# Run one session of the stage with its log and its own lines
define r14_session
	@echo "release 1.4: $(1)"
	@BUILD=$(R14_BUILD) ECO_START=$(R14_START) $(call layout,release_1_4/eco_$(1).tcl) > $(R14_LOGS)/eco_$(1).log 2>&1 \
	    || { grep -h -E '^eco' $(R14_LOGS)/eco_$(1).log; tail -3 $(R14_LOGS)/eco_$(1).log; exit 1; }
	@grep -h -E '^eco (guard|route|splice):|spare cells used' $(R14_LOGS)/eco_$(1).log || true
endef

.PHONY: r14-eco r14-timing r14-guard-test

# The rules stand only in a make whose build is not the 1.4 folder, so that a make for the 1.4 RTL does not meet
# the 1.0 stages' rules for the same files
ifneq ($(abspath $(BUILD)),$(abspath $(R14_BUILD)))

r14-eco: $(R14_BUILD)/eco.gds $(R14_BUILD)/filled.gds $(R14_SPARES) $(R14_REPORTS)/timing.rpt
	@cat $(R14_REPORTS)/timing.rpt

$(R14_BUILD)/eco.stamp: $(R14_SCRIPTS) FORCE
	@mkdir -p $(R14_LOGS)
	@sha256sum $(filter-out FORCE,$^) $(R14_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco changed"; fi

# Connect the spares, route the branches in a scratch session, and splice them into the 1.3 database
$(R14_BUILD)/eco.odb: $(R14_BUILD)/eco.stamp
	$(call r14_session,connect)
	$(call r14_session,route)
	$(call r14_session,splice)

$(R14_BUILD)/eco.def $(R14_BUILD)/eco.v $(R14_BUILD)/spares_used.csv $(R14_BUILD)/scan_chains.tsv: $(R14_BUILD)/eco.odb ;

# The table of the spares used is kept in the repository, and written only when it changes
$(R14_SPARES): $(R14_BUILD)/spares_used.csv
	@cmp -s $< $@ || { cp $< $@; echo "release 1.4: $@ written"; }

# Merge the cells' layouts into the GDS, as for 1.2 and 1.3
$(R14_BUILD)/eco.gds: $(R14_BUILD)/eco.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(R14_BUILD)/eco.def -rd gds=$@ -rd lefs="$(KIT_LEFS)" \
	    -rd cells="$(KIT_GDS)" -rd map=$(LAYER_MAP) > $(R14_LOGS)/gds_eco.log 2>&1 \
	    || (tail -20 $(R14_LOGS)/gds_eco.log; rm -f $@; exit 1)
	@grep -h '^merge:' $(R14_LOGS)/gds_eco.log

# Draw the fill again on every layer, which leaves the layers above Metal3 and Activ as they were in 1.3
$(R14_BUILD)/filled.gds: $(R14_BUILD)/eco.gds release_1_2/metal_fill.py
	@echo "fill: $<"
	klayout -zz -r release_1_2/metal_fill.py -rd input=$< -rd output=$@ > $(R14_LOGS)/fill.log 2>&1 \
	    || (tail -20 $(R14_LOGS)/fill.log; rm -f $@; exit 1)
	@grep -h '^fill:' $(R14_LOGS)/fill.log

# Setup and hold of both modes at each corner, one corner a session, on 1.4 and on 1.3 with the same extraction
R14_CORNERS := slow fast
r14-timing: $(R14_REPORTS)/timing.rpt
	@cat $<

$(R14_REPORTS)/timing_1.3.stamp: release_1_4/eco_timing.tcl release_1_4/eco_settings.tcl $(MODE_SDCS) FORCE
	@mkdir -p $(R14_REPORTS) $(R14_LOGS)
	@sha256sum $(filter-out FORCE,$^) $(R14_START)/eco.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_REPORTS)/timing_1.3.txt: $(R14_REPORTS)/timing_1.3.stamp
	@for corner in $(R14_CORNERS); do \
	    echo "release 1.4: timing of the 1.3 layout at $$corner"; \
	    BUILD=$(R14_BUILD) ECO_CORNER=$$corner ECO_LAYOUT=$(R14_START)/eco.odb ECO_LABEL=1.3 \
	        $(call layout,release_1_4/eco_timing.tcl) > $(R14_LOGS)/timing_1.3_$$corner.log 2>&1 \
	        || { tail -5 $(R14_LOGS)/timing_1.3_$$corner.log; exit 1; }; \
	done
	@grep -h '^eco timing: 1.3 [fs]' $(R14_LOGS)/timing_1.3_*.log > $@

$(R14_REPORTS)/timing.rpt: $(R14_BUILD)/eco.odb $(R14_REPORTS)/timing_1.3.txt release_1_4/eco_timing.tcl
	@for corner in $(R14_CORNERS); do \
	    echo "release 1.4: timing at $$corner"; \
	    BUILD=$(R14_BUILD) ECO_CORNER=$$corner $(call layout,release_1_4/eco_timing.tcl) \
	        > $(R14_LOGS)/timing_1.4_$$corner.log 2>&1 || { tail -5 $(R14_LOGS)/timing_1.4_$$corner.log; exit 1; }; \
	done
	@{ echo "Worst slack of release 1.4 against 1.3, both extracted by the router's rules"; \
	    cat $(R14_REPORTS)/timing_1.3.txt; grep -h '^eco timing: \(1.4 [fs]\|worst\|hold miss \|FAIL\)' $(R14_LOGS)/timing_1.4_*.log; } > $@
	@if grep -q 'hold miss \|FAIL\| [1-9][0-9]* hold misses' $@; then cat $@; echo "release 1.4: FAIL, hold missed"; rm $@; exit 1; fi

# Each guard must stop the stage on a fault that it alone catches: a net over fanout 8 before routing, and after
# the splice a cell moved by 0.48 um, a filler added, a filler removed, a buffer resized, a Metal4 path shortened,
# a Metal2 path of a held net shortened, and a branch left to meet its wire off a node. The faults run on copies in
# a folder of their own.
R14_GUARD := $(R14_RUN)/guard_test
R14_GUARD_FAULTS := fanout:nets~over~a~fanout moved:cells~moved added:cells~added removed:cells~removed \
    resized:cells~resized metal4:wires~changed~on~Via3 held:held~wires~changed offnode:branches~off~a~node

r14-guard-test: $(R14_BUILD)/eco.odb
	@mkdir -p $(R14_GUARD)
	@for item in $(R14_GUARD_FAULTS); do \
	    fault=$${item%%:*}; guard=$$(echo $${item#*:} | tr '~' ' '); \
	    session=$$(test $$fault = fanout && echo connect || echo splice); \
	    log=$(R14_GUARD)/$$fault.log; \
	    run=$$(test $$fault = fanout && echo $(R14_GUARD) || echo $(R14_RUN)); \
	    if BUILD=$(R14_BUILD) ECO_START=$(R14_START) ECO_FAULT=$$fault ECO_RUN=$$run ECO_OUT=$(R14_GUARD) \
	        $(call layout,release_1_4/eco_$$session.tcl) > $$log 2>&1; then \
	        echo "r14-guard-test: FAIL, the $$session session finished with the $$fault fault"; exit 1; fi; \
	    grep -h '^eco fault:' $$log; \
	    failed=$$(grep -c '^eco guard: FAIL' $$log); \
	    if ! grep -q "^eco guard: FAIL $$guard" $$log || test $$failed != 1; then \
	        grep -h '^eco guard' $$log; echo "r14-guard-test: FAIL, the $$fault fault was not caught by its guard alone"; exit 1; fi; \
	    grep -h "^eco guard: FAIL $$guard" $$log | cut -c1-150; \
	done
	@echo "r14-guard-test: PASS, each of the 8 guards stopped the stage on its own fault"

endif
