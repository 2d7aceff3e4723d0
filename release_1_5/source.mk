# Release 1.5: the receiver defects and the held transmit configuration mended, on a new layout

R15_BUILD := build/galibier_wis_1_5
R15_SRC := $(R15_BUILD)/src
R15_DESIGN_JSON := release_1_5/design.json
R15_PATCHES := $(sort $(wildcard release_1_5/*.patch))
R15_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R15_DESIGN_JSON)"))["files"]))')

.PHONY: r15-source

# Copy of the 1.4 RTL and testbench with the 1.5 patches
r15-source: $(R15_SRC)/.patched

$(R15_BUILD)/source.stamp: $(TP_BASE_FILES) $(TP_PATCHES) $(R13_PATCHES) $(R14_PATCHES) $(R15_PATCHES) FORCE
	$(stamp)

$(R15_SRC)/.patched: $(R15_BUILD)/source.stamp
	@rm -rf $(R15_SRC)
	@mkdir -p $(R15_SRC)
	@cp -r rtl tb $(R15_SRC)/
	@for patch in $(TP_PATCHES) $(R13_PATCHES) $(R14_PATCHES) $(R15_PATCHES); do \
	    test -s $$patch || continue; \
	    echo "release 1.5: applying $$patch"; \
	    patch -s -d $(R15_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@
