# Release 1.4 ECO connections

source release_1_4/eco_settings.tcl
source release_1_3/eco_wires.tcl
source release_1_3/eco_guards.tcl
file mkdir $run_dir

# Read the routed 1.3 layout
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

# Spares that the 1.3 ECO took stay where they are
set handle [open $start_spares]
foreach line [split [read $handle] \n] {
    if {[regexp {^(spare_[^,]+),([0-9]+),([^,]+),(.*)$} $line -> name cluster master function]} {
        dict set used $name [list earlier "$function (release 1.3)"]
    }
}
close $handle
set earlier_count [dict size $used]
puts "eco: $earlier_count spares used by release 1.3"

# Metal2 shapes over each cluster, with their nets. A spare pin is reached by a Via1 from Metal2, so a wire of
# the start layout on Metal2 over it, a tie wire that still joins other spares included, can shut it in: a first trial left 24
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


# Find the launch inverter: the load of the framer's tick whose output reaches the status and report requests.
# Each of its loads must also read a request or an acknowledge of those two handshakes, so that moving its input
# moves the launches alone.
set frame_tick [output_net [find_register u_rx_framer.rx_frame_tick]]
set launch_inverter ""
foreach iterm [loads_of $frame_tick] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [master_of $inst]]} {
        set reaches {}
        foreach load [loads_of [output_net $inst]] {
            set gate [$load getInst]
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [regexp \
                        {^u_cdc\.(status|report)_(request|acknowledge_synced|acknowledge)|u_cdc\.u_(status|report)_acknowledge_sync\.stage\[1\]$} \
                        [string map {\\ ""} [[$input getNet] getName]]]} {
                    lappend reaches [$gate getName]
                    break
                }
            }
        }
        set load_count [llength [loads_of [output_net $inst]]]
        if {$load_count && [llength $reaches] == $load_count} {
            set launch_inverter $inst
        }
    }
}
if {$launch_inverter eq ""} {
    error "eco: no inverter of u_rx_framer.rx_frame_tick feeds the status and report launches alone"
}
set launch_anchor [inst_place $launch_inverter]
puts "eco: launch inverter [$launch_inverter getName] drives [llength [loads_of [output_net $launch_inverter]]] launch gates"

# Launch count as spare cells: type, output net, output pin and inputs by pin of each cell, in the order that the
# spares are taken
set count u_rx_launch_count
set flop_pins {CLK D SCD SCE RESET_B Q}
source release_1_4/launch_count_cells.tcl

# Pins that the ECO connects on a cell of the table
proc cell_pins {cell} {
    global flop_pins
    lassign $cell type function output inputs
    expr {$type eq "flop" ? $flop_pins : [concat [dict keys $inputs] $output]}
}

# Cells taken so far in each cluster, with their pins, so that each new cell is checked with them
set cluster_taken {}

# Spare types that can stand in for a cell type, with the pin map and the tie that the unused input must keep. An
# O21AI whose B1 stays high is a NOR, and an A21OI whose B1 stays low is a NAND.
set stand_ins {
    nor {{nor {A A B B Y Y} {}} {oai {A A1 B A2 Y Y} {B1 tiehi}}}
    nand {{nand {A A B B Y Y} {}} {aoi {A A1 B A2 Y Y} {B1 tielo}}}
}

# Whether an input of a spare sits on a tie of the given kind
proc tied_to {inst pin kind} {
    set net [[$inst findITerm $pin] getNet]
    expr {$net ne "NULL" && [string match "spare_*_${kind}*" [$net getName]]}
}

# Take the nearest unused spare that can serve as the type and whose pins, with those of the cells taken before in
# its cluster, can all be reached. Most clusters have Metal2 of other nets over some of their pins, so a whole group
# rarely fits in one. Return the spare and its pin map.
proc take_spare_near {type pins function place {reach_limit 1e18}} {
    global spares used cluster_taken stand_ins
    set forms [expr {[dict exists $stand_ins $type] ? [dict get $stand_ins $type] : [list [list $type {} {}]]}]
    set choices {}
    foreach form $forms {
        lassign $form spare_type pin_map tie
        foreach inst [dict get $spares $spare_type] {
            if {[dict exists $used [$inst getName]] || ([llength $tie] && ![tied_to $inst {*}$tie])} {
                continue
            }
            lappend choices [list $inst [distance [inst_place $inst] $place] $pin_map]
        }
    }
    foreach choice [lsort -integer -index 1 $choices] {
        lassign $choice inst reach pin_map
        if {$reach > $reach_limit} {
            break
        }
        set spare_pins [lmap pin $pins {expr {[dict exists $pin_map $pin] ? [dict get $pin_map $pin] : $pin}}]
        regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
        set taken [expr {[dict exists $cluster_taken $cluster] ? [dict get $cluster_taken $cluster] : {}}]
        lappend taken [list $inst $spare_pins]
        if {[group_reachable $taken] eq ""} {
            dict set cluster_taken $cluster $taken
            dict set used [$inst getName] [list $type $function]
            puts "eco: [$inst getName] ([master_of $inst]) for $function, [microns $reach] um from its anchor"
            return [list $inst $pin_map]
        }
    }
    if {$reach_limit < 1e18} {
        return {}
    }
    error "eco: no spare $type can be reached for $function"
}

