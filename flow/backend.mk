# Galibier-WIS back end

KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
PICTURE := runs/layout.png
REPORT_STEP ?= eco

.PHONY: cts route finish eco picture reports reports-test

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds
eco: $(BUILD)/eco.gds $(PICTURE)
picture: $(PICTURE)

# Print a stage's own lines from its log
stage_lines = @grep -h -E '^$(1):' $(LOGS)/$(2).log || true

# Clock trees and skew schedule
$(BUILD)/cts.stamp: $(BUILD)/placed.odb flow/cts.tcl $(SETTINGS) $(MODE_SDCS) FORCE
	$(stamp)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_layout,cts)
	$(call stage_lines,cts,cts)

# Global and detailed routing
$(BUILD)/route.stamp: $(BUILD)/cts.odb flow/route.tcl $(SETTINGS) $(MODE_SDCS) FORCE
	$(stamp)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run_layout,route)
	$(call stage_lines,route,route)

# Fill and final views
$(BUILD)/final.stamp: $(BUILD)/route.odb flow/finish.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call run_layout,finish)

# Timing ECO on the finished layout
$(BUILD)/eco.stamp: $(BUILD)/final.odb flow/eco.tcl $(SETTINGS) $(MODE_SDCS) FORCE
	$(stamp)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call run_layout,eco)
	$(call stage_lines,eco,eco)

# Merge the cells' layouts into the GDS
$(BUILD)/%.gds: $(BUILD)/%.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(BUILD)/$*.def -rd gds=$@ -rd lefs="$(KIT_LEFS)" \
	    -rd cells="$(KIT_GDS)" -rd map=$(LAYER_MAP) > $(LOGS)/gds_$*.log 2>&1 \
	    || (tail -20 $(LOGS)/gds_$*.log; rm -f $@; exit 1)
	@grep -h '^merge:' $(LOGS)/gds_$*.log

# Draw the signed-off layout for the README, with units, macros and ports in colours of their own
$(PICTURE): $(BUILD)/eco.odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/eco.def -rd lefs="$(KIT_LEFS)" -rd picture=$@ \
	    > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)
	@grep -h '^picture:' $(LOGS)/picture.log

# Clock and hold-area targets on a saved step (REPORT_STEP=eco for the ECO's)
reports: $(BUILD)/$(REPORT_STEP).odb
	@echo "reports: clock trees and skew schedule of $(REPORT_STEP)"
	@CLOCK_STEP=$(REPORT_STEP) $(call layout,scripts/clock_report.tcl) > $(LOGS)/clock_report.log 2>&1; status=$$?; \
	    grep -v -E '^\[|^wrote|generated-by|^$$' $(LOGS)/clock_report.log; exit $$status
	@echo "reports: hold cells of $(REPORT_STEP)"
	@HOLD_STEP=$(REPORT_STEP) $(call layout,scripts/hold_area.tcl) > $(LOGS)/hold_area.log 2>&1; status=$$?; \
	    grep '^hold area' $(LOGS)/hold_area.log; exit $$status

# Both reports must fail when their limits are set out of reach
reports-test: $(BUILD)/$(REPORT_STEP).odb
	@echo "reports-test: expecting the clock report to fail with an insertion limit of 1.0 ns"
	@if CLOCK_STEP=$(REPORT_STEP) INSERTION_LIMIT=1.0 $(call layout,scripts/clock_report.tcl) > $(LOGS)/clock_report_test.log 2>&1; then \
	    echo "reports-test: FAIL, the clock report passed"; exit 1; \
	fi; grep 'clock report: FAIL' $(LOGS)/clock_report_test.log | head -3
	@echo "reports-test: expecting the hold-area report to fail with a limit of 0.1%"
	@if HOLD_STEP=$(REPORT_STEP) HOLD_AREA_LIMIT=0.1 $(call layout,scripts/hold_area.tcl) > $(LOGS)/hold_area_test.log 2>&1; then \
	    echo "reports-test: FAIL, the hold-area report passed"; exit 1; \
	fi; grep 'hold area: FAIL' $(LOGS)/hold_area_test.log
	@echo "reports-test: PASS, both reports refused the limits out of reach"
