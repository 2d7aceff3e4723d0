# Release 1.4 checks

R14_CHECKS := $(R14_BUILD)/checks
R14_BASE_GDS := build/galibier_wis_1_3/filled.gds

# Masks that the ECO may change. The Metal4 fallback adds Metal4 and Via3.
R14_CHANGED_MASKS ?= Metal1,Via1,Metal2,Via2,Metal3
R14_FALLBACK_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Metal4,Via3

.PHONY: r14-count-cells r14-count-cells-test r14-gds-compare r14-gds-compare-test r14-joins r14-spare-reach

# The launch count's cell table, written again from the 1.4 RTL, must equal the committed one
r14-count-cells: $(R14_SRC)/.patched
	@mkdir -p $(R14_CHECKS)
	python3 release_1_4/launch_count_cells.py $(R14_SRC)/rtl/rx_launch_count.sv $(R14_CHECKS)/launch_count_cells.tcl
	@cmp -s $(R14_CHECKS)/launch_count_cells.tcl release_1_4/launch_count_cells.tcl \
	    && echo "r14-count-cells: PASS, the committed table is the one that the RTL gives" \
	    || { echo "r14-count-cells: FAIL, release_1_4/launch_count_cells.tcl differs from the table of the RTL"; exit 1; }

# A table with one stage's gate swapped must be refused
r14-count-cells-test: $(R14_SRC)/.patched
	@mkdir -p $(R14_CHECKS)
	@if python3 release_1_4/launch_count_cells.py $(R14_SRC)/rtl/rx_launch_count.sv $(R14_CHECKS)/launch_count_fault.tcl \
	    --fault > $(R14_CHECKS)/launch_count_fault.log 2>&1; then \
	    echo "r14-count-cells-test: FAIL, the table with a swapped gate was taken"; exit 1; fi
	@grep FAIL $(R14_CHECKS)/launch_count_fault.log
	@echo "r14-count-cells-test: PASS, the swapped gate was refused"

# Every net of the 1.4 layout joins its pins at the nodes of its wire, as the extraction reads it, with each branch's
# joins to the 1.3 wire listed
r14-joins: $(R14_BUILD)/eco.odb
	@mkdir -p $(R14_CHECKS)
	@BUILD=$(R14_BUILD) ECO_LAYOUT=$(R14_BUILD)/eco.odb ECO_BRANCHES=$(R14_BUILD)/run/branches.tcl \
	    ECO_REPORT=$(R14_CHECKS)/joins.rpt $(call layout,release_1_3/eco_joins.tcl) > $(R14_BUILD)/logs/joins.log 2>&1; \
	    status=$$?; grep -h '^eco joins' $(R14_BUILD)/logs/joins.log || tail -5 $(R14_BUILD)/logs/joins.log; exit $$status

# Compare one GDS with the 1.3 GDS into a log: $(call r14_gds_compare,NEW_GDS,LOG,CHANGED_MASKS)
define r14_gds_compare
klayout -zz -r release_1_3/gds_compare.py -rd old=$(R14_BASE_GDS) -rd new=$(1) -rd changed=$(3) > $(2) 2>&1
endef

# Every layer of the 1.4 GDS, fill included, against 1.3's
r14-gds-compare: $(R14_BUILD)/filled.gds $(R14_BASE_GDS)
	@mkdir -p $(R14_CHECKS)
	@echo "r14-gds-compare: $< against $(R14_BASE_GDS), changed masks $(R14_CHANGED_MASKS)"
	@$(call r14_gds_compare,$<,$(R14_CHECKS)/gds_compare.log,$(R14_CHANGED_MASKS)); status=$$?; \
	    grep -v ' equal$$' $(R14_CHECKS)/gds_compare.log; exit $$status

# Copies of the 1.3 GDS with one Metal4 wire moved and one Activ fill square shrunk must fail, and the 1.3 GDS
# against itself must pass. With Metal4 and Via3 among the changed masks the moved wire passes.
R14_GDS_FAULTS := metal4 activ_fill

$(R14_CHECKS)/fault_%.gds: $(R14_BASE_GDS) tests/cases/gds_fault.py
	@mkdir -p $(R14_CHECKS)
	klayout -zz -r tests/cases/gds_fault.py -rd input=$< -rd output=$@ -rd fault=$*

r14-gds-compare-test: $(R14_BASE_GDS) $(foreach fault,$(R14_GDS_FAULTS),$(R14_CHECKS)/fault_$(fault).gds)
	@echo "r14-gds-compare-test: the 1.3 GDS against itself"
	@$(call r14_gds_compare,$(R14_BASE_GDS),$(R14_CHECKS)/gds_compare_same.log,$(R14_CHANGED_MASKS)) \
	    || { tail -5 $(R14_CHECKS)/gds_compare_same.log; echo "r14-gds-compare-test: FAIL, the same GDS was refused"; exit 1; }
	@tail -2 $(R14_CHECKS)/gds_compare_same.log
	@echo "r14-gds-compare-test: the moved Metal4 wire"
	@if $(call r14_gds_compare,$(R14_CHECKS)/fault_metal4.gds,$(R14_CHECKS)/gds_compare_metal4.log,$(R14_CHANGED_MASKS)) \
	    || ! grep -q '^gds compare: FAIL held layers differ: Metal4.drawing$$' $(R14_CHECKS)/gds_compare_metal4.log; then \
	    echo "r14-gds-compare-test: FAIL, the moved Metal4 wire was not refused on Metal4 alone"; exit 1; fi
	@grep -E 'DIFFERS|FAIL' $(R14_CHECKS)/gds_compare_metal4.log
	@echo "r14-gds-compare-test: the shrunk Activ fill square"
	@if $(call r14_gds_compare,$(R14_CHECKS)/fault_activ_fill.gds,$(R14_CHECKS)/gds_compare_activ_fill.log,$(R14_CHANGED_MASKS)) \
	    || ! grep -q '^gds compare: FAIL held layers differ: Activ.filler$$' $(R14_CHECKS)/gds_compare_activ_fill.log; then \
	    echo "r14-gds-compare-test: FAIL, the shrunk Activ fill square was not refused on Activ fill alone"; exit 1; fi
	@grep -E 'DIFFERS|FAIL' $(R14_CHECKS)/gds_compare_activ_fill.log
	@echo "r14-gds-compare-test: the moved Metal4 wire with Metal4 and Via3 changed"
	@$(call r14_gds_compare,$(R14_CHECKS)/fault_metal4.gds,$(R14_CHECKS)/gds_compare_fallback.log,$(R14_FALLBACK_MASKS)) \
	    && grep -q '^gds compare: Metal4.drawing 50/0 *changed *added' $(R14_CHECKS)/gds_compare_fallback.log \
	    || { tail -5 $(R14_CHECKS)/gds_compare_fallback.log; echo "r14-gds-compare-test: FAIL, the fallback masks were not taken"; exit 1; }
	@grep -E 'Metal4.drawing|PASS' $(R14_CHECKS)/gds_compare_fallback.log
	@echo "r14-gds-compare-test: PASS, the Metal4 and Activ fill faults were refused and the same GDS passed"

# Distance from every standard cell to the nearest unused spare of each type after the ECO, and the places beyond
# 150 um
r14-spare-reach: $(R14_BUILD)/eco.def $(R14_SPARES)
	@mkdir -p $(R14_CHECKS)
	@python3 release_1_3/spare_reach_by_type.py $< --lef $(KIT_LEFS) --used $(R14_SPARES) \
	    > $(R14_CHECKS)/spare_reach_by_type.log; status=$$?; cat $(R14_CHECKS)/spare_reach_by_type.log; exit $$status
