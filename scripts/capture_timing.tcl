# Galibier-WIS scan capture timing

source flow/settings.tcl
set step [expr {[info exists ::env(CAPTURE_STEP)] ? $::env(CAPTURE_STEP) : "final"}]
set extra_hold [expr {[info exists ::env(CAPTURE_EXTRA_HOLD)] ? $::env(CAPTURE_EXTRA_HOLD) : 0.0}]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]
puts "capture timing: $step, extra hold uncertainty $extra_hold ns"

# Read both corners and the layout
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/$step.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Time the capture pulse behind the built trees, with scan_clk in every domain
set ::clock_tree_built 1
read_sdc constraints/galibier_wis.capture.sdc
if {$extra_hold > 0.0} {
    set_clock_uncertainty -hold [expr {0.05 + $extra_hold}] [get_clocks scan_clk]
}

# Report the worst paths of each corner and count the misses
set misses 0
foreach corner {slow fast} {
    foreach side {max min} {
        set label [expr {$side eq "max" ? "setup" : "hold"}]
        set worst [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] 0]
        set failing [find_timing_paths -corner $corner -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
        set slack [sta::time_sta_ui [$worst slack]]
        puts [format "capture timing: %-4s %-5s worst %7.3f ns, %d failing endpoints" $corner $label $slack [llength $failing]]
        if {[llength $failing]} {
            incr misses [llength $failing]
            report_checks -corner $corner -path_delay $side -group_path_count 3 -format end
        }
    }
}

if {$misses} {
    puts "capture timing: FAIL, $misses failing endpoints"
    exit 1
}
puts "capture timing: PASS"