# Take a spare for each cell in table order, each near the mean place of the cells taken before that share a net
# with it, or near the launch inverter
set count_spares {}
set count_flops {}
set net_places {}
dict lappend net_places $count.launch_tick $launch_anchor
foreach cell $count_cells {
    lassign $cell type function output inputs
    set places {}
    foreach net [concat $function [dict values $inputs]] {
        if {[dict exists $net_places $net]} {
            lappend places {*}[dict get $net_places $net]
        }
    }
    set anchor [expr {[llength $places] ? [mean_place $places] : $launch_anchor}]
    lassign [take_spare_near $type [cell_pins $cell] $function $anchor] inst pin_map
    foreach net [concat $function [dict values $inputs]] {
        dict lappend net_places $net [inst_place $inst]
    }
    lappend count_spares [list $inst $cell $pin_map]
    if {$type eq "flop"} {
        lappend count_flops $inst
    }
}
set count_clusters [lsort -integer -unique [lmap item $count_spares {regexp -inline {[0-9]+} [[lindex $item 0] getName]}]]
puts "eco: launch count in [llength $count_spares] spares of [llength $count_clusters] clusters: $count_clusters"

# Name of a net as the database keeps it, with its bit index escaped
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Name each output net after its function, and join the inputs
proc spare_pin {pin_map pin} {
    expr {[dict exists $pin_map $pin] ? [dict get $pin_map $pin] : $pin}
}
foreach item $count_spares {
    lassign $item inst cell pin_map
    lassign $cell type function output
    drive $inst [spare_pin $pin_map $output] [escaped $function]
}
foreach item $count_spares {
    lassign $item inst cell pin_map
    lassign $cell type function output inputs
    dict for {pin net} $inputs {
        join_pin $inst [spare_pin $pin_map $pin] [$block findNet [escaped $net]]
    }
}

# The launch inverter takes the count's tick in place of the framer's
join_pin $launch_inverter A [$block findNet [escaped $count.launch_tick]]

# Clock, reset and scan_en of the new flops
# Each flop takes the nearest rx_clk leaf and rx_rst_n copy with room for one more load, those of the status
# request. Every scan_en leaf drives eight pins already, so scan_en comes from a net above the leaves, through the
# cluster's buffer where that is far.
set request_register [find_register u_cdc.status_request]
set rx_root [lindex [buffer_root [input_net $request_register CLK]] 0]
set rx_leaves [clock_leaves $rx_root]
set rx_resets [signal_copies [input_net $request_register RESET_B]]
foreach flop $count_flops {
    join_pin $flop CLK [nearest_with_room $rx_leaves [inst_place $flop] "rx_clk leaf"]
    join_pin $flop RESET_B [nearest_with_room $rx_resets [inst_place $flop] "rx_rst_n copy"]
}

set scan_upper {}
foreach {net parity} [buffered_nets [[$block findBTerm scan_en] getNet]] {
    set loads [loads_of $net]
    if {[llength $loads] && [llength [lmap iterm $loads {expr {[string match sg13g2_buf_* [master_of [$iterm getInst]]] \
            ? [continue] : $iterm}}]] == 0} {
        lappend scan_upper $net
    }
}
# The count's flops take scan_en through spare buffers of their own, eight flops to a buffer at most, the flops
# split west to east. Each buffer stands nearest the mean place of its flops and takes the nearest net above the
# leaves with room, so that the long branches are the buffers' and not those of fifteen flops.
set west_to_east [lsort -command {apply {{first second} {
    expr {[lindex [inst_place $first] 0] - [lindex [inst_place $second] 0]}
}}} $count_flops]
set groups [expr {([llength $west_to_east] + $fanout_limit - 1) / $fanout_limit}]
set group_size [expr {([llength $west_to_east] + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
    set flops [lrange $west_to_east [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set place [mean_place [lmap flop $flops {inst_place $flop}]]
    set buffer [lindex [take_spare_near buf {A X} "scan_en of the launch count group $group" $place] 0]
    join_pin $buffer A [nearest_with_room $scan_upper [inst_place $buffer] "scan_en net above the leaves"]
    set source [drive $buffer X scan_enable_launch_count_$group]
    foreach flop $flops {
        join_pin $flop SCE $source
    }
    puts "eco: [$buffer getName] drives scan_en of [llength $flops] flops of the launch count,\
        [microns [distance [inst_place $buffer] $place]] um from their mean place"
}

# Read the chains of the start layout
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
foreach flop $count_flops {
    insert_in_chain $flop rx_clk
}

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
set spare_count [expr {[dict size $used] - $earlier_count}]
puts "eco: $spare_count spare cells used, at most $spare_budget; [dict size $changes] nets changed,\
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
puts $handle "# Spare cells used by the release 1.3 and 1.4 ECOs, generated by release_1_4/eco_connect.tcl"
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
