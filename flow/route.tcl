# Galibier-WIS routing

source flow/settings.tcl
set shift_sdc constraints/galibier_wis.shift.sdc
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]
file mkdir $build/reports

# Read both corners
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
read_db $build/cts.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Read both modes behind the built trees, with every scene made before the parasitics and the mean arrivals
set ::clock_tree_built 1
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
estimate_parasitics -placement
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc

# Report worst and total slack of each scene
proc report_scenes {label} {
    set worst_setup 1e9
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set line [format "route: %-10s %-13s" $scene $label]
        foreach side {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
            set worst 1e9
            foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
                set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
            }
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [$path slack]}]
            }
            append line [format "  %s wns %7.3f tns %9.3f failing %5d" [expr {$side eq "max" ? "setup" : "hold"}] \
                $worst [sta::time_sta_ui $total] [llength $paths]]
            if {$side eq "max"} {
                set worst_setup [expr {min($worst_setup, $worst)}]
            }
        }
        puts $line
    }
    return $worst_setup
}

# Route globally on the cells' grid, with Metal2 and Metal3 kept roomy for the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes "global route"

# Repair timing on the global routes
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
set worst_setup [report_scenes "repaired"]

# Stop before the detailed router if timing is far from met
if {$worst_setup < -0.1} {
    error "route: setup misses by [format %.3f $worst_setup] ns on global routes, so detailed routing is not started"
}

# Protect the long nets against antenna charge before the detailed router
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antenna.rpt
puts "route: [check_wiring] wiring faults"

# Report timing on the extracted wires, and mend the hold misses that the wires leave
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes "routed"
repair_routed_timing -skip_design -hold_margin 0.02 -extract_args "-ext_model_file $platform/rcx_patterns.rules"
puts "route: [check_wiring] wiring faults after repair"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes "mended"
report_design_area

save_step route
