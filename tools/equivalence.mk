# Equivalence of a layout netlist with the RTL

EQUIVALENCE := tools/equivalence.sh
EQUIV_NETLIST := $(CHECK_NETLIST)
EQUIV_STAGES := $(BUILD)/synth/stages
EQUIV_DIR := $(BUILD)/equiv

# Register whose data gate the self-test swaps for its twin
EQUIV_FAULT_REGISTER := u_tx_frame_builder.u_scrambler.word_out[5]

.PHONY: equiv equiv-synth equiv-selftest

# Prove the placed netlist, scan flops and chains included, against the RTL
equiv: $(EQUIV_NETLIST) $(RTL_FILES)
	@mkdir -p $(LOGS) $(EQUIV_DIR)
	@{ $(EQUIVALENCE) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)/$(CHECK_STEP) $(RTL_FILES); \
	    echo $$? > $(EQUIV_DIR)/$(CHECK_STEP).status; } 2>&1 | tee $(LOGS)/equiv.log
	@test "$$(cat $(EQUIV_DIR)/$(CHECK_STEP).status)" = 0 || { echo "equiv: FAIL"; exit 1; }
	@echo "equiv: PASS"

# Prove the synthesized netlist, to tell a synthesis fault from a layout fault
equiv-synth: $(NETLIST) $(RTL_FILES)
	@mkdir -p $(LOGS) $(EQUIV_DIR)
	@{ $(EQUIVALENCE) $(NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)/synth $(RTL_FILES); \
	    echo $$? > $(EQUIV_DIR)/synth.status; } 2>&1 | tee $(LOGS)/equiv-synth.log
	@test "$$(cat $(EQUIV_DIR)/synth.status)" = 0 || { echo "equiv-synth: FAIL"; exit 1; }
	@echo "equiv-synth: PASS"

# Swap the gate before one output flop in a copy
$(BUILD)/checks/placed_swapped.v: $(EQUIV_NETLIST) tests/cases/netlist_fault.py
	python3 tests/cases/netlist_fault.py $< $@ --swap-gate '$(EQUIV_FAULT_REGISTER)'

# The proof must fail on the copy and name the register behind the swapped gate.
# Only exit 1, a difference found, passes. No answer (2) or a refused job fails the self-test.
equiv-selftest: $(BUILD)/checks/placed_swapped.v $(RTL_FILES)
	@mkdir -p $(LOGS) $(EQUIV_DIR)
	@{ $(EQUIVALENCE) $< $(EQUIV_STAGES) $(EQUIV_DIR)/swapped $(RTL_FILES); \
	    echo $$? > $(EQUIV_DIR)/swapped.status; } 2>&1 | tee $(LOGS)/equiv-selftest.log
	@if test "$$(cat $(EQUIV_DIR)/swapped.status)" = 1 && grep -q 'NOT-EQUIVALENT' $(LOGS)/equiv-selftest.log \
	    && grep -qF '$(EQUIV_FAULT_REGISTER)' $(LOGS)/equiv-selftest.log; then \
	    echo "equiv-selftest: PASS, the swapped gate was found"; \
	else \
	    echo "equiv-selftest: FAIL, the swapped gate was not found"; exit 1; \
	fi
