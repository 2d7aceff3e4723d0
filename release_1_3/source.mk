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

# Synthesis of the whole 1.3 RTL
.PHONY: r13-synth
r13-synth: $(R13_SRC)/.patched
	$(R13_MAKE) synth

# Equivalence of the 1.3 RTL with the routed 1.2 netlist. Both copies take the PLM-P term back to the 1.2 rule,
# because the proof finds no trace to an accepted label within its budget (acceptance takes five receiver frames of
# 17,280 cycles each), so a copy with the term ends with no answer. The copy bit_8_held loads 0 into bit 8 of TX_C2
# and must be proved equal. The copy bit_8_free keeps the write of bit 8 and must be refused, which shows that the
# proof sees the new logic.
R13_COPIES := $(R13_BUILD)/copies
R13_EQUIV := $(R13_BUILD)/equiv
R13_BASE_NETLIST := $(R12_BUILD)/checks/eco.v
R13_BASE_STAGES := $(R12_BUILD)/synth/stages
R13_HOLD_BIT_8 := s/b1_insert <= write_data\[8\];/b1_insert <= 1'b0;/
R13_LABEL_1_2 := s/ & (c2_accepted != EQUIPPED_NON_SPECIFIC)//

.PHONY: r13-copies r13-equiv

# Copy the patched RTL twice and edit the copies, failing when an edit finds no line to change
r13-copies: $(R13_SRC)/.patched
	@rm -rf $(R13_COPIES)
	@for copy in bit_8_held bit_8_free; do \
	    mkdir -p $(R13_COPIES)/$$copy && cp -r $(R13_SRC)/rtl $(R13_COPIES)/$$copy/; \
	    grep -q '& (c2_accepted != EQUIPPED_NON_SPECIFIC)' $(R13_COPIES)/$$copy/rtl/wis_regs.sv \
	        || { echo "r13-copies: FAIL, no PLM-P term to take back"; exit 1; }; \
	    sed -i "$(R13_LABEL_1_2)" $(R13_COPIES)/$$copy/rtl/wis_regs.sv; \
	done
	@grep -q 'b1_insert <= write_data\[8\];' $(R13_COPIES)/bit_8_held/rtl/wis_regs.sv \
	    || { echo "r13-copies: FAIL, no write of bit 8 to hold"; exit 1; }
	@sed -i "$(R13_HOLD_BIT_8)" $(R13_COPIES)/bit_8_held/rtl/wis_regs.sv
	@echo "r13-copies: PLM-P term of 1.2 in both copies, bit 8 held at 0 in bit_8_held"

# Prove one copy against the routed 1.2 netlist: $(call r13_prove,COPY)
define r13_prove
	@echo "r13-equiv: $(1) against $(R13_BASE_NETLIST)"
	@{ $(EQUIVALENCE) $(R13_BASE_NETLIST) $(R13_BASE_STAGES) $(R13_EQUIV)/$(1) \
	    $(patsubst $(R13_SRC)/%,$(R13_COPIES)/$(1)/%,$(R13_RTL_FILES)); echo $$? > $(R13_EQUIV)/$(1).status; } \
	    2>&1 | tee $(R13_EQUIV)/$(1).log
endef

# Only exit 1, a difference found, passes the refusal. No answer (2) fails it.
r13-equiv: r13-copies
	@test -s $(R13_BASE_NETLIST) && test -d $(R13_BASE_STAGES) \
	    || { echo "r13-equiv: FAIL, the routed 1.2 netlist or its synthesis stages are missing"; exit 1; }
	@mkdir -p $(R13_EQUIV)
	$(call r13_prove,bit_8_held)
	@test "$$(cat $(R13_EQUIV)/bit_8_held.status)" = 0 \
	    || { echo "r13-equiv: FAIL, the 1.3 RTL with bit 8 held at 0 differs from the 1.2 netlist"; exit 1; }
	$(call r13_prove,bit_8_free)
	@if test "$$(cat $(R13_EQUIV)/bit_8_free.status)" = 1; then \
	    echo "r13-equiv: PASS, equal to 1.2 with bit 8 held at 0, and refused with bit 8 free"; \
	else \
	    echo "r13-equiv: FAIL, the copy with bit 8 free was not refused"; exit 1; \
	fi
