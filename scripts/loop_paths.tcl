# Galibier-WIS loop paths

source flow/settings.tcl
set_thread_count 2
set step [expr {[info exists ::env(LOOP_STEP)] ? $::env(LOOP_STEP) : "final"}]
set corner [expr {[info exists ::env(LOOP_CORNER)] ? $::env(LOOP_CORNER) : "slow"}]
set tolerance [expr {[info exists ::env(OFFSET_TOLERANCE)] ? $::env(OFFSET_TOLERANCE) : 0.15}]
puts "loop paths: $step, $corner corner, group offsets moved to either end of +-$tolerance ns"

# List each corner's libraries
set corner_libs [dict create slow $slow_libs fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
    puts "loop paths: FAIL, no corner $corner"
    exit 1
}

# Read one corner and the layout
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
set ::clock_tree_built 1
read_sdc $func_sdc

# Name each loop's clock, scheduled registers (as the clock tree script does), loop registers and plan
set loops {
    rx_compaction {
        rx_clk
        {u_rx_payload.compaction_*}
        {u_rx_payload.compaction_* u_rx_payload.fifo_write_enable*}
        {slow 0.0 fast 0.0}
    }
    tx_gearbox {
        tx_clk
        {u_tx_spe_gearbox.read_pointer* u_tx_spe_gearbox.slot*}
        {u_tx_spe_gearbox.read_pointer* u_tx_spe_gearbox.available* u_tx_spe_gearbox.slot*}
        {slow 0.0 fast 0.0}
    }
}

# Find the registers of a pattern list
proc registers {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property $cell is_sequential]} {
                lappend found $cell
            }
        }
    }
    return $found
}

# Read the clock arrival at a pin, midway between early and late
proc arrival {pin} {
    global corner
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        puts "loop paths: FAIL, no clock arrival at [get_full_name $pin]"
        exit 1
    }
    expr {($early + $late) / 2.0}
}

# Name the instance of a pin
proc owner {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] < 0 ? "" : [string range $name 0 [string last / $name]-1]}
}

# Find every group's registers
set scheduled {}
foreach {name spec} $loops {
    lassign $spec clock group_patterns loop_patterns
    set group_cells [registers $group_patterns]
    set loop_cells [registers $loop_patterns]
    if {![llength $group_cells] || [llength $loop_cells] <= [llength $group_cells]} {
        puts "loop paths: FAIL, $name matches [llength $group_cells] group and [llength $loop_cells] loop registers"
        exit 1
    }
    foreach cell $group_cells {
        dict set scheduled [get_full_name $cell] $name
    }
    dict set found $name [list $group_cells $loop_cells]
    puts "loop paths: $name has [llength $group_cells] scheduled registers of [llength $loop_cells] in the loop"
}

# Average the arrival at a domain's unscheduled flops
# Macros, clock gates and loop groups stay out of the mean, as in the clock tree script.
proc domain_mean {clock} {
    global scheduled
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]] \
            || [dict exists $scheduled [get_full_name $cell]]} {
            continue
        }
        set sum [expr {$sum + [arrival $pin]}]
        incr count
    }
    expr {$sum / $count}
}

# Report the worst path of one side
set report_file $build/reports/loop_paths.$corner.rpt
file mkdir [file dirname $report_file]
set out [open $report_file w]
close $out
set reports 0
proc worst {title side args} {
    global report_file reports
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {[llength $worst]} {
        set out [open $report_file a]
        puts $out "\n$title, [expr {$side eq "max" ? "setup" : "hold"}]"
        close $out
        report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded {*}$args >> $report_file
        incr reports
    }
    return $worst
}

