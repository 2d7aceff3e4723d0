# Release 1.3 checks

R13_CHECKS := $(R13_BUILD)/checks
R13_BASE_GDS := build/galibier_wis_1_2/filled.gds

# Masks that the ECO may change. The Metal4 fallback adds Metal4 and Via3.
R13_CHANGED_MASKS ?= Metal1,Via1,Metal2,Via2,Metal3
R13_FALLBACK_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Metal4,Via3

.PHONY: r13-gds-compare r13-gds-compare-test r13-joins

# Every net of the 1.3 layout joins its pins at the nodes of its wire, as the extraction reads it, with each branch's
# joins to the 1.2 wire listed
r13-joins: $(R13_BUILD)/eco.odb
	@mkdir -p $(R13_CHECKS)
	@BUILD=$(R13_BUILD) ECO_LAYOUT=$(R13_BUILD)/eco.odb ECO_BRANCHES=$(R13_BUILD)/run/branches.tcl \
	    ECO_REPORT=$(R13_CHECKS)/joins.rpt $(call layout,release_1_3/eco_joins.tcl) > $(R13_BUILD)/logs/joins.log 2>&1; \
	    status=$$?; grep -h '^eco joins' $(R13_BUILD)/logs/joins.log || tail -5 $(R13_BUILD)/logs/joins.log; exit $$status

# Compare one GDS with the 1.2 GDS into a log: $(call gds_compare,NEW_GDS,LOG,CHANGED_MASKS)
define gds_compare
klayout -zz -r release_1_3/gds_compare.py -rd old=$(R13_BASE_GDS) -rd new=$(1) -rd changed=$(3) > $(2) 2>&1
endef

# Every layer of the 1.3 GDS, fill included, against 1.2's
r13-gds-compare: $(R13_BUILD)/filled.gds $(R13_BASE_GDS)
	@mkdir -p $(R13_CHECKS)
	@echo "r13-gds-compare: $< against $(R13_BASE_GDS), changed masks $(R13_CHANGED_MASKS)"
	@$(call gds_compare,$<,$(R13_CHECKS)/gds_compare.log,$(R13_CHANGED_MASKS)); status=$$?; \
	    grep -v ' equal$$' $(R13_CHECKS)/gds_compare.log; exit $$status

# Copies of the 1.2 GDS with one Metal4 wire moved and one Activ fill square shrunk must fail, and the 1.2 GDS
# against itself must pass. With Metal4 and Via3 among the changed masks the moved wire passes.
R13_GDS_FAULTS := metal4 activ_fill

$(R13_CHECKS)/fault_%.gds: $(R13_BASE_GDS) tests/cases/gds_fault.py
	@mkdir -p $(R13_CHECKS)
	klayout -zz -r tests/cases/gds_fault.py -rd input=$< -rd output=$@ -rd fault=$*

