# Release 1.5 tests

R15_TESTS := build/r15_tests
R15_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R15_DESIGN_JSON)"))["bench"]["files"]))')
R15_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R15_DESIGN_JSON)"))["bench"]["plusargs"]))')
R15_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(R15_DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# The held configuration check binds into the RTL's wis_cdc, so the sign-off bench leaves it out and these lists add it
R15_RTL_CHECKS := $(R15_SRC)/tb/config_hold_check.sv

# New runs of the 1.5 testbench that the 1.4 RTL must fail
R15_FAIL_ON_1_4 := receiver_defects

.PHONY: r15-bench r15-tests-on-1-4

# Print the first failure of each check in a log
first_failures = awk '/^BENCH FAIL: [0-9]+ / { check = $$0; sub(/^BENCH FAIL: [0-9]+ /, "", check); sub(/:.*/, "", check); if (!(check in seen)) { seen[check] = 1; print "    " $$0 } }' $(1)

# File lists: the kit's SRAM models, the cell models of tb/, the RTL of one release, the 1.5 testbench and its RTL check
$(R15_TESTS)/bench_1_5.f: $(R15_SRC)/.patched tb/bench.f $(R15_DESIGN_JSON)
	@mkdir -p $(@D)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@grep '^tb/models/' tb/bench.f | sed 's|^tb/|$(R15_SRC)/tb/|' >> $@
	@for file in $(R15_RTL_FILES) $(R15_BENCH_FILES) $(R15_RTL_CHECKS); do echo $$file >> $@; done

$(R15_TESTS)/bench_1_4.f: $(R14_SRC)/.patched $(R15_SRC)/.patched tb/bench.f $(R14_DESIGN_JSON) $(R15_DESIGN_JSON)
	@mkdir -p $(@D)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@grep '^tb/models/' tb/bench.f | sed 's|^tb/|$(R14_SRC)/tb/|' >> $@
	@for file in $(R14_RTL_FILES) $(R15_BENCH_FILES) $(R15_RTL_CHECKS); do echo $$file >> $@; done

# Every run of the bench section on the 1.5 RTL, one after the other
r15-bench: $(R15_TESTS)/bench_1_5.f
	@mkdir -p $(R15_TESTS)/bench_1_5
	@failed=""; total=0; \
	for plusargs in $(R15_BENCH_RUNS); do \
	    name=$${plusargs#+test=}; log=$(R15_TESTS)/bench_1_5/$$name.log; \
	    echo "r15-bench: $$plusargs on the 1.5 RTL"; \
	    start=$$(date +%s%N); \
	    $(call simulate_rtl,$<,galibier_wis_tb,$$plusargs +period_ns=$(R15_PERIOD)) > $$log 2>&1; status=$$?; \
	    seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); total=$$(( total + seconds )); \
	    if test $$status = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        printf 'r15-bench: %-16s PASS  %d.%02d s\n' $$name $$((seconds / 100)) $$((seconds % 100)); \
	    else \
	        printf 'r15-bench: %-16s FAIL  %d.%02d s\n' $$name $$((seconds / 100)) $$((seconds % 100)); \
	        grep -m 3 'BENCH FAIL' $$log; failed="$$failed $$name"; \
	    fi; \
	done; \
	printf 'r15-bench: %d.%02d s in all\n' $$((total / 100)) $$((total % 100)); \
	test -z "$$failed" || { echo "r15-bench: FAIL in$$failed"; exit 1; }
	@echo "r15-bench: PASS, every run of the 1.5 bench"

# The new runs on the 1.4 RTL with the 1.5 testbench, each of which must fail there
r15-tests-on-1-4: $(R15_TESTS)/bench_1_4.f
	@mkdir -p $(R15_TESTS)/bench_1_4
	@wrong=""; \
	for name in $(R15_FAIL_ON_1_4); do \
	    log=$(R15_TESTS)/bench_1_4/$$name.log; \
	    echo "r15-tests-on-1-4: +test=$$name on the 1.4 RTL"; \
	    start=$$(date +%s%N); \
	    $(call simulate_rtl,$<,galibier_wis_tb,+test=$$name +period_ns=$(R15_PERIOD)) > $$log 2>&1; status=$$?; \
	    seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	    if test $$status = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        outcome=pass; else outcome=fail; fi; \
	    printf 'r15-tests-on-1-4: %s: %s on 1.4, expected fail, %d.%02d s\n' $$name $$outcome $$((seconds / 100)) $$((seconds % 100)); \
	    $(call first_failures,$$log); \
	    test $$outcome = fail || wrong="$$wrong $$name"; \
	done; \
	test -z "$$wrong" || { echo "r15-tests-on-1-4: FAIL, passed on 1.4:$$wrong"; exit 1; }
	@echo "r15-tests-on-1-4: PASS, $(words $(R15_FAIL_ON_1_4)) new runs fail on 1.4"
