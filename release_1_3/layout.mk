# Release 1.3 layout: the metal-only ECO on the routed 1.2 database

R13_LOGS := $(R13_BUILD)/logs
R13_RUN := $(R13_BUILD)/run
R13_REPORTS := $(R13_BUILD)/reports
R13_SCRIPTS := release_1_3/eco_settings.tcl release_1_3/eco_wires.tcl release_1_3/eco_guards.tcl \
    release_1_3/eco_connect.tcl release_1_3/eco_route.tcl release_1_3/eco_splice.tcl release_1_2/settings.tcl
R13_SPARES := release_1_3/spares_used.csv

# The routed 1.2 layout is read, never rebuilt here, so it is hashed into the stamp rather than made a prerequisite
R13_START := build/galibier_wis_1_2
R13_START_FILES := $(R13_START)/eco.odb $(R13_START)/scan_chains.tsv

# Run one session of the stage with its log and its own lines
define r13_session
	@echo "release 1.3: $(1)"
	@BUILD=$(R13_BUILD) ECO_START=$(R13_START) $(call layout,release_1_3/eco_$(1).tcl) > $(R13_LOGS)/eco_$(1).log 2>&1 \
	    || { grep -h -E '^eco' $(R13_LOGS)/eco_$(1).log; tail -3 $(R13_LOGS)/eco_$(1).log; exit 1; }
	@grep -h -E '^eco (guard|route|splice):|spare cells used' $(R13_LOGS)/eco_$(1).log || true
endef

.PHONY: r13-eco r13-timing r13-guard-test

# The rules stand only in a make whose build is not the 1.3 folder, so that a make for the 1.3 RTL does not meet
# the 1.0 stages' rules for the same files
ifneq ($(abspath $(BUILD)),$(abspath $(R13_BUILD)))

r13-eco: $(R13_BUILD)/eco.gds $(R13_BUILD)/filled.gds $(R13_SPARES) $(R13_REPORTS)/timing.rpt
	@cat $(R13_REPORTS)/timing.rpt

$(R13_BUILD)/eco.stamp: $(R13_SCRIPTS) FORCE
	@mkdir -p $(R13_LOGS)
	@sha256sum $(filter-out FORCE,$^) $(R13_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco changed"; fi

# Connect the spares, route the branches in a scratch session, and splice them into the 1.2 database
$(R13_BUILD)/eco.odb: $(R13_BUILD)/eco.stamp
	$(call r13_session,connect)
	$(call r13_session,route)
	$(call r13_session,splice)

$(R13_BUILD)/eco.def $(R13_BUILD)/eco.v $(R13_BUILD)/spares_used.csv $(R13_BUILD)/scan_chains.tsv: $(R13_BUILD)/eco.odb ;

# The table of the spares used is kept in the repository, and written only when it changes
$(R13_SPARES): $(R13_BUILD)/spares_used.csv
	@cmp -s $< $@ || { cp $< $@; echo "release 1.3: $@ written"; }

# Merge the cells' layouts into the GDS, as for 1.2
$(R13_BUILD)/eco.gds: $(R13_BUILD)/eco.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(R13_BUILD)/eco.def -rd gds=$@ -rd lefs="$(KIT_LEFS)" \
	    -rd cells="$(KIT_GDS)" -rd map=$(LAYER_MAP) > $(R13_LOGS)/gds_eco.log 2>&1 \
	    || (tail -20 $(R13_LOGS)/gds_eco.log; rm -f $@; exit 1)
	@grep -h '^merge:' $(R13_LOGS)/gds_eco.log

# Draw the fill again on every layer, which leaves the layers above Metal3 and Activ as they were in 1.2
$(R13_BUILD)/filled.gds: $(R13_BUILD)/eco.gds release_1_2/metal_fill.py
	@echo "fill: $<"
	klayout -zz -r release_1_2/metal_fill.py -rd input=$< -rd output=$@ > $(R13_LOGS)/fill.log 2>&1 \
	    || (tail -20 $(R13_LOGS)/fill.log; rm -f $@; exit 1)
	@grep -h '^fill:' $(R13_LOGS)/fill.log

# Setup and hold of both modes at each corner, one corner a session, on 1.3 and on 1.2 with the same extraction
R13_CORNERS := slow fast
r13-timing: $(R13_REPORTS)/timing.rpt
	@cat $<

$(R13_REPORTS)/timing_1.2.stamp: release_1_3/eco_timing.tcl release_1_3/eco_settings.tcl $(MODE_SDCS) FORCE
	@mkdir -p $(R13_REPORTS) $(R13_LOGS)
	@sha256sum $(filter-out FORCE,$^) $(R13_START)/eco.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_REPORTS)/timing_1.2.txt: $(R13_REPORTS)/timing_1.2.stamp
	@for corner in $(R13_CORNERS); do \
	    echo "release 1.3: timing of the 1.2 layout at $$corner"; \
	    BUILD=$(R13_BUILD) ECO_CORNER=$$corner ECO_LAYOUT=$(R13_START)/eco.odb ECO_LABEL=1.2 \
	        $(call layout,release_1_3/eco_timing.tcl) > $(R13_LOGS)/timing_1.2_$$corner.log 2>&1 \
	        || { tail -5 $(R13_LOGS)/timing_1.2_$$corner.log; exit 1; }; \
	done
	@grep -h '^eco timing: 1.2 [fs]' $(R13_LOGS)/timing_1.2_*.log > $@

