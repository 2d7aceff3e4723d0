# Release 1.3: B1 error insertion and the equipped label, a metal-only ECO on the 1.2 layout

R13_BUILD := build/galibier_wis_1_3
R13_SRC := $(R13_BUILD)/src
R13_DESIGN_JSON := release_1_3/design.json
R13_PATCHES := $(sort $(wildcard release_1_3/*.patch))
R13_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R13_DESIGN_JSON)"))["files"]))')
R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_BUILD) DESIGN_JSON=$(R13_DESIGN_JSON) RTL_FILES="$(R13_RTL_FILES)"

.PHONY: r13-source

# Copy of the 1.2 RTL and testbench with the 1.3 patches
r13-source: $(R13_SRC)/.patched

$(R13_BUILD)/source.stamp: $(TP_BASE_FILES) $(TP_PATCHES) $(R13_PATCHES) FORCE
	$(stamp)

$(R13_SRC)/.patched: $(R13_BUILD)/source.stamp
	@rm -rf $(R13_SRC)
	@mkdir -p $(R13_SRC)
	@cp -r rtl tb $(R13_SRC)/
	@for patch in $(TP_PATCHES) $(R13_PATCHES); do \
	    test -s $$patch || continue; \
	    echo "release 1.3: applying $$patch"; \
	    patch -s -d $(R13_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@
