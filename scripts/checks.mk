# Scan shift, four-state and loop timing checks

CHECK_DIR := $(BUILD)/checks
CHECK_STEP ?= placed
CHECK_NETLIST := $(CHECK_DIR)/$(CHECK_STEP).v
SCAN_CHAINS := $(BUILD)/scan_chains.tsv

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest checks checks-selftest

checks: scan-shift four-state
checks-selftest: scan-shift-selftest four-state-selftest

# Run one netlist simulation into its log: $(call check_run,NAME,FILE_LIST,TOP,NETLIST,PLUSARGS)
# The status goes through a file because the pipe into tee would hide it.
define check_run
	@$(if $(value simulate_netlist),true,echo "$(1): tools/tools.mk defines no simulate_netlist"; exit 1)
	@mkdir -p $(CHECK_DIR) $(LOGS)
	@echo "$(1): $(3) on $(4)"
	@{ $(call simulate_netlist,$(2),$(3),$(4),$(5)); echo $$? > $(CHECK_DIR)/$(1).status; } 2>&1 | tee $(LOGS)/$(1).log
endef

# Pass only on a zero exit and the bench's own PASS line: $(call check_pass,NAME,PREFIX)
define check_pass
	@test "$$(cat $(CHECK_DIR)/$(1).status)" = 0 && grep -q '^$(2): PASS' $(LOGS)/$(1).log \
	    || { echo "$(1): FAIL"; exit 1; }
endef

# Pass only when the bench failed on the fault: $(call check_refused,NAME,PREFIX,PATTERN)
define check_refused
	@if test "$$(cat $(CHECK_DIR)/$(1).status)" != 0 && grep -q '$(2): FAIL' $(LOGS)/$(1).log \
	    && grep -q '$(3)' $(LOGS)/$(1).log; then \
	    echo "$(1): PASS, the faulty netlist was refused"; \
	else \
	    echo "$(1): FAIL, the faulty netlist was not refused"; exit 1; \
	fi
endef

# Stitched lengths from the chain report, one plusarg a chain
chain_lengths = $$(awk -F'\t' 'NR > 1 {count[$$1]++} END {for (chain in count) printf "+chain_length_%s=%d ", chain, count[chain]}' $(SCAN_CHAINS))

# Netlist of a saved layout step, the legal placement unless CHECK_STEP names another
$(CHECK_NETLIST): $(BUILD)/$(CHECK_STEP).odb tests/scan/write_netlist.tcl
	@mkdir -p $(CHECK_DIR) $(LOGS)
	NETLIST_STEP=$(CHECK_STEP) NETLIST_FILE=$@ $(call layout,tests/scan/write_netlist.tcl) > $(LOGS)/netlist.log 2>&1 \
	    || (tail -20 $(LOGS)/netlist.log; exit 1)

# Shift through all 16 chains
scan-shift: $(CHECK_NETLIST)
	$(call check_run,scan-shift,tests/scan/scan_shift.f,scan_shift_tb,$(CHECK_NETLIST),$(chain_lengths))
	$(call check_pass,scan-shift,scan shift)

# Cut one chain in a copy, which must fail
SCAN_CUT_CHAIN := 7
SCAN_CUT_POSITION := 400

$(CHECK_DIR)/$(CHECK_STEP)_cut.v: $(CHECK_NETLIST) tests/cases/netlist_fault.py
	python3 tests/cases/netlist_fault.py $< $@ --cut-scan $(SCAN_CHAINS) $(SCAN_CUT_CHAIN) $(SCAN_CUT_POSITION)

scan-shift-selftest: $(CHECK_DIR)/$(CHECK_STEP)_cut.v
	$(call check_run,scan-shift-selftest,tests/scan/scan_shift.f,scan_shift_tb,$<,$(chain_lengths))
	$(call check_refused,scan-shift-selftest,scan shift,^scan shift: *$(SCAN_CUT_CHAIN) .*FAIL$$)

# Functional mode from X through the four resets
four-state: $(CHECK_NETLIST)
	$(call check_run,four-state,tests/four_state/four_state.f,four_state_tb,$(CHECK_NETLIST),)
	$(call check_pass,four-state,four state)

# Free the pcs_tx_ready flop from its reset in a copy, which must fail
$(CHECK_DIR)/$(CHECK_STEP)_free_reset.v: $(CHECK_NETLIST) tests/cases/netlist_fault.py
	python3 tests/cases/netlist_fault.py $< $@ --free-reset pcs_tx_ready

four-state-selftest: $(CHECK_DIR)/$(CHECK_STEP)_free_reset.v
	$(call check_run,four-state-selftest,tests/four_state/four_state.f,four_state_tb,$<,)
	$(call check_refused,four-state-selftest,four state,clocks stopped: pcs_tx_ready unknown)

# Loop paths of the skew schedule, one corner a session, with each loop group moved to either end of its tolerance
LOOP_STEP ?= eco
LOOP_CORNERS := slow fast

.PHONY: loop-paths loop-paths-test

