# Release 1.1: line test pattern, a functional ECO on the 1.0 layout

TP_BUILD ?= build/galibier_wis_test_pattern
TP_SRC := $(TP_BUILD)/src
TP_DESIGN_JSON := eco/design.json
TP_PATCHES := $(sort $(wildcard eco/*.patch))
TP_BASE_FILES := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*.f) $(wildcard tb/models/*.v))
TP_RTL_FILES := $(patsubst build/galibier_wis_test_pattern/%,$(TP_BUILD)/%,\
    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TP_DESIGN_JSON)"))["files"]))'))
TP_MAKE = $(MAKE) --no-print-directory BUILD=$(TP_BUILD) DESIGN_JSON=$(TP_DESIGN_JSON) RTL_FILES="$(TP_RTL_FILES)"

# The ECO's layout is made by its own stage, never by the 1.0 rules
TP_KEEP = -o $(TP_BUILD)/eco.odb

.PHONY: test-pattern-source test-pattern-synth

# Patched copy of the RTL and testbench
test-pattern-source: $(TP_SRC)/.patched

$(TP_BUILD)/source.stamp: $(TP_BASE_FILES) $(TP_PATCHES) FORCE
	$(stamp)

$(TP_SRC)/.patched: $(TP_BUILD)/source.stamp
	@rm -rf $(TP_SRC)
	@mkdir -p $(TP_SRC)
	@cp -r rtl tb $(TP_SRC)/
	@for patch in $(TP_PATCHES); do \
	    test -s $$patch || continue; \
	    echo "test pattern: applying $$patch"; \
	    patch -s -d $(TP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the whole patched RTL, the reference of both equivalence steps
test-pattern-synth: $(TP_SRC)/.patched
	$(TP_MAKE) synth

# Project checks on the ECO layout, as on 1.0. The instance count sorts cells by the names that the 1.0 steps give,
# so the ECO stage's own report of added cells stands in for it.
.PHONY: test-pattern-checks test-pattern-views test-pattern-views-commit test-pattern-latency test-pattern-signoff ci-test-pattern

# Draw the new cells over the 1.0 layout
TP_PICTURE := runs/layout_test_pattern.png

$(TP_PICTURE): $(TP_BUILD)/eco.def build/galibier_wis/eco.def eco/pattern_picture.py
	klayout -zz -r eco/pattern_picture.py -rd start=build/galibier_wis/eco.def -rd def=$(TP_BUILD)/eco.def \
	    -rd lefs="$(KIT_LEFS)" -rd picture=$@ > $(TP_BUILD)/logs/picture.log 2>&1 || (tail -20 $(TP_BUILD)/logs/picture.log; exit 1)
	@grep -h '^picture:' $(TP_BUILD)/logs/picture.log

test-pattern-views: test-pattern-eco $(TP_PICTURE)
	$(TP_MAKE) $(TP_KEEP) views

# Copy the ECO's abstract, timing models, pin table and skew schedule into the repository, beside those of 1.0
test-pattern-views-commit: test-pattern-views
	@mkdir -p views/test_pattern
	rm -f views/test_pattern/*.lef views/test_pattern/*.lib
	cp $(TP_BUILD)/views/*.lef $(TP_BUILD)/views/*.lib $(TP_BUILD)/views/pins.csv $(TP_BUILD)/views/skew_schedule.csv views/test_pattern/

test-pattern-checks: test-pattern-views
	$(TP_MAKE) $(TP_KEEP) reports capture-timing schedule-margin loop-paths view-check
	$(TP_MAKE) $(TP_KEEP) scan-shift four-state equiv CHECK_STEP=eco
	$(TP_MAKE) test-pattern-latency

# The ECO's abstract against that of 1.0, obstructions and pins. It fails while the ECO's wires run where 1.0 left
# room for the chip.
.PHONY: test-pattern-abstract test-pattern-abstract-test
test-pattern-abstract: test-pattern-views
	@python3 eco/abstract_check.py $(TP_BUILD)/views/galibier_wis.lef views/galibier_wis.lef

# The check must pass on the 1.0 abstract itself and fail on a copy with one more obstruction
test-pattern-abstract-test:
	@mkdir -p $(TP_BUILD)/checks
	@python3 eco/abstract_check.py views/galibier_wis.lef views/galibier_wis.lef > $(TP_BUILD)/checks/abstract_same.log \
	    || { cat $(TP_BUILD)/checks/abstract_same.log; echo "test-pattern-abstract-test: FAIL, 1.0 differs from itself"; exit 1; }
	@sed '0,/^    LAYER Metal3 ;/s//    LAYER Metal3 ;\n     RECT  10 105 30 105.2 ;/' views/galibier_wis.lef > $(TP_BUILD)/checks/abstract_bad.lef
	@if python3 eco/abstract_check.py $(TP_BUILD)/checks/abstract_bad.lef views/galibier_wis.lef > $(TP_BUILD)/checks/abstract_bad.log; then \
	    echo "test-pattern-abstract-test: FAIL, the added obstruction passed"; exit 1; fi
	@grep 'Metal3 .*added' $(TP_BUILD)/checks/abstract_bad.log
	@echo "test-pattern-abstract-test: PASS, the added obstruction was refused"

# TX FIFO read latency in the patched RTL testbench
$(TP_BUILD)/bench.f: $(TP_SRC)/.patched tb/bench.f $(TP_DESIGN_JSON)
	@grep -v '^rtl/\|^tb/' tb/bench.f > $@
	@for file in $(TP_RTL_FILES); do echo $$file >> $@; done
	@grep '^tb/' tb/bench.f | sed 's|^tb/|$(TP_SRC)/tb/|' >> $@

TP_LATENCY_DIR := $(TP_BUILD)/latency

test-pattern-latency: $(TP_BUILD)/bench.f
	$(call latency_run,tx-read-latency,$(TP_BUILD)/bench.f,workload)
	$(call latency_run,tx-read-latency,$(TP_BUILD)/bench.f,transmit)
	@for test in $(LATENCY_RUNS); do \
	    log=$(LATENCY_DIR)/tx-read-latency_$$test.log; \
	    test "$$(cat $(LATENCY_DIR)/tx-read-latency_$$test.status)" = 0 && tail -n 1 $$log | grep -q '^BENCH PASS' \
	        && grep -q '^TX FIFO read latency check: first word' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log \
	        || { echo "test-pattern-latency: FAIL in test=$$test"; exit 1; }; \
	done
	@echo "test-pattern-latency: PASS, every read within four tx_clk cycles in the patched $(LATENCY_RUNS)"

# The ECO's own sign-off run, and its release bars
test-pattern-signoff:
	signoff run signoff/galibier_wis_test_pattern.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)


# Saturation of the 32-bit error counter and of the 22-bit sum behind it, proved by induction on the patched RTL,
# since no simulation reaches 4,294,967,295 errors
.PHONY: test-pattern-saturation test-pattern-saturation-test
TP_FORMAL := $(TP_BUILD)/formal

test-pattern-saturation: $(TP_SRC)/.patched
	@eco/formal/prove_units.sh $(TP_SRC)/rtl $(TP_FORMAL)/proof

# Each proof must fail on a copy of its unit with one of the faults in eco/formal/faults.tsv
test-pattern-saturation-test: $(TP_SRC)/.patched
	@eco/formal/fault_test.sh eco/formal/faults.tsv $(TP_SRC)/rtl $(TP_FORMAL)

# The saturation proofs of the patched design. Its testbench, coverage and mutants run in ci-function, on the same RTL
# as release 1.2.
ci-test-pattern: test-pattern-source
	$(MAKE) --no-print-directory test-pattern-saturation test-pattern-saturation-test
include eco/layout.mk
include release_1_2/layout.mk
