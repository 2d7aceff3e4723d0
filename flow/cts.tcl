# Galibier-WIS clock trees and skew schedule

source flow/settings.tcl
set shift_sdc constraints/galibier_wis.shift.sdc
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]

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
read_db $build/placed.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
read_sdc -mode func $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {tx_clk rx_clk pcs_clk hclk}

# Register means at slow that leave each tree room for its scan_clk feed. pcs_clk stands 0.15 ns above the
# plan, because its far RX branch arrives about 1 ns after the mux and the routed tree comes out faster.
# rx_clk aims 0.1 ns above the plan, because its wide tree loses about 0.13 ns once routed, which spread
# the domain means in capture to 0.32 ns.
set planned_mean {tx_clk 2.2 rx_clk 2.3 pcs_clk 2.15 hclk 1.5}

# Skew schedule: offsets from the domain's mean at slow and fast
set macro_offset {slow -0.9 fast -0.45}
set loop_groups {
    rx_compaction {rx_clk {u_rx_payload.compaction_*} {slow 0.0 fast 0.0}}
    tx_gearbox {tx_clk {u_tx_spe_gearbox.read_pointer* u_tx_spe_gearbox.slot*} {slow 0.0 fast 0.0}}
}

# Clock arrival at a pin, midway between early and late, in ns
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival at a domain's unscheduled register clock pins, leaving out macros and clock gates
proc domain_mean {clock scene} {
    global scheduled
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]] || [dict exists $scheduled [$inst getName]]} {
            continue
        }
        set sum [expr {$sum + [arrival $pin $scene]}]
        incr count
    }
    expr {$sum / $count}
}

