# Galibier-WIS hand-off views

VIEWS := $(BUILD)/views
VIEW_STEP ?= eco
VIEWS_WORK := $(BUILD)/views_work
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),constraints/galibier_wis.$(mode).sdc)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/galibier_wis_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS)/galibier_wis.gds $(VIEWS)/galibier_wis.v $(VIEWS)/galibier_wis.lef $(VIEWS)/pins.tcl $(VIEW_MODELS)
HANDOFF := views

export VIEW_STEP

# Threads of each view session
export VIEW_THREADS := 4

.PHONY: views views-commit

views: $(VIEW_FILES)

# The netlist is written with the database
$(BUILD)/$(VIEW_STEP).v: $(BUILD)/$(VIEW_STEP).odb ;

# Views of the finished layout, or of the ECO's with VIEW_STEP=eco
$(BUILD)/views.stamp: $(BUILD)/$(VIEW_STEP).odb $(BUILD)/$(VIEW_STEP).gds $(BUILD)/$(VIEW_STEP).v flow/views.tcl flow/views_timing.tcl \
    scripts/clock_report.tcl flow/pins.tcl $(VIEW_SDCS) $(SETTINGS) FORCE
	$(stamp)

# Layout, netlist and pin order
$(VIEWS)/galibier_wis.gds: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$(VIEW_STEP).gds $@

$(VIEWS)/galibier_wis.v: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$(VIEW_STEP).v $@

$(VIEWS)/pins.tcl: flow/pins.tcl
	@mkdir -p $(VIEWS)
	cp $< $@

# Clock report of the finished layout. A missed target still gives the whole table, so only a report
# without a verdict stops the views.
$(LOGS)/views_clock_report.log: $(BUILD)/views.stamp
	@echo "views: clock report of the finished layout"
	@CLOCK_STEP=$(VIEW_STEP) $(call layout,scripts/clock_report.tcl) > $@ 2>&1 \
	    || grep '^clock report: FAIL' $@ || (tail -20 $@; rm -f $@; exit 1)

# Abstract, pin table, parasitics, constraints and skew schedule
$(VIEWS)/galibier_wis.lef: $(BUILD)/views.stamp $(LOGS)/views_clock_report.log
	$(call run_layout,views)
	$(call stage_lines,views,views)

# Mode constraints without the port drivers, for the timing models
$(VIEWS_WORK)/galibier_wis.%.sdc: constraints/galibier_wis.%.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell /d' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; rm -f $@; exit 1; fi

# Timing models, one session for each mode and corner
$(VIEW_MODELS) &: $(VIEWS)/galibier_wis.lef $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/galibier_wis.$(mode).sdc)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    log=$(LOGS)/views_$${mode}_$$corner.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(call layout,flow/views_timing.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h '^views:' $$log; \
	done; done

# Copy the abstract, the timing models, the pin table and the skew schedule into the repository
views-commit: views
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/*.lef $(HANDOFF)/*.lib
	cp $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/pins.csv $(VIEWS)/skew_schedule.csv $(HANDOFF)/

# Timing models against the routed block
VIEW_CHECK := $(BUILD)/view_check
VIEW_CHECK_TEST := $(BUILD)/view_check_test
export VIEW_CHECK_THREADS := 3

# Time one mode and corner on both sides: $(call view_check_run,FOLDER,MODE,CORNER,MODEL)
view_check_run = python3 scripts/view_check.py wrapper $(4) $(1)/wrapper_$(2)_$(3).v || exit 1; \
    for side in block model; do \
        log=$(1)/$${side}_$(2)_$(3).log; \
        VIEW_CHECK_SIDE=$$side VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_CHECK_DIR=$(1) VIEW_CHECK_LIB=$(4) \
            VIEW_CHECK_WRAPPER=$(1)/wrapper_$(2)_$(3).v $(call layout,scripts/view_check.tcl) > $$log 2>&1 \
            || { tail -20 $$log; exit 1; }; \
        grep -h '^view check:' $$log; \
    done

.PHONY: view-check view-check-test

# Every mode at every corner, one session for each side
view-check: $(VIEW_MODELS) $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/galibier_wis.$(mode).sdc)
	@rm -rf $(VIEW_CHECK)
	@mkdir -p $(VIEW_CHECK) $(LOGS)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(call view_check_run,$(VIEW_CHECK),$${mode},$${corner},$(VIEWS)/galibier_wis_$${mode}_$${corner}.lib); \
	done; done
	@python3 scripts/view_check.py compare $(VIEW_CHECK) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    > $(LOGS)/view_check.log; status=$$?; cat $(LOGS)/view_check.log; exit $$status

# A copy of the fast functional model with the hold of line_rx_data[0] lowered by 20 ps must fail
view-check-test: $(VIEWS)/galibier_wis_func_fast.lib $(VIEWS_WORK)/galibier_wis.func.sdc
	@echo "view-check-test: expecting a failure on a model with an optimistic hold"
	@rm -rf $(VIEW_CHECK_TEST)
	@mkdir -p $(VIEW_CHECK_TEST)
	@python3 scripts/view_check.py lower-hold $< $(VIEW_CHECK_TEST)/galibier_wis_func_fast.lib 'line_rx_data[0]' 20
	@$(call view_check_run,$(VIEW_CHECK_TEST),func,fast,$(VIEW_CHECK_TEST)/galibier_wis_func_fast.lib)
	@if python3 scripts/view_check.py compare $(VIEW_CHECK_TEST) --modes func --corners fast \
	    > $(VIEW_CHECK_TEST)/compare.log; then \
	    cat $(VIEW_CHECK_TEST)/compare.log; echo "view-check-test: FAIL, the edited model passed"; exit 1; \
	fi
	@grep -E '^view check: (func fast: line_rx_data\[0\] |FAIL)' $(VIEW_CHECK_TEST)/compare.log
	@grep -q '^view check: func fast: line_rx_data\[0\] hold on rx_clk, .* optimistic$$' $(VIEW_CHECK_TEST)/compare.log \
	    || { echo "view-check-test: FAIL, the edited hold was not the fault found"; exit 1; }
	@echo "view-check-test: PASS, the optimistic hold was refused"
