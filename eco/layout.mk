# Line test pattern: unit synthesis and the layout ECO

TP_LOGS := $(TP_BUILD)/logs
TP_UNIT_DIR := $(TP_BUILD)/units
TP_UNITS := tx_pattern_generator:u_tx_pattern rx_pattern_checker:u_rx_pattern wis_pattern_regs:u_pattern_regs
TP_UNIT_MODULES := $(foreach unit,$(TP_UNITS),$(firstword $(subst :, ,$(unit))))
TP_UNIT_DATA := $(foreach module,$(TP_UNIT_MODULES),$(TP_UNIT_DIR)/$(module).tcl)
TP_CONNECTIONS := eco/connections.tsv
TP_ECO_SCRIPT := eco/test_pattern.tcl
TP_WHOLE := $(TP_BUILD)/synth/galibier_wis.v

# The signed-off 1.0 layout is read, never rebuilt, so it is hashed into the stamp rather than made a prerequisite
TP_START ?= build/galibier_wis
TP_START_FILES := $(TP_START)/eco.odb $(TP_START)/scan_chains.tsv

# Instance name and clock period of a unit, from the unit list, the connection table and the design's clocks
tp_instance = $(lastword $(subst :, ,$(filter $(1):%,$(TP_UNITS))))
tp_clock = $(shell awk -F'\t' '$$1 == "$(call tp_instance,$(1))" && $$3 == "clock" {print $$4}' $(TP_CONNECTIONS))
tp_period = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(TP_DESIGN_JSON)"))["clocks"] if c["port"] == "$(call tp_clock,$(1))"))')

.PHONY: test-pattern-units test-pattern-eco

# Every rule stands only in the make that reads the 1.0 layout, not in one whose build is the ECO's
ifneq ($(abspath $(BUILD)),$(abspath $(TP_BUILD)))

test-pattern-units: $(TP_UNIT_DATA)

# Keep each unit's stamp and netlist, which only pattern rules name
.SECONDARY: $(foreach module,$(TP_UNIT_MODULES),$(TP_UNIT_DIR)/$(module).stamp $(TP_UNIT_DIR)/$(module).v)

# The patched files come with the patched copy
$(TP_RTL_FILES): $(TP_SRC)/.patched ;

# Synthesis of each new unit on its own, with the settings of the whole synthesis
$(TP_UNIT_DIR)/%.stamp: $(TP_RTL_FILES) tools/synth_unit.tcl $(TP_CONNECTIONS) $(TP_DESIGN_JSON) FORCE
	$(stamp)

$(TP_UNIT_DIR)/%.v: $(TP_UNIT_DIR)/%.stamp
	@mkdir -p $(TP_UNIT_DIR) $(TP_LOGS)
	@echo "test pattern: synthesis of $* at $(call tp_period,$*) ns"
	@$(SYNTHESIS) tools/synth_unit.tcl $(TP_UNIT_DIR) $(call tp_period,$*) $* $(TP_RTL_FILES) \
	    > $(TP_LOGS)/synth_$*.log 2>&1 || (tail -20 $(TP_LOGS)/synth_$*.log; exit 1)
	@grep -h '^unit synthesis: $* has' $(TP_LOGS)/synth_$*.log

# The whole patched synthesis, made by its own stage, whose register names the units take
$(TP_WHOLE): $(TP_SRC)/.patched FORCE
	@$(TP_MAKE) synth

# Cells and ports of each unit as data for the ECO script
$(TP_UNIT_DIR)/%.tcl: $(TP_UNIT_DIR)/%.v $(TP_WHOLE) eco/unit_netlist.py
	@python3 eco/unit_netlist.py --instance $(call tp_instance,$*) --whole $(TP_WHOLE) $< $@

# The ECO stage
test-pattern-eco: $(TP_BUILD)/eco.gds $(TP_BUILD)/eco.def $(TP_BUILD)/eco.v $(TP_BUILD)/scan_chains.tsv

$(TP_BUILD)/eco.stamp: $(TP_UNIT_DATA) $(TP_CONNECTIONS) $(TP_ECO_SCRIPT) $(SETTINGS) $(MODE_SDCS) FORCE
	@mkdir -p $(dir $@) $(TP_LOGS)
	@sha256sum $(filter-out FORCE,$^) $(TP_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi

# Edit the layout
$(TP_BUILD)/eco.odb: $(TP_BUILD)/eco.stamp
	@echo "layout: test pattern ECO on $(TP_START)/eco.odb"
	@BUILD=$(TP_BUILD) PATTERN_START=$(TP_START)/eco.odb PATTERN_START_CHAINS=$(TP_START)/scan_chains.tsv \
	    PATTERN_CONNECTIONS=$(TP_CONNECTIONS) PATTERN_UNITS="$(TP_UNIT_DATA)" \
	    $(call layout,$(TP_ECO_SCRIPT)) > $(TP_LOGS)/eco.log 2>&1 || (tail -20 $(TP_LOGS)/eco.log; exit 1)
	@grep -h '^pattern eco:' $(TP_LOGS)/eco.log

$(TP_BUILD)/eco.def $(TP_BUILD)/eco.v $(TP_BUILD)/scan_chains.tsv: $(TP_BUILD)/eco.odb ;

# The guard against a moved 1.0 cell must stop the ECO stage on a start layout with one 1.0 register off the grid,
# which the stage's legalisation moves
.PHONY: test-pattern-guard-test
TP_GUARD := $(TP_BUILD)/guard_test
test-pattern-guard-test: $(TP_UNIT_DATA) $(TP_START_FILES)
	@rm -rf $(TP_GUARD) && mkdir -p $(TP_GUARD)/logs
	@BUILD=$(TP_GUARD) GUARD_START=$(TP_START)/eco.odb GUARD_OUT=$(TP_GUARD)/start.odb \
	    $(call layout,eco/guard_fault.tcl) > $(TP_GUARD)/logs/fault.log 2>&1 || (tail -20 $(TP_GUARD)/logs/fault.log; exit 1)
	@grep -h '^guard fault:' $(TP_GUARD)/logs/fault.log
	@if BUILD=$(TP_GUARD) PATTERN_START=$(TP_GUARD)/start.odb PATTERN_START_CHAINS=$(TP_START)/scan_chains.tsv \
	    PATTERN_CONNECTIONS=$(TP_CONNECTIONS) PATTERN_UNITS="$(TP_UNIT_DATA)" \
	    $(call layout,$(TP_ECO_SCRIPT)) > $(TP_GUARD)/logs/eco.log 2>&1; then \
	    echo "test-pattern-guard-test: FAIL, the ECO stage finished with a 1.0 cell off the grid"; exit 1; fi
	@grep -h '^pattern eco: 1.0 cell .* moved from' $(TP_GUARD)/logs/eco.log | head -n 3
	@grep -q 'pattern eco: [1-9][0-9]* 1.0 cells moved and' $(TP_GUARD)/logs/eco.log \
	    || { tail -5 $(TP_GUARD)/logs/eco.log; echo "test-pattern-guard-test: FAIL, the stage stopped for another reason"; exit 1; }
	@echo "test-pattern-guard-test: PASS, the stage refused the moved 1.0 cell"

# Merge the GDS with the 1.0 rule, in a make whose build is this one. The layout is given as old there,
# so that no 1.0 stage is considered for it.
$(TP_BUILD)/eco.gds: $(TP_BUILD)/eco.odb scripts/merge_gds.py
	@rm -f $@
	@$(TP_MAKE) $(TP_KEEP) $@

endif
