# Galibier-WIS clock report

source flow/settings.tcl
set step [expr {[info exists ::env(CLOCK_STEP)] ? $::env(CLOCK_STEP) : "route"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set tolerance [expr {[info exists ::env(OFFSET_TOLERANCE)] ? $::env(OFFSET_TOLERANCE) : 0.15}]
set capture_limit 0.3
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]
puts "clock report: $step, insertion at most $insertion_limit ns, skew at most $skew_limit ns, offsets within $tolerance ns"

# Skew schedule of the plan: sinks, clock and offset at slow and fast
set groups {
    tx_fifo_read {{u_tx_fifo.* B_CLK} tx_clk {slow -0.9 fast -0.45}}
    tx_fifo_write {{u_tx_fifo.* A_CLK} pcs_clk {slow -0.9 fast -0.45}}
    rx_fifo_write {{u_rx_fifo.* A_CLK} rx_clk {slow -0.9 fast -0.45}}
    rx_fifo_read {{u_rx_fifo.* B_CLK} pcs_clk {slow -0.9 fast -0.45}}
    rx_compaction {{u_rx_payload.compaction_* CLK} rx_clk {slow 0.0 fast 0.0}}
    tx_gearbox {{u_tx_spe_gearbox.read_pointer* CLK u_tx_spe_gearbox.slot* CLK} tx_clk {slow 0.0 fast 0.0}}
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
set block [ord::get_db_block]

# Make both modes and their scenes before any parasitics, which each scene takes from the estimate
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

# Take parasitics from the wires once routed, else from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
puts "clock report: parasitics from the [expr {$routed ? "extracted wires" : "placement"}]"

# Read both modes behind the built trees
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift constraints/galibier_wis.shift.sdc

# Clock arrival at a pin, midway between early and late as sign-off takes it, in ns
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Clock whose rising edge reaches a pin in a scene
proc clock_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp {\((\S+) \^\) r -?[0-9]} $text -> clock]} {
        error "clock report: no clock reaches [get_full_name $pin] in $scene"
    }
    return $clock
}

# Find every sink and its functional domain. Clock gates pass the clock on and are no sinks.
set domains {tx_clk rx_clk pcs_clk hclk}
set sinks {}
foreach clock $domains {
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            continue
        }
        dict set sinks [get_full_name $pin] [list $pin $clock]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        set pin [sta::db_to_sta_pin [$inst findITerm $name]]
        set clock [clock_at $pin slow]
        dict set sinks [get_full_name $pin] [list $pin $clock]
    }
}
puts "clock report: [dict size $sinks] sinks"

# Mark the scheduled sinks
set scheduled {}
dict for {group spec} $groups {
    lassign $spec members clock plan
    set count 0
    foreach {pattern pin_name} $members {
        foreach inst [get_cells -quiet $pattern] {
            set name [get_full_name $inst]/$pin_name
            if {[dict exists $sinks $name]} {
                dict set scheduled $name $group
                incr count
            }
        }
    }
    if {!$count} {
        error "clock report: group $group matches no sink"
    }
    puts "clock report: group $group holds $count sinks"
}

# Measure every sink in each mode and corner
set misses {}
set means {}
puts ""
puts [format "%-6s %-6s %-8s %6s %8s %8s %8s %8s %6s" mode corner domain sinks min mean max skew result]
foreach {mode scene corner} {func slow slow func fast fast shift shift_slow slow shift shift_fast fast} {
    foreach clock $domains {
        set all {}
        set free {}
        dict for {name item} $sinks {
            lassign $item pin domain
            if {$domain ne $clock} {
                continue
            }
            set time [arrival $pin $scene]
            if {$time eq ""} {
                lappend misses "$mode $corner: no clock reaches $name"
                continue
            }
            lappend all $time
            dict set times $mode $corner $name $time
            if {![dict exists $scheduled $name]} {
                lappend free $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
        dict set means $mode $corner $clock $mean
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set skew [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]
        set result pass
        if {$high > $insertion_limit} {
            lappend misses [format "%s %s %s: insertion %.3f ns over %.3f" $mode $corner $clock $high $insertion_limit]
            set result FAIL
        }
        if {$skew > $skew_limit} {
            lappend misses [format "%s %s %s: skew %.3f ns over %.3f" $mode $corner $clock $skew $skew_limit]
            set result FAIL
        }
        puts [format "%-6s %-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f %6s" $mode $corner $clock [llength $all] $low $mean \
            $high $skew $result]
    }
}

# Compare the domain means in shift, which capture shares
puts ""
foreach corner {slow fast} {
    set values [dict values [dict get $means shift $corner]]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set result pass
    if {$spread > $capture_limit} {
        lappend misses [format "capture %s: domain means spread %.3f ns over %.3f" $corner $spread $capture_limit]
        set result FAIL
    }
    puts [format "capture %-4s domain means within %.3f ns (at most %.1f) %s" $corner $spread $capture_limit $result]
}

# Hold each scheduled sink to its planned offset from the domain mean in func
puts ""
puts [format "%-14s %-8s %-6s %6s %8s %8s %6s" group clock corner plan lowest highest result]
dict for {group spec} $groups {
    lassign $spec members clock plan
    foreach corner {slow fast} {
        set offsets {}
        dict for {name member} $scheduled {
            if {$member eq $group} {
                lappend offsets [expr {[dict get $times func $corner $name] - [dict get $means func $corner $clock]}]
            }
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set planned [dict get $plan $corner]
        set result pass
        if {$low < $planned - $tolerance || $high > $planned + $tolerance} {
            lappend misses [format "%s %s: offsets %+.3f to %+.3f ns, plan %+.2f" $group $corner $low $high $planned]
            set result FAIL
        }
        puts [format "%-14s %-8s %-6s %+6.2f %+8.3f %+8.3f %6s" $group $clock $corner $planned $low $high $result]
    }
}

# Fail on any miss
puts ""
if {[llength $misses]} {
    foreach miss $misses {
        puts "clock report: FAIL $miss"
    }
    exit 1
}
puts "clock report: PASS"
