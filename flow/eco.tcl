# Galibier-WIS timing ECO

source flow/settings.tcl
set shift_sdc constraints/galibier_wis.shift.sdc
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff/$design/parasitics"}]
file mkdir $build/reports

# Read both corners and the finished layout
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
read_db $build/final.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make both modes and their scenes before any parasitics
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

# Take sign-off's parasitics of each corner where a run left them, else extract the wires
set spef_read 0
foreach corner {slow fast} {
    set files [glob -nocomplain $spef_dir/*$corner*.spef]
    if {[llength $files] == 1} {
        read_spef -corner $corner [lindex $files 0]
        read_spef -corner shift_$corner [lindex $files 0]
        puts "eco: $corner parasitics from [lindex $files 0]"
        incr spef_read
    }
}
if {$spef_read < 2} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    puts "eco: parasitics extracted from the wires"
}
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc

# Report worst and total slack of each scene
proc report_scenes {label} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set line [format "eco: %-10s %-13s" $scene $label]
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
report_scenes "before"

# Record every cell's master and place, to find the nets that the edits touch
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Skew schedule of the plan, with the loop registers that stay out of the domain means
set macro_offset {slow -0.9 fast -0.45}
set scheduled {}
foreach pattern {u_rx_payload.compaction_* u_tx_spe_gearbox.read_pointer* u_tx_spe_gearbox.slot*} {
    foreach inst [get_cells -quiet $pattern] {
        dict set scheduled [get_full_name $inst] 1
    }
}

# Clock arrival at a pin, midway between early and late, in ns
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "eco: no clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Clock whose rising edge reaches a pin in a scene
proc clock_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp {\((\S+) \^\) r -?[0-9]} $text -> clock]} {
        error "eco: no clock reaches [get_full_name $pin] in $scene"
    }
    return $clock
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

# Place of a cell in microns
proc microns {location} {
    global dbu
    lmap value $location {expr {$value / double($dbu)}}
}

# Put a chain of delay cells in front of some loads, at a given place, that adds up nearest to a delay.
# The delays are those at slow on one load, as the tree stage timed them. The schedule's cells are
# dont_touch, which insertion refuses, so the hold is lifted around each insertion.
proc pad_by {loads delay location name} {
    set step 0
    set remaining $delay
    while {1} {
        set cell ""
        set best [expr {abs($remaining)}]
        foreach {candidate time} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_1 0.12} {
            if {abs($remaining - $time) < $best} {
                set cell $candidate
                set best [expr {abs($remaining - $time)}]
                set cell_time $time
            }
        }
        if {$cell eq ""} {
            return [expr {$delay - $remaining}]
        }
        set held [lmap load $loads {sta::db_inst_to_sta [$load getInst]}]
        foreach cell_held $held {
            unset_dont_touch $cell_held
        }
        set inst [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {sta::db_to_sta_pin $load}] \
            -location $location -buffer_name ${name}_$step -net_name ${name}_net_$step]
        foreach cell_held [concat $held [list [sta::db_inst_to_sta $inst]]] {
            set_dont_touch $cell_held
        }
        set loads [list [$inst findITerm A]]
        set remaining [expr {$remaining - $cell_time}]
        incr step
    }
}

# Measure the macro clock pins against their plan on the routed wires, before any edit, and trim those
# more than 0.1 ns off it. A late pin is cured by delaying its whole tree, an early one by delaying its
# branch in front of its first buffer, where the delay cells see the load they were timed on.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        foreach name {A_CLK B_CLK} {
            set pin [sta::db_to_sta_pin [$inst findITerm $name]]
            dict lappend sram_pins [clock_at $pin slow] [$inst findITerm $name]
        }
    }
}
set pads {}
dict for {clock iterms} $sram_pins {
    set mean [domain_mean $clock slow]
    set errors [lmap iterm $iterms {expr {[arrival [sta::db_to_sta_pin $iterm] slow] - $mean - [dict get $macro_offset slow]}}]
    set late [tcl::mathfunc::max {*}$errors]
    if {$late > 0.1} {
        set driver [$block findInst [lindex [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${clock}_macro_driver*] 0]]
        set loads {}
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isInputSignal] && $iterm ne [$driver findITerm A]} {
                lappend loads $iterm
            }
        }
        lappend pads [list $loads $late [microns [$driver getLocation]] eco_${clock}_tree]
    } else {
        set late 0.0
    }
    foreach iterm $iterms error $errors {
        set early [expr {$late - $error}]
        puts [format "eco: %-48s %-8s %+.3f ns from plan at slow" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock $error]
        if {$early > 0.1} {
            set first [[[$iterm getNet] getFirstOutput] getInst]
            set previous [[[[$first findITerm A] getNet] getFirstOutput] getInst]
            while {![string match *_macro_driver* [$previous getName]] && ![string match *_pad* [$previous getName]]} {
                set first $previous
                set previous [[[[$first findITerm A] getNet] getFirstOutput] getInst]
            }
            set name eco_[string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
            lappend pads [list [list [$first findITerm A]] $early [microns [$first getLocation]] $name]
        }
    }
}

# Take the fill out and open the routes for edits
remove_fillers
global_route -start_incremental

# Delay the late trees and the early branches
foreach pad $pads {
    lassign $pad loads delay location name
    puts [format "eco: %-48s delayed by %.2f ns for %.3f ns" $name [pad_by {*}$pad] $delay]
}

# Repair setup, then the hold misses left on sign-off's wires. The margin is small, because the
# parasitics are sign-off's own, and 0.1 ns here once put over a thousand buffers on scan paths.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.02 -hold_missed_only

# Put a delay cell in front of each capture pin that hold repair left
set left 0
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[get_property $pin is_port]} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
    incr left
}
puts "eco: $left delay cells put in front of pins that hold repair left"

# Give each macro input the hold that it needs with its clock pin at the late end of the tolerance.
# A clock pin that moves later by d takes d off the hold slack of every input on its port, while those
# inputs have several ns of setup slack, so a delay cell in front of each short one costs nothing.
set tolerance 0.15
set hold_guard 0.02
set macro_ports {
    u_tx_fifo.* B tx_clk
    u_tx_fifo.* A pcs_clk
    u_rx_fifo.* A rx_clk
    u_rx_fifo.* B pcs_clk
}
set guarded 0
foreach {pattern port clock} $macro_ports {
    set macros [get_cells -filter "ref_name == $sram_master" $pattern]
    set clock_pins [get_pins -of_objects $macros -filter "name == ${port}_CLK"]
    set inputs [get_pins -of_objects $macros -filter "direction == input && name =~ ${port}_* && name != ${port}_CLK"]
    foreach corner {slow fast} {
        set mean [domain_mean $clock $corner]
        set earliest [tcl::mathfunc::min {*}[lmap pin $clock_pins {expr {[arrival $pin $corner] - $mean}}]]
        set needed [expr {[dict get $macro_offset $corner] + $tolerance - $earliest + $hold_guard}]
        foreach path [find_timing_paths -scenes $corner -path_delay min -to $inputs -slack_max $needed \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [$path pin]
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -buffer_name eco_macro_hold \
                -net_name eco_macro_hold_net
            incr guarded
        }
    }
}
puts "eco: $guarded delay cells put in front of macro inputs for the late end of the tolerance"

# Legalise only what the edits added or resized, with every other cell held in place
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized"

# Take the wires off every net whose pins were added, resized or moved
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets, repair antennas and fill again
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt
puts "eco: [check_wiring] wiring faults"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Report timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes "after"

save_step eco
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/eco.v