$(R13_REPORTS)/timing.rpt: $(R13_BUILD)/eco.odb $(R13_REPORTS)/timing_1.2.txt release_1_3/eco_timing.tcl
	@for corner in $(R13_CORNERS); do \
	    echo "release 1.3: timing at $$corner"; \
	    BUILD=$(R13_BUILD) ECO_CORNER=$$corner $(call layout,release_1_3/eco_timing.tcl) \
	        > $(R13_LOGS)/timing_1.3_$$corner.log 2>&1 || { tail -5 $(R13_LOGS)/timing_1.3_$$corner.log; exit 1; }; \
	done
	@{ echo "Worst slack of release 1.3 against 1.2, both extracted by the router's rules"; \
	    cat $(R13_REPORTS)/timing_1.2.txt; grep -h '^eco timing: \(1.3 [fs]\|worst\|hold miss \|FAIL\)' $(R13_LOGS)/timing_1.3_*.log; } > $@
	@if grep -q 'hold miss \|FAIL\| [1-9][0-9]* hold misses' $@; then cat $@; echo "release 1.3: FAIL, hold missed"; rm $@; exit 1; fi

# Each guard must stop the stage on a fault that it alone catches: a net over fanout 8 before routing, and after
# the splice a cell moved by 0.48 um, a filler added, a filler removed, a buffer resized, a Metal4 path shortened,
# a Metal2 path of a held net shortened, and a branch left to meet its wire off a node. The faults run on copies in
# a folder of their own.
R13_GUARD := $(R13_RUN)/guard_test
R13_GUARD_FAULTS := fanout:nets~over~a~fanout moved:cells~moved added:cells~added removed:cells~removed \
    resized:cells~resized metal4:wires~changed~on~Via3 held:held~wires~changed offnode:branches~off~a~node

r13-guard-test: $(R13_BUILD)/eco.odb
	@mkdir -p $(R13_GUARD)
	@for item in $(R13_GUARD_FAULTS); do \
	    fault=$${item%%:*}; guard=$$(echo $${item#*:} | tr '~' ' '); \
	    session=$$(test $$fault = fanout && echo connect || echo splice); \
	    log=$(R13_GUARD)/$$fault.log; \
	    run=$$(test $$fault = fanout && echo $(R13_GUARD) || echo $(R13_RUN)); \
	    if BUILD=$(R13_BUILD) ECO_START=$(R13_START) ECO_FAULT=$$fault ECO_RUN=$$run ECO_OUT=$(R13_GUARD) \
	        $(call layout,release_1_3/eco_$$session.tcl) > $$log 2>&1; then \
	        echo "r13-guard-test: FAIL, the $$session session finished with the $$fault fault"; exit 1; fi; \
	    grep -h '^eco fault:' $$log; \
	    failed=$$(grep -c '^eco guard: FAIL' $$log); \
	    if ! grep -q "^eco guard: FAIL $$guard" $$log || test $$failed != 1; then \
	        grep -h '^eco guard' $$log; echo "r13-guard-test: FAIL, the $$fault fault was not caught by its guard alone"; exit 1; fi; \
	    grep -h "^eco guard: FAIL $$guard" $$log | cut -c1-150; \
	done
	@echo "r13-guard-test: PASS, each of the 8 guards stopped the stage on its own fault"

endif
