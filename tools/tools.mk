# Tool commands
#
# Synthesis is gatesyn, place and route is laypnr. Everything outside tools/ uses these variables.

SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
LAYOUT := laypnr -exit
LOG_CHECK := tools/check_log.sh

# Synthesize: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3)

# Run a layout script: $(call layout,SCRIPT), from LAYOUT_DIR where a build sets one
layout = $(if $(LAYOUT_DIR),env -C $(LAYOUT_DIR) )$(LAYOUT) $(1)

# Simulate a netlist from an unknown state: $(call simulate_netlist,FILE_LIST,TOP,NETLIST,PLUSARGS)
simulate_netlist = poppy sim -f $(1) $(3) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4 $(4)

# Simulate the RTL testbench: $(call simulate_rtl,FILE_LIST,TOP,PLUSARGS)
simulate_rtl = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4 $(3)

# Cells, registers and area by unit, from a synthesis that keeps every module.
# Save and restore the default goal, because this include comes before the Makefile's own targets.
UNIT_SIZES_SCRIPT := tools/unit_sizes.tcl
tools_default_goal := $(.DEFAULT_GOAL)

.PHONY: unit-sizes
unit-sizes: $(NETLIST) $(UNIT_SIZES_SCRIPT)
	@mkdir -p $(BUILD)/unit_sizes $(LOGS)
	@echo "unit sizes: $(words $(RTL_FILES)) files with every module kept"
	$(SYNTHESIS) $(UNIT_SIZES_SCRIPT) $(BUILD)/unit_sizes $(FUNC_SDC) $(NETLIST) $(RTL_FILES) \
	    > $(LOGS)/unit_sizes.log 2>&1 || (tail -20 $(LOGS)/unit_sizes.log; exit 1)
	@cat $(BUILD)/unit_sizes/unit_sizes.rst

.DEFAULT_GOAL := $(tools_default_goal)
