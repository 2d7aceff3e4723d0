# Release 1.3 ECO connections

source release_1_3/eco_settings.tcl
source release_1_3/eco_wires.tcl
source release_1_3/eco_guards.tcl
file mkdir $run_dir

# Read the routed 1.2 layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $start_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: start layout $start_layout, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Record the start for the guards
write_start_records $block $run_dir

# Drivers, loads and places
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName] has no net on $pin"
    }
    $iterm getNet
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] drives no net"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# Place of a pin, in database units
proc pin_place {iterm} {
    lrange [$iterm getAvgXY] 1 2
}

proc mean_place {places} {
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    list [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]
}

proc inst_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc microns {value} {
    global dbu
    format %.1f [expr {double($value) / $dbu}]
}

# Distance from a place to the nearest shape of a net on Metal2 or Metal3, where a branch can land
proc landing_distance {net place} {
    lassign $place x y
    set best 1e18
    foreach path [wire_paths $net] {
        foreach box [lindex $path 1] {
            lassign $box layer x1 y1 x2 y2
            if {$layer in {Metal2 Metal3}} {
                set best [expr {min($best, max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2))}]
            }
        }
    }
    if {$best == 1e18} {
        foreach iterm [$net getITerms] {
            set best [expr {min($best, [distance [pin_place $iterm] $place])}]
        }
    }
    return $best
}

# Nearest net with room for one more load, of those given
proc nearest_with_room {nets place what} {
    global fanout_limit
    set best ""
    set best_distance 1e18
    foreach net $nets {
        if {[load_count $net] >= $fanout_limit} {
            continue
        }
        set reach [landing_distance $net $place]
        if {$reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    if {$best eq ""} {
        error "eco: no $what has room for another load"
    }
    puts "eco: $what [$best getName] with [load_count $best] loads, [microns $best_distance] um away"
    return $best
}

# Register by its name without the synthesis suffix
proc find_register {name} {
    global block
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "[string map {[ {\\\[} ] {\\\]}} $name]\$_*"]
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $name"
    }
    $block findInst [lindex $found 0]
}

# Nets that a root net reaches through buffers and inverter pairs, with the parity of the inverters passed
proc buffered_nets {root} {
    set found [list $root 0]
    set pending [list $root 0]
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [master_of $inst]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set next [output_net $inst]
                set next_parity [expr {[string match sg13g2_inv_* $master] ? !$parity : $parity}]
                lappend found $next $next_parity
                lappend pending $next $next_parity
            }
        }
    }
    return $found
}

# Root of a net through buffers and inverters, and the parity from the root
proc buffer_root {net} {
    set parity 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net $parity]
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match sg13g2_buf_* $master]} {
            set net [input_net $inst A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [input_net $inst A]
            set parity [expr {!$parity}]
        } else {
            return [list $net $parity]
        }
    }
}

# Copies of a signal with its own polarity, the signal's net included
proc signal_copies {net} {
    lassign [buffer_root $net] root parity
    set copies {}
    foreach {copy copy_parity} [buffered_nets $root] {
        if {$copy_parity == $parity} {
            lappend copies $copy
        }
    }
    return $copies
}