loop-paths: $(BUILD)/$(LOOP_STEP).odb
	@mkdir -p $(LOGS)
	@status=0; for corner in $(LOOP_CORNERS); do \
	    LOOP_STEP=$(LOOP_STEP) LOOP_CORNER=$$corner $(call layout,scripts/loop_paths.tcl) \
	        > $(LOGS)/loop_paths_$$corner.log 2>&1 || status=1; \
	    grep '^loop paths' $(LOGS)/loop_paths_$$corner.log || status=1; \
	done; exit $$status

# A tolerance of 1 ns must leave too little hold at fast
loop-paths-test: $(BUILD)/$(LOOP_STEP).odb
	@mkdir -p $(LOGS)
	@echo "loop-paths-test: expecting failures with a tolerance of 1 ns"
	@if LOOP_STEP=$(LOOP_STEP) LOOP_CORNER=fast OFFSET_TOLERANCE=1.0 $(call layout,scripts/loop_paths.tcl) \
	    > $(LOGS)/loop_paths_test.log 2>&1; then \
	    echo "loop-paths-test: FAIL, the loops passed"; exit 1; \
	fi; grep -E '^loop paths: .*( end |FAIL)' $(LOGS)/loop_paths_test.log
	@grep -q '^loop paths: .* end .*FAIL$$' $(LOGS)/loop_paths_test.log || { echo "loop-paths-test: FAIL, no group was judged"; exit 1; }
	@echo "loop-paths-test: PASS, the out-of-reach tolerance was refused"

# Instances of the finished layout by the step that added them
INSTANCE_STEP ?= eco
.PHONY: instance-count instance-count-test

instance-count: $(BUILD)/$(INSTANCE_STEP).odb
	@mkdir -p $(LOGS)
	@python3 scripts/instance_count.py $(NETLIST) $(BUILD)/$(INSTANCE_STEP).def > $(LOGS)/instance_count.log; status=$$?; \
	    cat $(LOGS)/instance_count.log; exit $$status

# A layout with no instances must be refused
instance-count-test:
	@mkdir -p $(CHECK_DIR)
	@echo "instance-count-test: expecting a failure on a DEF without components"
	@printf 'VERSION 5.8 ;\nDESIGN galibier_wis ;\nEND DESIGN\n' > $(CHECK_DIR)/empty.def
	@if python3 scripts/instance_count.py $(NETLIST) $(CHECK_DIR)/empty.def; then \
	    echo "instance-count-test: FAIL, the empty layout was counted"; exit 1; \
	fi
	@echo "instance-count-test: PASS, the empty layout was refused"

# TX FIFO read latency, asserted in the RTL testbench runs that read the FIFO
LATENCY_DIR := $(BUILD)/latency
LATENCY_RUNS := workload transmit
.PHONY: tx-read-latency tx-read-latency-test

# Run one bench file list with the latency assertion bound in: $(call latency_run,NAME,FILE_LIST,TEST)
define latency_run
	@$(if $(value simulate_rtl),true,echo "$(1): tools/tools.mk defines no simulate_rtl"; exit 1)
	@mkdir -p $(LATENCY_DIR)
	@echo "$(1): test=$(3)"
	@{ $(call simulate_rtl,$(2),galibier_wis_tb,+test=$(3) +period_ns=7.233); echo $$? > $(LATENCY_DIR)/$(1)_$(3).status; } \
	    > $(LATENCY_DIR)/$(1)_$(3).log 2>&1
	@grep -E '^(TX FIFO read latency check|BENCH|ERROR)' $(LATENCY_DIR)/$(1)_$(3).log | head -5
endef

tx-read-latency:
	$(call latency_run,tx-read-latency,tb/bench.f,workload)
	$(call latency_run,tx-read-latency,tb/bench.f,transmit)
	@for test in $(LATENCY_RUNS); do \
	    log=$(LATENCY_DIR)/tx-read-latency_$$test.log; \
	    test "$$(cat $(LATENCY_DIR)/tx-read-latency_$$test.status)" = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' \
	        && grep -q '^TX FIFO read latency check: first word' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log \
	        || { echo "tx-read-latency: FAIL in test=$$test"; exit 1; }; \
	done
	@echo "tx-read-latency: PASS, every read within four tx_clk cycles in $(LATENCY_RUNS)"

# A copy of the RTL with one more stage in the TX FIFO read path must fail the assertion
tx-read-latency-test:
	@rm -rf $(LATENCY_DIR)/rtl_delay
	@mkdir -p $(LATENCY_DIR)/rtl_delay
	@cp rtl/*.sv $(LATENCY_DIR)/rtl_delay/
	@patch -s -d $(LATENCY_DIR)/rtl_delay -p1 < tests/cases/tx_read_delay.patch
	@sed 's|^rtl/|$(LATENCY_DIR)/rtl_delay/|' tb/bench.f > $(LATENCY_DIR)/bench_delay.f
	$(call latency_run,tx-read-latency-test,$(LATENCY_DIR)/bench_delay.f,workload)
	@if test "$$(cat $(LATENCY_DIR)/tx-read-latency-test_workload.status)" != 0 \
	    && grep -q '^ERROR: .*not in the gearbox within four tx_clk cycles' $(LATENCY_DIR)/tx-read-latency-test_workload.log; then \
	    echo "tx-read-latency-test: PASS, the slower read path was refused"; \
	else \
	    echo "tx-read-latency-test: FAIL, the slower read path was not refused"; exit 1; \
	fi