r13-gds-compare-test: $(R13_BASE_GDS) $(foreach fault,$(R13_GDS_FAULTS),$(R13_CHECKS)/fault_$(fault).gds)
	@echo "r13-gds-compare-test: the 1.2 GDS against itself"
	@$(call gds_compare,$(R13_BASE_GDS),$(R13_CHECKS)/gds_compare_same.log,$(R13_CHANGED_MASKS)) \
	    || { tail -5 $(R13_CHECKS)/gds_compare_same.log; echo "r13-gds-compare-test: FAIL, the same GDS was refused"; exit 1; }
	@tail -2 $(R13_CHECKS)/gds_compare_same.log
	@echo "r13-gds-compare-test: the moved Metal4 wire"
	@if $(call gds_compare,$(R13_CHECKS)/fault_metal4.gds,$(R13_CHECKS)/gds_compare_metal4.log,$(R13_CHANGED_MASKS)) \
	    || ! grep -q '^gds compare: FAIL held layers differ: Metal4.drawing$$' $(R13_CHECKS)/gds_compare_metal4.log; then \
	    echo "r13-gds-compare-test: FAIL, the moved Metal4 wire was not refused on Metal4 alone"; exit 1; fi
	@grep -E 'DIFFERS|FAIL' $(R13_CHECKS)/gds_compare_metal4.log
	@echo "r13-gds-compare-test: the shrunk Activ fill square"
	@if $(call gds_compare,$(R13_CHECKS)/fault_activ_fill.gds,$(R13_CHECKS)/gds_compare_activ_fill.log,$(R13_CHANGED_MASKS)) \
	    || ! grep -q '^gds compare: FAIL held layers differ: Activ.filler$$' $(R13_CHECKS)/gds_compare_activ_fill.log; then \
	    echo "r13-gds-compare-test: FAIL, the shrunk Activ fill square was not refused on Activ fill alone"; exit 1; fi
	@grep -E 'DIFFERS|FAIL' $(R13_CHECKS)/gds_compare_activ_fill.log
	@echo "r13-gds-compare-test: the moved Metal4 wire with Metal4 and Via3 changed"
	@$(call gds_compare,$(R13_CHECKS)/fault_metal4.gds,$(R13_CHECKS)/gds_compare_fallback.log,$(R13_FALLBACK_MASKS)) \
	    && grep -q '^gds compare: Metal4.drawing 50/0 *changed *added' $(R13_CHECKS)/gds_compare_fallback.log \
	    || { tail -5 $(R13_CHECKS)/gds_compare_fallback.log; echo "r13-gds-compare-test: FAIL, the fallback masks were not taken"; exit 1; }
	@grep -E 'Metal4.drawing|PASS' $(R13_CHECKS)/gds_compare_fallback.log
	@echo "r13-gds-compare-test: PASS, the Metal4 and Activ fill faults were refused and the same GDS passed"

# Each check that passes over the spares by name must hold a spare that the used table names to every rule of a
# functional register. On the 1.2 layout every spare is still tied and on no chain, so each must refuse the flop.
R13_TEST_USED := $(abspath tests/cases/spares_used_flop.csv)
R13_TEST_FLOP := spare_12_flop0
R13_TEST_MISSING := $(abspath tests/cases/spares_used_missing.csv)
R13_CHECK_LOGS := $(abspath $(R13_CHECKS))

