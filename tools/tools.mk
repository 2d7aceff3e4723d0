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
