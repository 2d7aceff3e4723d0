# Release 1.4 tests

R14_TESTS := build/r14_tests
R14_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R14_DESIGN_JSON)"))["bench"]["files"]))')
R14_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R14_DESIGN_JSON)"))["bench"]["plusargs"]))')
R14_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(R14_DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# New runs of the 1.4 testbench that the 1.3 RTL must fail, and the one it must pass because the transmitter is
# unchanged
R14_FAIL_ON_1_3 := reset_in_flight reset_bounds dead_line report_gap rephase trace_gap
R14_PASS_ON_1_3 := transmit_reset

.PHONY: r14-bench r14-tests-on-1-3

# File lists: the kit's SRAM models, the cell models of tb/, the RTL of one release and the 1.4 testbench
$(R14_TESTS)/bench_1_4.f: $(R14_SRC)/.patched tb/bench.f $(R14_DESIGN_JSON)
	@mkdir -p $(@D)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@grep '^tb/models/' tb/bench.f | sed 's|^tb/|$(R14_SRC)/tb/|' >> $@
	@for file in $(R14_RTL_FILES) $(R14_BENCH_FILES); do echo $$file >> $@; done

$(R14_TESTS)/bench_1_3.f: $(R13_SRC)/.patched $(R14_SRC)/.patched tb/bench.f $(R13_DESIGN_JSON) $(R14_DESIGN_JSON)
	@mkdir -p $(@D)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@grep '^tb/models/' tb/bench.f | sed 's|^tb/|$(R13_SRC)/tb/|' >> $@
	@for file in $(R13_RTL_FILES) $(R14_BENCH_FILES); do echo $$file >> $@; done

# Every run of the bench section on the 1.4 RTL, one after the other
r14-bench: $(R14_TESTS)/bench_1_4.f
	@mkdir -p $(R14_TESTS)/bench_1_4
	@failed=""; total=0; \
	for plusargs in $(R14_BENCH_RUNS); do \
	    name=$${plusargs#+test=}; log=$(R14_TESTS)/bench_1_4/$$name.log; \
	    echo "r14-bench: $$plusargs on the 1.4 RTL"; \
	    start=$$(date +%s%N); \
	    $(call simulate_rtl,$<,galibier_wis_tb,$$plusargs +period_ns=$(R14_PERIOD)) > $$log 2>&1; status=$$?; \
	    seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); total=$$(( total + seconds )); \
	    if test $$status = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        printf 'r14-bench: %-16s PASS  %d.%02d s\n' $$name $$((seconds / 100)) $$((seconds % 100)); \
	    else \
	        printf 'r14-bench: %-16s FAIL  %d.%02d s\n' $$name $$((seconds / 100)) $$((seconds % 100)); \
	        grep -m 3 'BENCH FAIL' $$log; failed="$$failed $$name"; \
	    fi; \
	done; \
	printf 'r14-bench: %d.%02d s in all\n' $$((total / 100)) $$((total % 100)); \
	test -z "$$failed" || { echo "r14-bench: FAIL in$$failed"; exit 1; }
	@echo "r14-bench: PASS, every run of the 1.4 bench"

# The new runs on the 1.3 RTL with the 1.4 testbench
r14-tests-on-1-3: $(R14_TESTS)/bench_1_3.f
	@mkdir -p $(R14_TESTS)/bench_1_3
	@wrong=""; \
	for name in $(R14_FAIL_ON_1_3) $(R14_PASS_ON_1_3); do \
	    log=$(R14_TESTS)/bench_1_3/$$name.log; \
	    echo "r14-tests-on-1-3: +test=$$name on the 1.3 RTL"; \
	    $(call simulate_rtl,$<,galibier_wis_tb,+test=$$name +period_ns=$(R14_PERIOD)) > $$log 2>&1; status=$$?; \
	    if test $$status = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        outcome=pass; else outcome=fail; fi; \
	    case " $(R14_PASS_ON_1_3) " in *" $$name "*) expected=pass;; *) expected=fail;; esac; \
	    echo "r14-tests-on-1-3: $$name: $$outcome on 1.3, expected $$expected"; \
	    grep -m 1 'BENCH FAIL' $$log | sed 's/^/    /'; \
	    test $$outcome = $$expected || wrong="$$wrong $$name"; \
	done; \
	test -z "$$wrong" || { echo "r14-tests-on-1-3: FAIL, unexpected outcome in$$wrong"; exit 1; }
	@echo "r14-tests-on-1-3: PASS, $(words $(R14_FAIL_ON_1_3)) new runs fail on 1.3 and $(R14_PASS_ON_1_3) passes"
