# Galibier-WIS skew schedule margins

source flow/settings.tcl
set step [expr {[info exists ::env(MARGIN_STEP)] ? $::env(MARGIN_STEP) : "final"}]
set tolerance [expr {[info exists ::env(OFFSET_TOLERANCE)] ? $::env(OFFSET_TOLERANCE) : 0.15}]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]
puts "schedule margin: $step, offsets moved to either end of +-$tolerance ns"

# Macro clock pin groups: instances, clock pin, clock and planned offset at slow and fast
set groups {
    tx_fifo_read {u_tx_fifo.* B_CLK tx_clk {slow -0.9 fast -0.45}}
    tx_fifo_write {u_tx_fifo.* A_CLK pcs_clk {slow -0.9 fast -0.45}}
    rx_fifo_write {u_rx_fifo.* A_CLK rx_clk {slow -0.9 fast -0.45}}
    rx_fifo_read {u_rx_fifo.* B_CLK pcs_clk {slow -0.9 fast -0.45}}
}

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
set ::clock_tree_built 1
read_sdc $func_sdc

# Clock arrival at a pin, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "schedule margin: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival at the clock pins of a domain's flops, leaving out macros and clock gates as the clock report does
proc domain_mean {clock corner} {
    set sum 0.0
    set count 0
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
            continue
        }
        set sum [expr {$sum + [arrival [get_pins -of_objects $cell -filter "name == CLK"] $corner]}]
        incr count
    }
    expr {$sum / $count}
}

# Worst slack of the paths that end at or start from a set of pins
proc worst_slack {side corner args} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return ""
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# Move each group to both ends of its tolerance and see what slack is left
set misses 0
puts [format "%-14s %-4s %7s %7s %7s %8s %8s %8s %8s %s" group corner offset early late in_setup in_hold out_setup out_hold result]

# Format a slack, or a dash where no path exists
proc slack_text {slack} {
    expr {$slack eq "" ? "-" : [format %.3f $slack]}
}
foreach {group spec} $groups {
    lassign $spec pattern clock_pin clock plan
    set macros [get_cells -hierarchical -filter "ref_name == $sram_master" $pattern]
    set clock_pins [get_pins -of_objects $macros -filter "name == $clock_pin"]
    set side [string index $clock_pin 0]
    set input_pins [get_pins -of_objects $macros -filter "direction == input && name =~ ${side}_* && name != $clock_pin"]
    set output_pins [get_pins -of_objects $macros -filter "direction == output && name =~ ${side}_DOUT*"]
    foreach corner {slow fast} {
        set mean [domain_mean $clock $corner]
        set offsets [lmap pin $clock_pins {expr {[arrival $pin $corner] - $mean}}]
        set planned [dict get $plan $corner]

        # Moving a macro clock later costs hold into the macro and setup out of it, earlier costs setup into it
        set late [expr {$planned + $tolerance - [tcl::mathfunc::min {*}$offsets]}]
        set early [expr {[tcl::mathfunc::max {*}$offsets] - ($planned - $tolerance)}]
        set in_setup [worst_slack max $corner -to $input_pins]
        set in_hold [worst_slack min $corner -to $input_pins]
        set out_setup ""
        set out_hold ""
        if {[llength $output_pins]} {
            set out_setup [worst_slack max $corner -through $output_pins]
            set out_hold [worst_slack min $corner -through $output_pins]
        }
        set result pass
        if {$in_hold ne "" && $in_hold < $late} {
            set result "FAIL hold into the macro"
        }
        if {$in_setup ne "" && $in_setup < $early} {
            set result "FAIL setup into the macro"
        }
        if {$out_setup ne "" && $out_setup < $late} {
            set result "FAIL setup of the read data"
        }
        if {$out_hold ne "" && $out_hold < $early} {
            set result "FAIL hold of the read data"
        }
        if {$result ne "pass"} {
            incr misses
        }
        puts [format "%-14s %-4s %7.3f %7.3f %7.3f %8s %8s %8s %8s %s" $group $corner [tcl::mathfunc::min {*}$offsets] \
            $early $late [slack_text $in_setup] [slack_text $in_hold] [slack_text $out_setup] [slack_text $out_hold] $result]
    }
}

if {$misses} {
    puts "schedule margin: FAIL, $misses group corners lack the slack to move to an end of the tolerance"
    exit 1
}
puts "schedule margin: PASS"