# Find the lowest slack with every group register moved to one end of the tolerance
# Each register moves by its own distance to the end, so a path gains or loses the difference between the moves of its
# two registers. No path more than twice the group's spread above the worst can come out lower, so only those are read.
proc moved {side worst target args} {
    global offset spread
    set limit [expr {$worst + 2.0 * $spread + 0.001}]
    set lowest {}
    set per_endpoint [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1000 \
        -slack_max $limit {*}$args] {
        set moves {}
        foreach point {startpoint endpoint} {
            set cell [owner [get_property $path $point]]
            lappend moves [expr {[dict exists $offset $cell] ? $target - [dict get $offset $cell] : 0.0}]
        }
        lassign $moves launch capture
        set slack [get_property $path slack]
        set slack [expr {$side eq "max" ? $slack + $capture - $launch : $slack - $capture + $launch}]
        if {![llength $lowest] || $slack < [lindex $lowest 0]} {
            set lowest [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        dict incr per_endpoint [get_full_name [get_property $path endpoint]]
    }

    # Refuse an empty search, or an endpoint whose paths fill the count, because a lower one may lie behind them
    if {![llength $lowest]} {
        puts "loop paths: FAIL, no path within [format %.3f $limit] ns"
        exit 1
    }
    if {1000 in [dict values $per_endpoint]} {
        puts "loop paths: FAIL, more than 1000 paths to one endpoint within [format %.3f $limit] ns"
        exit 1
    }
    return $lowest
}

# Time each loop, then move its group to both ends of the tolerance
set misses 0
puts [format "loop paths: %-13s %-4s %-8s %8s %8s %8s %8s %8s %8s" group corner part setup hold \
    early_su early_ho late_su late_ho]
foreach {name spec} $loops {
    lassign $spec clock group_patterns loop_patterns plan
    lassign [dict get $found $name] group_cells loop_cells
    set planned [dict get $plan $corner]

    # Measure the group's offsets from the domain mean
    set mean [domain_mean $clock]
    set offset [dict create]
    foreach cell $group_cells {
        dict set offset [get_full_name $cell] [expr {[arrival [get_pins -of_objects $cell -filter "name == CLK"]] - $mean}]
    }
    set lowest [tcl::mathfunc::min {*}[dict values $offset]]
    set highest [tcl::mathfunc::max {*}[dict values $offset]]
    set spread [expr {$highest - $lowest}]
    puts [format "loop paths: %-13s %-4s %s mean %.3f ns, group offsets %+.3f to %+.3f ns, plan %+.2f" \
        $name $corner $clock $mean $lowest $highest $planned]

    # Collect clock and data pins of the group and of the loop
    set group_clocks [get_pins -of_objects $group_cells -filter "name == CLK"]
    set group_inputs [get_pins -of_objects $group_cells -filter "direction == input && name != CLK"]
    set group_outputs [get_pins -of_objects $group_cells -filter "direction == output"]
    set loop_clocks [get_pins -of_objects $loop_cells -filter "name == CLK"]
    set loop_inputs [get_pins -of_objects $loop_cells -filter "name == D"]
    set entering_starts {}
    foreach pin [get_fanin -to $group_inputs -startpoints_only] {
        if {![dict exists $scheduled [owner $pin]]} {
            lappend entering_starts $pin
        }
    }
    set leaving_ends {}
    foreach pin [get_fanout -from $group_outputs -endpoints_only] {
        if {![dict exists $scheduled [owner $pin]]} {
            lappend leaving_ends $pin
        }
    }
    if {![llength $entering_starts] || ![llength $leaving_ends]} {
        puts "loop paths: FAIL, $name has [llength $entering_starts] start points outside and [llength $leaving_ends] end points"
        exit 1
    }

    # Time the loop's own data paths, and the paths inside, into and out of the group
    set parts [dict create \
        loop [list "$name loop" -from $loop_clocks -to $loop_inputs] \
        inside [list "$name inside the group" -from $group_clocks -to $group_inputs] \
        entering [list "$name into the group" -from $entering_starts -to $group_inputs] \
        leaving [list "$name out of the group" -from $group_clocks -to $leaving_ends]]
    set ends [dict create early_setup {} early_hold {} late_setup {} late_hold {}]
    dict for {part spec} $parts {
        set paths [lassign $spec title]
        set row {}
        set names {}
        foreach side {max min} {
            set placed [worst $title $side {*}$paths]
            if {![llength $placed]} {
                puts "loop paths: FAIL, $name has no [expr {$side eq "max" ? "setup" : "hold"}] path $part"
                incr misses
                continue
            }
            lappend row [lindex $placed 0]
            lappend names [lrange $placed 1 2]
        }
        if {[llength $row] < 2} {
            continue
        }

        # Move the group to each end
        # The loop's paths also run outside the group, where they keep their slack. Those in the group or across
        # its edge are among the other parts.
        set placed_slacks $row
        foreach end {early late} {
            set target [expr {$end eq "early" ? $planned - $tolerance : $planned + $tolerance}]
            foreach side {max min} placed $placed_slacks key {setup hold} {
                if {$part eq "loop"} {
                    dict lappend ends ${end}_$key [list $placed {*}[lindex $names [expr {$key eq "hold"}]]]
                    lappend row -
                } else {
                    set moved_path [moved $side $placed $target {*}$paths]
                    dict lappend ends ${end}_$key $moved_path
                    lappend row [format %.3f [lindex $moved_path 0]]
                }
            }
        }
        puts [format "loop paths: %-13s %-4s %-8s %8.3f %8.3f %8s %8s %8s %8s" $name $corner $part {*}$row]
        puts [format "loop paths: %-13s %-4s %-8s setup from %s to %s" $name $corner $part {*}[lindex $names 0]]
        puts [format "loop paths: %-13s %-4s %-8s hold from %s to %s" $name $corner $part {*}[lindex $names 1]]
    }

    # Judge the group at both ends
    foreach end {early late} {
        if {![llength [dict get $ends ${end}_setup]] || ![llength [dict get $ends ${end}_hold]]} {
            continue
        }
        lassign [lindex [lsort -real -index 0 [dict get $ends ${end}_setup]] 0] setup setup_start setup_end
        lassign [lindex [lsort -real -index 0 [dict get $ends ${end}_hold]] 0] hold hold_start hold_end
        set result [expr {$setup < 0.0 || $hold < 0.0 ? "FAIL" : "pass"}]
        if {$result eq "FAIL"} {
            incr misses
        }
        set target [expr {$end eq "early" ? $planned - $tolerance : $planned + $tolerance}]
        puts [format "loop paths: %-13s %-4s %-5s end %+.2f ns: setup %.3f hold %.3f ns %s" $name $corner $end \
            $target $setup $hold $result]
        puts [format "loop paths: %-13s %-4s %-5s end setup from %s to %s" $name $corner $end $setup_start $setup_end]
        puts [format "loop paths: %-13s %-4s %-5s end hold from %s to %s" $name $corner $end $hold_start $hold_end]
    }
}

# Check that every path report was written
set in [open $report_file]
set written [regexp -all -line {^Startpoint:} [read $in]]
close $in
if {$written < $reports || $reports < 16} {
    puts "loop paths: FAIL, $written of $reports path reports written to $report_file"
    incr misses
}

if {$misses} {
    puts "loop paths: FAIL, $misses misses at $corner"
    exit 1
}
puts "loop paths: PASS at $corner, reports in $report_file"
