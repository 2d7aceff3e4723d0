# Release 1.4: the receiver's transfers from a free-running launch count, a second metal-only ECO on the 1.3 layout

R14_BUILD := build/galibier_wis_1_4
R14_SRC := $(R14_BUILD)/src
R14_DESIGN_JSON := release_1_4/design.json
R14_PATCHES := $(sort $(wildcard release_1_4/*.patch))
R14_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R14_DESIGN_JSON)"))["files"]))')
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) DESIGN_JSON=$(R14_DESIGN_JSON) RTL_FILES="$(R14_RTL_FILES)"

.PHONY: r14-source r13-tests-source

# Copy of the 1.3 RTL and testbench with the 1.4 patches
r14-source: $(R14_SRC)/.patched

$(R14_BUILD)/source.stamp: $(TP_BASE_FILES) $(TP_PATCHES) $(R13_PATCHES) $(R14_PATCHES) FORCE
	$(stamp)

$(R14_SRC)/.patched: $(R14_BUILD)/source.stamp
	@rm -rf $(R14_SRC)
	@mkdir -p $(R14_SRC)
	@cp -r rtl tb $(R14_SRC)/
	@for patch in $(TP_PATCHES) $(R13_PATCHES) $(R14_PATCHES); do \
	    test -s $$patch || continue; \
	    echo "release 1.4: applying $$patch"; \
	    patch -s -d $(R14_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the whole 1.4 RTL
.PHONY: r14-synth
r14-synth: $(R14_SRC)/.patched
	$(R14_MAKE) synth