# Leaf nets of a clock tree below a net: the nets of its buffers that reach register clock pins
proc clock_leaves {root} {
    set leaves {}
    foreach {net parity} [buffered_nets $root] {
        if {$parity} {
            continue
        }
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*lgcp* [master_of [$iterm getInst]]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Spare cells by type and cluster, and the cells that the ECO takes
set spares {}
set cluster_boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z]+)([0-9]+)$} [$inst getName] -> cluster type index]} {
        dict lappend spares $type $inst
        set box [$inst getBBox]
        if {[dict exists $cluster_boxes $cluster]} {
            lassign [dict get $cluster_boxes $cluster] x1 y1 x2 y2
            dict set cluster_boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set used {}

# Metal2 shapes over each cluster, with their nets. A spare pin is reached by a Via1 from Metal2, so a 1.2 wire
# on Metal2 over it, a tie wire that still joins other spares included, can shut it in: a first trial left 24
# shorts and spacing faults at such pins.
set grid [expr {50 * $dbu}]
set grid_clusters {}
dict for {cluster box} $cluster_boxes {
    lassign $box x1 y1 x2 y2
    for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
        for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
            dict lappend grid_clusters $gx,$gy $cluster
        }
    }
}
set cluster_metal2 {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach path [wire_paths $net] {
        foreach box [lindex $path 1] {
            lassign $box layer x1 y1 x2 y2
            if {$layer ne "Metal2"} {
                continue
            }
            set seen {}
            for {set gx [expr {$x1 / $grid}]} {$gx <= $x2 / $grid} {incr gx} {
                for {set gy [expr {$y1 / $grid}]} {$gy <= $y2 / $grid} {incr gy} {
                    if {![dict exists $grid_clusters $gx,$gy]} {
                        continue
                    }
                    foreach cluster [dict get $grid_clusters $gx,$gy] {
                        lassign [dict get $cluster_boxes $cluster] cx1 cy1 cx2 cy2
                        if {$cluster ni $seen && $x1 <= $cx2 && $cx1 <= $x2 && $y1 <= $cy2 && $cy1 <= $y2} {
                            dict lappend cluster_metal2 $cluster [list [$net getName] {*}[lrange $box 1 end]]
                            lappend seen $cluster
                        }
                    }
                }
            }
        }
    }
}

