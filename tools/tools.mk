# Tool commands
#
# Synthesis is gatesyn, place and route is laypnr. Everything outside tools/ uses these variables.

SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
LAYOUT := laypnr -exit
LOG_CHECK := tools/check_log.sh

# Synthesize: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3)

# Run a layout script: $(call layout,SCRIPT)
layout = $(LAYOUT) $(1)

# Simulate a netlist from an unknown state: $(call simulate_netlist,FILE_LIST,TOP,NETLIST,PLUSARGS)
simulate_netlist = poppy sim -f $(1) $(3) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4 $(4)
