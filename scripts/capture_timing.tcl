# Galibier-WIS scan capture timing

source flow/settings.tcl
set step [expr {[info exists ::env(CAPTURE_STEP)] ? $::env(CAPTURE_STEP) : "final"}]
set extra_hold [expr {[info exists ::env(CAPTURE_EXTRA_HOLD)] ? $::env(CAPTURE_EXTRA_HOLD) : 0.0}]
set corner $::env(CAPTURE_CORNER)
set corner_libs [dict create slow $slow_libs fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]]
puts "capture timing: $step at $corner, extra hold uncertainty $extra_hold ns"

# Read one corner and the layout
# A second corner in the same session would mix into the mean clock arrival that the port budgets count from.
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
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

# Report the worst paths and count the misses
set misses 0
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

if {$misses} {
    puts "capture timing: FAIL, $misses failing endpoints"
} else {
    puts "capture timing: PASS"
}

# Release scan_en for its own pass
# The capture checks above ran with scan_en held at 0. From here on it switches, which also
# times the scan inputs of the flops, so only the paths that start at scan_en are read.
set period [get_property [get_clocks scan_clk] period]
set budget [expr {[info exists ::env(SCAN_ENABLE_BUDGET)] ? $::env(SCAN_ENABLE_BUDGET) : $period}]
puts "scan enable timing: scan_en stable from $budget ns before to $budget ns after each capture edge"
unset_case_analysis [get_ports scan_en]
set scan_misses {}

# Collect the scan enable pins of the scan flops and clock gates
source scripts/spares_used.tcl
set used_spares [spares_used]
foreach name $used_spares {
    if {[get_cells -quiet $name] eq ""} {
        lappend scan_misses "used spare $name is not in the layout"
    }
}
if {[llength $used_spares]} {
    puts "scan enable timing: [llength $used_spares] used spares from $::env(SPARES_USED) are checked as functional cells"
}
set expected {}
foreach {kind pattern} {flop sg13g2_sdf* gate sg13g2_slgcp*} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern" *] {
        # Spare flops hold SCE on their cluster's tie cell, never on scan_en, so they are passed over by name. A
        # spare flop that an ECO uses (SPARES_USED) is a functional register and must be reached like any other.
        set name [get_full_name $cell]
        if {[regexp {^spare_[0-9]+_flop[0-9]+$} $name] && $name ni $used_spares} {
            continue
        }
        dict set expected [get_full_name [get_pins -of_objects $cell -filter "name == SCE"]] $kind
    }
}
set counts [dict create flop 0 gate 0]
set found [dict create flop 0 gate 0 other 0]
dict for {pin kind} $expected {
    dict incr counts $kind
}

# Sort the pins that scan_en reaches
set reached {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set name [get_full_name $pin]
    dict set reached $name $pin
    if {[dict exists $expected $name]} {
        dict incr found [dict get $expected $name]
    } else {
        dict incr found other
        puts "scan enable timing: also reaches $name"
    }
}
puts [format "scan enable timing: reaches %d pins: %d of %d scan flops, %d of %d clock gates, %d others" \
    [dict size $reached] [dict get $found flop] [dict get $counts flop] [dict get $found gate] [dict get $counts gate] \
    [dict get $found other]]
foreach kind {flop gate} {
    if {![dict get $counts $kind] || [dict get $found $kind] < [dict get $counts $kind]} {
        lappend scan_misses "[dict get $found $kind] of [dict get $counts $kind] ${kind}s reached"
    }
}

# Worst slack, failing and untimed pins, and delays from the port of the paths from scan_en
proc scan_enable_paths {side corner reached} {
    set ends {}
    set failing 0
    set worst ""
    set delays {}
    foreach path [find_timing_paths -from [get_ports scan_en] -corner $corner -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        lappend delays [expr {[get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]}]
        if {[dict exists $ends $pin]} {
            continue
        }
        dict set ends $pin 1
        if {$slack < 0.0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set untimed 0
    foreach pin [dict keys $reached] {
        if {![dict exists $ends $pin]} {
            incr untimed
        }
    }
    list $worst $failing $untimed $delays
}

# Switch scan_en one budget ahead of the capture edge for setup, and one budget behind it for hold
# Each side gets an input delay of its own, because the tool swaps a -min that lies over the -max.
foreach {side label delay extreme} [list max setup [expr {$period - $budget}] max min hold $budget min] {
    set_input_delay {*}$scan_reference $delay [get_ports scan_en]
    foreach corner [list $corner] {
        lassign [scan_enable_paths $side $corner $reached] worst failing untimed delays
        if {$worst eq ""} {
            lappend scan_misses "$corner $label: no path from scan_en"
            continue
        }
        puts [format "scan enable timing: %-4s %-5s worst %7.3f ns, %d failing, %d untimed, %s %.3f ns after the port" \
            $corner $label $worst $failing $untimed [expr {$side eq "max" ? "latest" : "earliest"}] \
            [tcl::mathfunc::$extreme {*}$delays]]
        # Hold the latest arrival to a ceiling where the build sets one
        if {$side eq "max" && [info exists ::env(SCAN_ENABLE_LIMIT)] && [tcl::mathfunc::max {*}$delays] > $::env(SCAN_ENABLE_LIMIT)} {
            lappend scan_misses [format "%s: latest %.3f ns after the port, over %s ns" $corner [tcl::mathfunc::max {*}$delays] \
                $::env(SCAN_ENABLE_LIMIT)]
        }
        if {$failing || $untimed} {
            lappend scan_misses "$corner $label: $failing failing, $untimed untimed"
            report_checks -from [get_ports scan_en] -corner $corner -path_delay $side -group_path_count 3 -format end
        }
    }
}

# Measure the slew at the reached pins and hold the whole tree to the Liberty limits
set tree {}
foreach pin [get_fanout -from [get_ports scan_en] -flat] {
    dict set tree [get_full_name $pin] 1
}
foreach corner [list $corner] {
    set worst 0.0
    dict for {name pin} $reached {
        with_output_to_variable text {report_slews -corner $corner -digits 4 $pin}
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            error "scan enable timing: no slew at $name"
        }
        set worst [expr {max($worst, $rise, $fall)}]
    }
    with_output_to_variable text {report_check_types -max_slew -violators -no_line_splits -corner $corner}
    set violations 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $tree $pin]} {
            incr violations
        }
    }
    puts [format "scan enable timing: %-4s slew worst %.3f ns at the reached pins, %d pins of the tree over the limit" \
        $corner $worst $violations]
    if {$violations} {
        lappend scan_misses "$corner: $violations slew violations"
    }
}

if {[llength $scan_misses]} {
    puts "scan enable timing: FAIL, [join $scan_misses {; }]"
} else {
    puts "scan enable timing: PASS"
}
if {$misses || [llength $scan_misses]} {
    exit 1
}