# Whether a Via1 on the Metal2 grid fits in a pin, with the least Metal2 spacing to every given box
proc pin_reachable {iterm obstacles} {
    set spacing 210
    foreach pin [pin_boxes $iterm] {
        lassign $pin layer x1 y1 x2 y2
        if {$layer ne "Metal1"} {
            continue
        }
        for {set x [expr {($x1 / 480 + 1) * 480}]} {$x <= $x2} {incr x 480} {
            for {set y [expr {($y1 / 420 + 1) * 420}]} {$y <= $y2} {incr y 420} {
                set pad [list [expr {$x - 100 - $spacing}] [expr {$y - 145 - $spacing}] \
                    [expr {$x + 100 + $spacing}] [expr {$y + 145 + $spacing}]]
                set free 1
                foreach box $obstacles {
                    lassign $box bx1 by1 bx2 by2
                    if {$bx1 < [lindex $pad 2] && [lindex $pad 0] < $bx2 && $by1 < [lindex $pad 3] && [lindex $pad 1] < $by2} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Whether the pins of some spares of one cluster that the ECO connects can be reached once their tie wires are
# cut. The Metal2 of other nets counts as it stands, that of the spares' tie nets as it stays once every pin taken
# off them so far, and these, is cut away. Cells are chained to their tie cell from the west end of the cluster, so
# a cell can be reached only once the cells of its tie net west of it are taken too.
proc group_reachable {cells} {
    global block cluster_metal2 lost
    regexp {^spare_([0-9]+)_} [[lindex $cells 0 0] getName] -> cluster
    set freed {}
    set taken {}
    foreach cell $cells {
        lassign $cell inst pins
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            lappend taken $iterm
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_*_tie* [$net getName]]} {
                dict lappend freed [$net getName] [pin_boxes $iterm]
            }
        }
    }
    set obstacles {}
    if {[dict exists $cluster_metal2 $cluster]} {
        foreach item [dict get $cluster_metal2 $cluster] {
            if {![dict exists $freed [lindex $item 0]]} {
                lappend obstacles [lrange $item 1 end]
            }
        }
    }
    dict for {name boxes} $freed {
        set net [$block findNet $name]
        set removed [concat $boxes [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]]
        set remaining {}
        foreach iterm [$net getITerms] {
            if {$iterm ni $taken} {
                lappend remaining [pin_boxes $iterm]
            }
        }
        foreach path [cut_and_patch [wire_paths $net] $removed $remaining [expr {[llength $remaining] <= 1}]] {
            foreach box [lindex $path 1] {
                if {[lindex $box 0] eq "Metal2"} {
                    lappend obstacles [lrange $box 1 end]
                }
            }
        }
    }
    foreach iterm $taken {
        if {![pin_reachable $iterm $obstacles]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

# First assignment of a cluster's spares to the items, in name order, whose pins can all be reached
proc reachable_choice {items choices picked functions cluster} {
    if {[llength $picked] == [llength $items]} {
        set shut [group_reachable $picked]
        if {$shut ne ""} {
            puts "eco: cluster $cluster passed over for $functions, $shut is shut in by Metal2"
            return {}
        }
        return $picked
    }
    set index [llength $picked]
    set pins [lindex $items $index 1]
    foreach inst [lindex $choices $index] {
        if {$inst in [lmap cell $picked {lindex $cell 0}]} {
            continue
        }
        set found [reachable_choice $items $choices [concat $picked [list [list $inst $pins]]] $functions $cluster]
        if {[llength $found]} {
            return $found
        }
    }
    return {}
}

# Take a group of spares from the nearest cluster that has them all unused and reachable. Each item names a cell
# type, the pins that the ECO connects and the cell's function.
proc take_spares {place items {reach_limit 1e18}} {
    global spares used cluster_boxes
    set clusters {}
    dict for {cluster box} $cluster_boxes {
        lassign $box x1 y1 x2 y2
        lappend clusters [list $cluster [distance [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] $place]]
    }
    set functions [join [lmap item $items {lindex $item 2}] ", "]
    foreach candidate [lsort -integer -index 1 $clusters] {
        lassign $candidate cluster reach
        if {$reach > $reach_limit} {
            return {}
        }
        set choices {}
        foreach item $items {
            set choice {}
            foreach inst [dict get $spares [lindex $item 0]] {
                if {[string match spare_${cluster}_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
                    lappend choice $inst
                }
            }
            lappend choices [lsort -command compare_names $choice]
        }
        set cells [reachable_choice $items $choices {} $functions $cluster]
        if {![llength $cells]} {
            continue
        }
        foreach cell $cells item $items {
            set inst [lindex $cell 0]
            dict set used [$inst getName] [list [lindex $item 0] [lindex $item 2]]
            puts "eco: [$inst getName] ([master_of $inst]) for [lindex $item 2], [microns $reach] um from the anchor"
        }
        return [lmap cell $cells {lindex $cell 0}]
    }
    error "eco: no cluster has the spares for $functions"
}

# Record of every net that the ECO changes: its start shapes, the pins it gains and the pins it loses
set changes {}
set gained {}
set lost {}

proc remember {net} {
    global changes
    if {![dict exists $changes [$net getName]]} {
        dict set changes [$net getName] start [lindex [wire_shapes $net] 0]
        dict set changes [$net getName] cut {}
        dict set changes [$net getName] patch {}
    }
}

# Connect a pin to a net, taking it off the tie or net it had
proc join_pin {inst pin net} {
    global gained lost
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        remember $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        dict lappend lost [$old getName] [pin_boxes $iterm]
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    remember $net
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict lappend gained [$net getName] "[$inst getName]/$pin"
}

# New net for a spare's output
proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco: a net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    remember $net
    return $net
}

proc drive {inst pin name} {
    set net [new_net $name]
    join_pin $inst $pin $net
    return $net
}

# Find the 1.2 nets that the change joins

# TX_C2 write: each register bit takes its D input from an a22oi, through an inverter, whose B1 input is the
# buffered write enable and whose B2 input is the write data bit
set c2_register [find_register {u_regs.tx_c2[0]}]
set c2_select [[driver_of [input_net [[driver_of [input_net $c2_register D]] getInst] A]] getInst]
if {[master_of $c2_select] ne "sg13g2_a22oi_1" || [input_net $c2_select A2] ne [output_net $c2_register]} {
    error "eco: u_regs.tx_c2\[0\] does not take its data as the ECO expects"
}
set write_enable [input_net $c2_select B1]
set c2_places [lmap bit {0 1 2 3 4 5 6 7} {inst_place [find_register "u_regs.tx_c2\[$bit\]"]}]
set register_anchor [mean_place $c2_places]

# TX_C2 read: the read mux takes u_regs.tx_c2[0] in an a22oi whose A1 input is the buffered address decode
set c2_read ""
foreach iterm [loads_of [output_net $c2_register]] {
    set inst [$iterm getInst]
    if {$inst ne $c2_select && [master_of $inst] eq "sg13g2_a22oi_1" && [[$iterm getMTerm] getName] eq "A2"} {
        set c2_read $inst
    }
}
if {$c2_read eq ""} {
    error "eco: no read mux cell takes u_regs.tx_c2\[0\]"
}
set read_select [input_net $c2_read A1]

# Read data bit 8 is captured from an a22oi whose A2 input is low while any read term of the bit is set
set read_capture [find_register {u_ahb.ahb_hrdata[8]}]
set read_gate [[driver_of [input_net $read_capture D]] getInst]
set read_terms [input_net $read_gate A2]
if {[master_of $read_gate] ne "sg13g2_a22oi_1" || [master_of [[driver_of $read_terms] getInst]] ne "sg13g2_nor2_1"} {
    error "eco: read data bit 8 is not gathered as the ECO expects"
}

# B1 bit 0 enters the overhead word at an a22oi's B1 input, the one load of u_tx_frame_builder.u_bip.b1[0]
# that is neither its own hold loop nor a scan input
set b1_register [find_register {u_tx_frame_builder.u_bip.b1[0]}]
set b1_net [output_net $b1_register]
set b1_loop [[driver_of [input_net $b1_register D]] getInst]
set b1_overhead {}
foreach iterm [loads_of $b1_net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "SCD" && $inst ne $b1_loop && [input_net $b1_loop B1] ne [output_net $inst]} {
        lappend b1_overhead $iterm
    }
}
if {[llength $b1_overhead] != 1 || [master_of [[lindex $b1_overhead 0] getInst]] ne "sg13g2_a22oi_1"} {
    error "eco: B1 bit 0 reaches [llength $b1_overhead] overhead cells instead of one a22oi"
}
set b1_overhead [lindex $b1_overhead 0]

# PLM: defect_raw[6] takes its D input from an a21oi whose B1 input is high when the raw defects update and the
# accepted label equals the expected one
set plm_register [find_register {u_regs.defect_raw[6]}]
set plm_gate [[driver_of [input_net $plm_register D]] getInst]
set labels_equal [input_net $plm_gate B1]
if {[master_of $plm_gate] ne "sg13g2_a21oi_1" || [master_of [[driver_of $labels_equal] getInst]] ne "sg13g2_nor4_2"} {
    error "eco: u_regs.defect_raw\[6\] is not set as the ECO expects"
}
set plm_anchor [inst_place [[driver_of $labels_equal] getInst]]
foreach bit {0 1 2 3 4 5 6 7} {
    set accepted($bit) [output_net [find_register "u_regs.c2_accepted\[$bit\]"]]
}

# Flops of the held and the transmitter's C2, whose clocks, reset and places the new flops share
set held_register [find_register {u_cdc.config_held_c2[0]}]
set transmit_register [find_register {u_cdc.tx_c2[0]}]
set held_anchor [mean_place [lmap bit {0 1 2 3 4 5 6 7} {inst_place [find_register "u_cdc.config_held_c2\[$bit\]"]}]]
set transmit_anchor [mean_place [lmap bit {0 1 2 3 4 5 6 7} {inst_place [find_register "u_cdc.tx_c2\[$bit\]"]}]]

# Register of bit 8 at hclk, and its write enable
lassign [take_spares $register_anchor {
    {flop {CLK D SCD SCE RESET_B Q} u_regs.b1_insert}
    {mux {A0 A1 S X} "u_regs.b1_insert write enable"}
}] register enable
set insert [drive $register Q u_regs.b1_insert]
drive $enable X u_regs.b1_insert_next
join_pin $register D [$block findNet u_regs.b1_insert_next]
join_pin $enable A0 $insert
join_pin $enable S [nearest_with_room [signal_copies $write_enable] [inst_place $enable] "TX_C2 write enable"]
set data_bit [[$block findBTerm {ahb_hwdata[8]}] getNet]
set data_copies [lmap net [signal_copies $data_bit] {expr {$net eq $data_bit ? [continue] : $net}}]
join_pin $enable A1 [nearest_with_room $data_copies [inst_place $enable] "write data bit 8"]

# Held copy on the configuration launch gate's clock, with no reset, so its reset pin stays on its tie
set held [take_spares $held_anchor {{flop {CLK D SCD SCE Q} u_cdc.config_held_b1_insert}}]
join_pin $held D $insert
set held_insert [drive $held Q u_cdc.config_held_b1_insert]

# Transmitter's copy on the configuration capture gate's clock, reset by the transmitter's reset
set transmit [take_spares $transmit_anchor {{flop {CLK D SCD SCE RESET_B Q} u_cdc.tx_b1_insert}}]
join_pin $transmit D $held_insert
set transmit_insert [drive $transmit Q u_cdc.tx_b1_insert]

# Invert B1 bit 0 on its way into the overhead word
set inverter [take_spares [pin_place $b1_overhead] {{xor {A B X} "u_tx_frame_builder.b1_sent[0]"}}]
join_pin $inverter A $b1_net
join_pin $inverter B $transmit_insert
set b1_sent [drive $inverter X {u_tx_frame_builder.b1_sent\[0\]}]
join_pin [$b1_overhead getInst] [[$b1_overhead getMTerm] getName] $b1_sent

# Read term of bit 8, which clears the gathered "no term" level while TX_C2 is read with the bit set. The second
# NOR has both inputs on one net and inverts it.
lassign [take_spares [inst_place $read_gate] {
    {nand {A B Y} "TX_C2 read of bit 8"}
    {nand {A B Y} "read data bit 8 set"}
    {nor {A B Y} "read data bit 8 clear"}
}] read_select_gate read_set read_clear
join_pin $read_select_gate A [nearest_with_room [signal_copies $read_select] [inst_place $read_select_gate] \
    "TX_C2 read select"]
join_pin $read_select_gate B $insert
drive $read_select_gate Y u_regs.read_data_8_tx_c2
join_pin $read_set A $read_terms
join_pin $read_set B [$block findNet u_regs.read_data_8_tx_c2]
drive $read_set Y u_regs.read_data_8_set
join_pin $read_clear A [$block findNet u_regs.read_data_8_set]
join_pin $read_clear B [$block findNet u_regs.read_data_8_set]
set read_none [drive $read_clear Y u_regs.read_data_8_none]
join_pin $read_gate A2 $read_none

# PLM term: an accepted label of 01h counts as equal. With bits 7 to 2 zero and bit 0 set, the update strobe takes
# the place of the comparison, and bit 1 set keeps the comparison. Each O21AI keeps its B1 input on its tie, high,
# and serves as a NOR.
lassign [take_spares $plm_anchor {
    {nand {A B Y} "accepted C2 bits 7 to 4 not zero"}
    {nand {A B Y} "accepted C2 bits 3 and 2 not zero or bit 0 clear"}
    {nor {A B Y} "accepted C2 bits 7 and 6 zero"}
    {nor {A B Y} "accepted C2 bits 5 and 4 zero"}
    {oai {A1 A2 Y} "accepted C2 bits 3 and 2 zero"}
    {mux {A0 A1 S X} "raw defect update when labels equal or C2 is 01h or 03h"}
}] upper_set lower_not zero_76 zero_54 zero_32 update_mux
lassign [take_spares $plm_anchor {
    {oai {A1 A2 Y} "accepted C2 01h or 03h"}
    {mux {A0 A1 S X} "raw defect update when labels equal or C2 is 01h"}
}] equipped bit1_mux
foreach {gate first second name} [list $zero_76 A 7 u_regs.label_zero_7_6 $zero_76 B 6 {} \
        $zero_54 A 5 u_regs.label_zero_5_4 $zero_54 B 4 {} $zero_32 A1 3 u_regs.label_zero_3_2 $zero_32 A2 2 {}] {
    join_pin $gate $first $accepted($second)
    if {$name ne ""} {
        drive $gate Y $name
    }
}
join_pin $upper_set A [$block findNet u_regs.label_zero_7_6]
join_pin $upper_set B [$block findNet u_regs.label_zero_5_4]
drive $upper_set Y u_regs.label_upper_set
join_pin $lower_not A [$block findNet u_regs.label_zero_3_2]
join_pin $lower_not B $accepted(0)
drive $lower_not Y u_regs.label_lower_not_one
join_pin $equipped A1 [$block findNet u_regs.label_upper_set]
join_pin $equipped A2 [$block findNet u_regs.label_lower_not_one]
drive $equipped Y u_regs.label_equipped
set update [nearest_with_room [signal_copies [output_net [find_register u_regs.raw_update]]] [inst_place $update_mux] \
    "raw defect update"]
join_pin $update_mux S [$block findNet u_regs.label_equipped]
join_pin $update_mux A0 $labels_equal
join_pin $update_mux A1 $update
drive $update_mux X u_regs.label_update_equipped
join_pin $bit1_mux S $accepted(1)
join_pin $bit1_mux A0 [$block findNet u_regs.label_update_equipped]
join_pin $bit1_mux A1 $labels_equal
set no_mismatch [drive $bit1_mux X u_regs.label_no_mismatch]
join_pin $plm_gate B1 $no_mismatch

# Clock, reset and scan_en of the new flops
# Each flop takes the nearest net with room for one more load: a clock leaf of its own tree, or a copy of its
# reset. Every scan_en leaf of 1.2 drives eight pins already, so scan_en comes from a net above the leaves.
set hclk_root [lindex [buffer_root [input_net $c2_register CLK]] 0]
set launch_root [lindex [buffer_root [input_net $held_register CLK]] 0]
set capture_root [lindex [buffer_root [input_net $transmit_register CLK]] 0]
join_pin $register CLK [nearest_with_room [clock_leaves $hclk_root] [inst_place $register] "hclk leaf"]
join_pin $held CLK [nearest_with_room [clock_leaves $launch_root] [inst_place $held] "configuration launch leaf"]
join_pin $transmit CLK [nearest_with_room [clock_leaves $capture_root] [inst_place $transmit] \
    "configuration capture leaf"]
join_pin $register RESET_B [nearest_with_room [signal_copies [input_net $c2_register RESET_B]] \
    [inst_place $register] "hresetn copy"]
join_pin $transmit RESET_B [nearest_with_room [signal_copies [input_net $transmit_register RESET_B]] \
    [inst_place $transmit] "tx_rst_n copy"]

set scan_upper {}
foreach {net parity} [buffered_nets [[$block findBTerm scan_en] getNet]] {
    set loads [loads_of $net]
    if {[llength $loads] && [llength [lmap iterm $loads {expr {[string match sg13g2_buf_* [master_of [$iterm getInst]]] \
            ? [continue] : $iterm}}]] == 0} {
        lappend scan_upper $net
    }
}
set scan_buffers {}
foreach flop [list $register $held $transmit] {
    set source [nearest_with_room $scan_upper [inst_place $flop] "scan_en net above the leaves"]
    if {[landing_distance $source [inst_place $flop]] > $long_branch * $dbu} {
        regexp {^spare_([0-9]+)_} [$flop getName] -> cluster
        if {![dict exists $scan_buffers $cluster]} {
            set buffer [take_spares [inst_place $flop] [list [list buf {A X} "scan_en of [$flop getName]"]] \
                [expr {$long_branch * $dbu}]]
            if {$buffer eq ""} {
                puts "eco: no buffer within reach of [$flop getName], which takes scan_en from\
                    [$source getName] directly"
                dict set scan_buffers $cluster $source
            } else {
                join_pin $buffer A $source
                dict set scan_buffers $cluster [drive $buffer X scan_enable_spare_$cluster]
            }
        }
        set source [dict get $scan_buffers $cluster]
    }
    join_pin $flop SCE $source
}

# Read the 1.2 chains
set chains {}
set chain_clocks {}
set handle [open $start_chains]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock position instance
    dict lappend chains $chain $instance
    dict set chain_clocks $chain $clock
}
close $handle

# Put each new flop into a chain of its clock, at the link that it lengthens least. The flop takes the scan
# input of the link's second flop, which then takes the new flop's output.
proc insert_in_chain {flop clock} {
    global block chains chain_clocks
    set place [inst_place $flop]
    set best {}
    set best_cost 1e18
    dict for {chain members} $chains {
        if {[dict get $chain_clocks $chain] ne $clock} {
            continue
        }
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set first [inst_place [$block findInst [lindex $members $index]]]
            set second [inst_place [$block findInst [lindex $members $index+1]]]
            set cost [expr {[distance $first $place] + [distance $place $second] - [distance $first $second]}]
            if {$cost < $best_cost} {
                set best [list $chain $index]
                set best_cost $cost
            }
        }
    }
    lassign $best chain index
    set members [dict get $chains $chain]
    set next [$block findInst [lindex $members $index+1]]
    join_pin $flop SCD [input_net $next SCD]
    join_pin $next SCD [output_net $flop]
    dict set chains $chain [linsert $members $index+1 [$flop getName]]
    puts "eco: [$flop getName] put into chain $chain ($clock) after [lindex $members $index],\
        [microns $best_cost] um longer"
}
insert_in_chain $register hclk
insert_in_chain $held hclk
insert_in_chain $transmit tx_clk

# Cut the branches of the pins that left their nets, keeping the pins that the wire reaches
dict for {name removed} $lost {
    set net [$block findNet $name]
    set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    set pins {}
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new_pins} {
            lappend pins [pin_boxes $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins [lmap box [$bpin getBoxes] {
                list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        }
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    lassign [cut_branches $net $removed $pins [expr {[llength $pins] <= 1 && ![llength $new_pins]}]] dropped patched
    $net setDoNotTouch $held
    puts "eco: [llength $removed] pins taken off $name, $dropped paths of its wire cut, $patched patched to the least area"
}
dict for {name change} $changes {
    set now [lindex [wire_shapes [$block findNet $name]] 0]
    lassign [multiset_difference [dict get $change start] $now] cut patch
    dict set changes $name cut $cut
    dict set changes $name patch $patch
}

# Inject a fault for the guard test
set eco_session connect
if {[info exists ::env(ECO_FAULT)]} {
    source release_1_3/eco_fault.tcl
}

# Guards
set guard_failures 0
check_cells $block $run_dir
check_wires $block $run_dir $changes {}
check_fanout $block $fanout_limit
set spare_count [dict size $used]
puts "eco: [dict size $used] spare cells used, at most $spare_budget; [dict size $changes] nets changed,\
    at most $reroute_limit"
if {$spare_count > $spare_budget || [dict size $changes] > $reroute_limit} {
    incr guard_failures
}
if {$guard_failures} {
    error "eco: $guard_failures guards failed, the connections are not written"
}

# Write the connected layout, the changes and the nets to route
write_db $run_dir/connect.odb
write_def $run_dir/connect.def
set handle [open $run_dir/changes.tcl w]
puts $handle [list set changes $changes]
close $handle
set route {}
dict for {name pins} $gained {
    set net [$block findNet $name]
    set landing [expr {[llength [dict get $changes $name start]] ? "landing" : "new"}]
    dict set route $name [list $landing $pins]
}
set handle [open $run_dir/route.tcl w]
puts $handle [list set route_nets $route]
close $handle

# Write the spares used and the chains
set handle [open $build/spares_used.csv w]
puts $handle "# Spare cells used by the release 1.3 ECO, generated by release_1_3/eco_connect.tcl"
puts $handle "# Columns: instance, cluster, cell type, function"
puts $handle "instance,cluster,type,function"
foreach name [lsort -dictionary [dict keys $used]] {
    regexp {^spare_([0-9]+)_} $name -> cluster
    lassign [dict get $used $name] type function
    puts $handle "$name,$cluster,[master_of [$block findInst $name]],$function"
}
close $handle
set handle [open $build/scan_chains.tsv w]
puts $handle "chain\tclock\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        puts $handle "$chain\t[dict get $chain_clocks $chain]\t$position\t$member"
        incr position
    }
}
close $handle
puts "eco: wrote $run_dir/connect.odb, [dict size $route] nets to route"