.PHONY: r13-exclusion-test
r13-exclusion-test: r12-run
	@mkdir -p $(R13_CHECKS)
	@echo "r13-exclusion-test: $(R13_TEST_FLOP) named as used on the 1.2 layout"
	@cd $(R12_RUN) && BUILD=$(R12_BUILD) SPARES_USED=$(R13_TEST_USED) CHECK_STEP=placed CHECK_SDC=constraints/galibier_wis.func.sdc \
	    $(call layout,flow/ci_checks.tcl) > $(R13_CHECK_LOGS)/exclusion_ci.log 2>&1; \
	    if ! grep -q '^  $(R13_TEST_FLOP)/CLK$$' $(R13_CHECK_LOGS)/exclusion_ci.log \
	        || ! grep -q '^check: FAIL constraints leave' $(R13_CHECK_LOGS)/exclusion_ci.log; then \
	        echo "r13-exclusion-test: FAIL, the unclocked-register check passed over $(R13_TEST_FLOP)"; exit 1; fi
	@grep -E '^check: [0-9]+ (used|clock)' $(R13_CHECK_LOGS)/exclusion_ci.log
	@echo "r13-exclusion-test: unclocked-register check refused $(R13_TEST_FLOP)"
	@if SPARES_USED=$(R13_TEST_USED) python3 scripts/check_floorplan.py --def $(R12_REL)/placed.def \
	    --chains $(R12_REL)/scan_chains.tsv --settings $(R12_SETTINGS) > $(R13_CHECKS)/exclusion_floorplan.log 2>&1 \
	    || ! grep -q ' 1 scan flops are in no chain' $(R13_CHECKS)/exclusion_floorplan.log; then \
	    echo "r13-exclusion-test: FAIL, the floorplan check passed over $(R13_TEST_FLOP)"; exit 1; fi
	@echo "r13-exclusion-test: floorplan check refused $(R13_TEST_FLOP) on no chain"
	@SPARES_USED=$(R13_TEST_USED) python3 scripts/instance_count.py $(R12_REL)/synth/galibier_wis.v $(R12_REL)/eco.def \
	    > $(R13_CHECKS)/exclusion_count.log 2>&1 && grep -q 'Logic cells from used spares  *1$$' $(R13_CHECKS)/exclusion_count.log \
	    || { echo "r13-exclusion-test: FAIL, the instance count did not count $(R13_TEST_FLOP) as logic"; exit 1; }
	@grep -E 'spare|Spare' $(R13_CHECKS)/exclusion_count.log
	@echo "r13-exclusion-test: instance count counted $(R13_TEST_FLOP) as logic"
	@cd $(R12_RUN) && BUILD=$(R12_BUILD) SPARES_USED=$(R13_TEST_USED) CAPTURE_STEP=eco CAPTURE_CORNER=slow \
	    $(call layout,scripts/capture_timing.tcl) > $(R13_CHECK_LOGS)/exclusion_capture.log 2>&1; \
	    if ! grep -q '^scan enable timing: FAIL.*flops reached' $(R13_CHECK_LOGS)/exclusion_capture.log; then \
	    echo "r13-exclusion-test: FAIL, the capture timing's scan_en check passed over $(R13_TEST_FLOP)"; exit 1; fi
	@grep -E '^scan enable timing: (reaches|FAIL)' $(R13_CHECK_LOGS)/exclusion_capture.log
	@echo "r13-exclusion-test: scan_en check of the capture timing refused $(R13_TEST_FLOP)"
	@echo "r13-exclusion-test: a table that names a spare which the layout lacks"
	@cd $(R12_RUN) && BUILD=$(R12_BUILD) SPARES_USED=$(R13_TEST_MISSING) CHECK_STEP=placed CHECK_SDC=constraints/galibier_wis.func.sdc \
	    $(call layout,flow/ci_checks.tcl) > $(R13_CHECK_LOGS)/exclusion_missing_ci.log 2>&1; \
	    if ! grep -q '^check: FAIL used spare spare_999_flop0 is not in the layout' $(R13_CHECK_LOGS)/exclusion_missing_ci.log; then \
	    echo "r13-exclusion-test: FAIL, the unclocked-register check took a spare that the layout lacks"; exit 1; fi
	@if SPARES_USED=$(R13_TEST_MISSING) python3 scripts/instance_count.py $(R12_REL)/synth/galibier_wis.v $(R12_REL)/eco.def \
	    > $(R13_CHECKS)/exclusion_missing_count.log 2>&1; then \
	    echo "r13-exclusion-test: FAIL, the instance count took a spare that the layout lacks"; exit 1; fi
	@echo "r13-exclusion-test: unclocked-register check and instance count refused the missing spare"
	@echo "r13-exclusion-test: PASS, every check held the used spare to the rules of a functional register"

# Distance from every standard cell to the nearest unused spare of each type after the ECO, and the places beyond
# 150 um
R13_SPARES_USED := release_1_3/spares_used.csv

.PHONY: r13-spare-reach r13-spare-reach-test
r13-spare-reach: $(R13_BUILD)/eco.def $(R13_SPARES_USED)
	@mkdir -p $(R13_CHECKS)
	@python3 release_1_3/spare_reach_by_type.py $< --lef $(KIT_LEFS) --used $(R13_SPARES_USED) \
	    > $(R13_CHECKS)/spare_reach_by_type.log; status=$$?; cat $(R13_CHECKS)/spare_reach_by_type.log; exit $$status

# A used table that names a spare which the layout lacks must be refused
r13-spare-reach-test:
	@mkdir -p $(R13_CHECKS)
	@echo "r13-spare-reach-test: expecting a failure on a table that names spare_999_flop0"
	@if python3 release_1_3/spare_reach_by_type.py $(R12_REL)/eco.def --lef $(KIT_LEFS) --used $(R13_TEST_MISSING) \
	    > $(R13_CHECKS)/spare_reach_missing.log 2>&1; then \
	    echo "r13-spare-reach-test: FAIL, the table was taken"; exit 1; fi
	@grep FAIL $(R13_CHECKS)/spare_reach_missing.log
	@echo "r13-spare-reach-test: PASS, the table was refused"
