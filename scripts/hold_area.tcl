# Galibier-WIS hold cell area

source flow/settings.tcl
set step [expr {[info exists ::env(HOLD_STEP)] ? $::env(HOLD_STEP) : "route"}]
set limit_pct [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 8.0}]
puts "hold area: $step, at most $limit_pct% of standard-cell area"

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/$step.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cells that hold repair and the ECO added, against all standard cells but fill
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(hold|eco_hold|eco_macro_hold|loop_scan_delay_)[0-9_]} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold area: %d cells, %.0f um2 of %.0f um2 standard-cell area, %.2f%%" $hold_cells $hold_area $cell_area $share]

if {$share > $limit_pct} {
    puts [format "hold area: FAIL %.2f%% is over %.2f%%" $share $limit_pct]
    exit 1
}
puts "hold area: PASS"