# Location of a cell pin or a port in microns
proc pin_location {term} {
    global dbu
    if {[string match *BTerm* $term]} {
        lassign [$term getFirstPinLocation] found x y
    } else {
        lassign [$term getAvgXY] found x y
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Put delay cells in front of some loads, near their driver, while each brings them nearer to the target
proc pad_to {loads probe target scene name} {
    set step 0
    set location [pin_location [[[lindex $loads 0] getNet] getFirstOutput]]
    set reached [eval $probe]
    while {1} {
        set remaining [expr {$target - $reached}]
        set cell ""
        set best [expr {abs($remaining)}]
        dict for {candidate delay} [dict get $::delay_cells $scene] {
            if {abs($remaining - $delay) < $best} {
                set cell $candidate
                set best [expr {abs($remaining - $delay)}]
            }
        }
        if {$cell eq ""} {
            return $reached
        }
        set inst [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {sta::db_to_sta_pin $load}] \
            -location $location -buffer_name ${name}_$step -net_name ${name}_net_$step]
        set loads [list [$inst findITerm A]]
        estimate_parasitics -placement
        set reached [eval $probe]
        incr step
    }
}

# Lay a chain of buffers from a net's driver to one load pin, along the logic band, with a smaller one at the driver
proc lay_branch {source_term load_iterm name spacing approach} {
    global block
    lassign [pin_location $source_term] source_x source_y
    lassign [pin_location $load_iterm] load_x load_y
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set end_y [expr {$load_y > $middle ? $load_y - $approach : $load_y + $approach}]
    set rise [expr {abs($end_y - $source_y)}]
    set length [expr {$rise + abs($load_x - $source_x)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set load [sta::db_to_sta_pin $load_iterm]
    set cells {}
    for {set step $count} {$step >= 0} {incr step -1} {
        set along [expr {$length * $step / $count}]
        if {$along <= $rise} {
            set x $source_x
            set y [expr {$source_y + ($end_y > $source_y ? $along : -$along)}]
        } else {
            set x [expr {$source_x + ($load_x > $source_x ? 1 : -1) * ($along - $rise)}]
            set y $end_y
        }
        set size [expr {$step ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
        set cell [insert_buffer -buffer_cell $size -load_pins [list $load] -location [list $x $y] \
            -buffer_name ${name}_$step -net_name ${name}_net_$step]
        set load [sta::db_to_sta_pin [$cell findITerm A]]
        set cells [linsert $cells 0 $cell]
    }
    return $cells
}

# Find each domain's root, the output of the test clock mux behind its port, size the mux up and keep it at its port
foreach clock $clocks {
    set port_net [[$block findBTerm $clock] getNet]
    set mux_inputs [$port_net getITerms]
    if {[llength $mux_inputs] != 1} {
        error "cts: $clock reaches [llength $mux_inputs] cells instead of its test clock mux"
    }
    set mux [[lindex $mux_inputs 0] getInst]
    $mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
    $mux setPlacementStatus LOCKED
    dict set roots $clock [$mux findITerm X]
    dict set muxes $clock $mux
    puts "cts: $clock root [[[$mux findITerm X] getNet] getName] at [$mux getName]"
}

# Take the macros' clock pins off the trees, to be hung back on branches of their own
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        set clock ""
        dict for {name root} $roots {
            if {[$iterm getNet] eq [$root getNet]} {
                set clock $name
            }
        }
        if {$clock eq ""} {
            error "cts: [$inst getName]/$pin is not on a clock root"
        }
        lappend macro_pins [list $iterm $clock]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# Find the loop registers of the schedule
set scheduled [dict create]
dict for {group spec} $loop_groups {
    lassign $spec clock patterns
    set count 0
    foreach pattern $patterns {
        foreach inst [get_cells -quiet $pattern] {
            if {[get_property $inst is_sequential]} {
                dict set scheduled [get_full_name $inst] $group
                incr count
            }
        }
    }
    if {!$count} {
        error "cts: loop group $group matches no register"
    }
    puts "cts: loop group $group holds $count registers"
}

# Build the register trees from the muxes
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.25 -no_timing
estimate_parasitics -placement

# Read the shift mode only now, so that the tree builder leaves scan_clk alone.
# Its scenes come first, because the SDC measures the mean clock arrival in them.
set ::clock_tree_built 1
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

# Take off the buffers that placement's repair put on scan_clk, where it was still a data net
set scan_port_net [[$block findBTerm scan_clk] getNet]
set repeaters {}
set nets [list $scan_port_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend repeaters [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}
puts "cts: [llength $repeaters] repair buffers taken off scan_clk"

# Feed scan_clk from its south-centre pin to each mux without balancing, as the plan's feeds assume
set trunk_cells {}
foreach clock $clocks {
    set mux [dict get $muxes $clock]
    lassign [pin_location [$mux findITerm A1]] x y
    lassign [pin_location [lindex [$scan_port_net getBTerms] 0]] port_x port_y
    if {abs($x - $port_x) + abs($y - $port_y) > 200.0} {
        set cells [lay_branch [lindex [$scan_port_net getBTerms] 0] [$mux findITerm A1] scan_feed_$clock 600.0 0.0]
        lappend trunk_cells {*}$cells
        puts "cts: scan_clk feed to [$mux getName] through [llength $cells] buffers"
    }
}

# Time the delay cells on one load at each corner
set delay_cells {}
set mux [dict get $muxes tx_clk]
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    set probe [insert_buffer -buffer_cell $cell -net [[[$mux findITerm X] getNet] getName] \
        -location [pin_location [$mux findITerm X]] -buffer_name probe -net_name probe_net]
    estimate_parasitics -placement
    foreach scene {slow fast} {
        set output [arrival [get_pins [$probe getName]/X] $scene]
        dict set delay_cells $scene $cell [expr {$output - [arrival [get_pins [$probe getName]/A] $scene]}]
    }
    remove_buffers [$probe getName]
}
puts "cts: delay cells $delay_cells"

# Give the macro branches of each domain a driver of their own at the mux, and hang each macro clock pin
# on a chain of its own from there, so that the branches load the tree's root with one cell
set branches {}
foreach clock $clocks {
    set pins [lmap item $macro_pins {expr {[lindex $item 1] eq $clock ? [lindex $item 0] : [continue]}}]
    if {![llength $pins]} {
        continue
    }
    set root [dict get $roots $clock]
    foreach iterm $pins {
        $iterm connect [$root getNet]
    }
    set driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $pins {sta::db_to_sta_pin $iterm}] \
        -location [pin_location $root] -buffer_name ${clock}_macro_driver -net_name ${clock}_macro_net]
    lappend trunk_cells $driver
    foreach iterm $pins {
        set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
        set cells [lay_branch [$driver findITerm X] $iterm $name 450.0 40.0]
        lappend trunk_cells {*}$cells
        lappend branches [list $iterm $clock $name $cells]
    }
}

# Route the feeds and branches at double width, which shortens the long ones
create_ndr -name clock_trunk -width *2 -spacing *2
foreach cell $trunk_cells {
    assign_ndr -ndr clock_trunk -net [[[$cell findITerm X] getNet] getName]
}
estimate_parasitics -placement

# Delay each tree behind its mux to the planned register mean, leaving the macro branches out
foreach clock $clocks {
    set root [dict get $roots $clock]
    set loads {}
    foreach iterm [[$root getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match *_macro_driver* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    set mean [pad_to $loads [list domain_mean $clock slow] [dict get $planned_mean $clock] slow ${clock}_pad]
    dict set means $clock [list slow $mean fast [domain_mean $clock fast]]
    puts [format "cts: %-8s register mean %.3f ns at slow, %.3f ns at fast" $clock $mean [dict get $means $clock fast]]
}

# Delay each branch to its planned offset at slow, twice, because each round moves the means a little.
# Aim 0.15 ns early, because the routed trees come out 0.1 to 0.15 ns faster than placed while the branches
# do not, and the branches slow down less than the trees from fast to slow. The ECO trims what is left.
foreach round {1 2} {
    foreach clock $clocks {
        dict set means $clock [list slow [domain_mean $clock slow] fast [domain_mean $clock fast]]
    }
    foreach branch $branches {
        lassign $branch iterm clock name cells
        set target [expr {[dict get $means $clock slow] + [dict get $macro_offset slow] - 0.15}]
        pad_to [list [[lindex $cells 0] findITerm A]] [list arrival [sta::db_to_sta_pin $iterm] slow] $target slow ${name}_pad$round
    }
}

# Report each macro pin and loop group against its plan
proc report_schedule {} {
    global clocks means branches loop_groups scheduled macro_offset
    foreach clock $clocks {
        dict set means $clock [list slow [domain_mean $clock slow] fast [domain_mean $clock fast]]
        puts [format "cts: %-8s register mean %.3f ns at slow, %.3f ns at fast" $clock [dict get $means $clock slow] \
            [dict get $means $clock fast]]
    }
    foreach branch $branches {
        lassign $branch iterm clock name cells
        set pin [sta::db_to_sta_pin $iterm]
        puts [format "cts: %-48s %-8s offset %+.3f ns at slow, %+.3f ns at fast, plan %+.2f and %+.2f" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock \
            [expr {[arrival $pin slow] - [dict get $means $clock slow]}] [expr {[arrival $pin fast] - [dict get $means $clock fast]}] \
            [dict get $macro_offset slow] [dict get $macro_offset fast]]
    }
    dict for {group spec} $loop_groups {
        lassign $spec clock patterns plan
        foreach scene {slow fast} {
            set offsets {}
            dict for {name member} $scheduled {
                if {$member eq $group} {
                    set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
                    lappend offsets [expr {[arrival $pin $scene] - [dict get $means $clock $scene]}]
                }
            }
            puts [format "cts: %-14s %-4s offsets %+.3f to %+.3f ns, plan %+.2f" $group $scene \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [dict get $plan $scene]]
        }
    }
}
report_schedule

# Keep repair off the schedule's own cells
foreach inst [get_cells {*_pad*_* *_macro_driver* scan_feed_* *_A_CLK_* *_B_CLK_*}] {
    set_dont_touch $inst
}

# Legalise the new cells
detailed_placement
check_placement

# Report worst and total slack of each scene
proc report_scenes {label} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set line [format "cts: %-10s %-13s" $scene $label]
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
        }
        puts $line
    }
}

# Time the propagated trees against the port budgets, now measured from the mean arrivals
estimate_parasitics -placement
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
report_scenes "before repair"

# Repair setup, then hold with room for the SRAM inputs
repair_timing -setup -skip_pin_swap -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Report timing and the schedule after repair
estimate_parasitics -placement
report_scenes "after repair"
report_schedule
report_design_area

save_step cts
