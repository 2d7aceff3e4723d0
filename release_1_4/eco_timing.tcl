# Release 1.4 ECO timing at one corner

source release_1_4/eco_settings.tcl
set corner $::env(ECO_CORNER)
set layout [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "$build/eco.odb"}]
set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "1.4"}]
set corner_libs [dict create slow $slow_libs fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]]
set libs [dict get $corner_libs $corner]
file mkdir $build/reports
puts "eco timing: $label layout $layout at $corner"

# Read one corner, since a second one in the session mixes into the clock arrivals
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs {
    read_liberty -corner $corner $lib
}
read_db $layout
source $platform/setRC.tcl
set block [ord::get_db_block]

# Both modes behind the built trees, on the extracted wires
set_mode func
set_mode shift
define_scene shift_$corner -mode shift -liberty $libs
set_mode func
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc -mode func constraints/galibier_wis.func.sdc
read_sdc -mode shift constraints/galibier_wis.shift.sdc

# Worst slack of a scene, or of its paths through some nets
proc worst_slack {scene side {nets {}}} {
    if {[llength $nets]} {
        set paths [find_timing_paths -scenes $scene -path_delay $side -through $nets -group_path_count 1]
    } else {
        set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1]
    }
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}

proc slack_text {slack} {
    expr {$slack >= 1e9 ? "-" : [format %.3f $slack]}
}

# Worst setup and hold of each mode
set report [open $build/reports/timing_${label}_$corner.rpt w]
set scenes [dict create func $corner shift shift_$corner]
dict for {mode scene} $scenes {
    set setup [worst_slack $scene max]
    set hold [worst_slack $scene min]
    set failing [llength [find_timing_paths -scenes $scene -path_delay min -slack_max 0.0 -group_path_count 10000 \
        -endpoint_path_count 1]]
    set line [format "eco timing: %-3s %-5s %-4s setup %+7.3f ns, hold %+7.3f ns, %d hold misses" $label $mode \
        $corner $setup $hold $failing]
    puts $line
    puts $report $line
}

# Worst setup and hold through each net that the ECO changed
if {$label eq "1.4"} {
    source $run_dir/changes.tcl
    puts $report ""
    puts $report [format "%-56s %-5s %9s %9s" net mode setup hold]
    set worst_hold 1e9
    foreach name [lsort -dictionary [dict keys $changes]] {
        if {[string match spare_*_tie* $name]} {
            continue
        }
        set net [get_nets -quiet [string map {\\ {}} $name]]
        if {![llength $net]} {
            set net [get_nets -quiet $name]
        }
        if {![llength $net]} {
            puts "eco timing: FAIL no timing net for $name"
            continue
        }
        dict for {mode scene} $scenes {
            set setup [worst_slack $scene max $net]
            set hold [worst_slack $scene min $net]
            set worst_hold [expr {min($worst_hold, $hold)}]
            puts $report [format "%-56s %-5s %9s %9s" $name $mode [slack_text $setup] [slack_text $hold]]
            if {$hold < 0.0} {
                puts [format "eco timing: hold miss %+.3f ns through %s in %s" $hold $name $mode]
            }
        }
    }
    puts [format "eco timing: worst hold through the changed nets %+.3f ns at %s" $worst_hold $corner]
}
close $report
