# Faults for the guard test

# Name each fault with the session that takes it
set fault $::env(ECO_FAULT)
set fault_sessions {fanout connect moved splice added splice removed splice resized splice metal4 splice held splice offnode splice}
if {![dict exists $fault_sessions $fault]} {
    error "eco fault: no fault named $fault"
}

# A cell of the start layout far from the change, and a net of it with a wire
proc far_cell {pattern} {
    global block changes
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set touched 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [dict exists $changes [[$iterm getNet] getName]]} {
                set touched 1
            }
        }
        if {!$touched} {
            return $inst
        }
    }
    error "eco fault: no cell of $pattern away from the change"
}

# Move the end of the first path of a net that runs on a layer, keeping every other path as it is
proc shift_path {layer} {
    global block changes
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changes [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set paths [wire_paths $net]
        for {set index 0} {$index < [llength $paths]} {incr index} {
            set steps [lindex $paths $index 0]
            if {[lindex $steps 0 1] eq $layer && [llength $steps] == 3 && [lindex $steps 2 0] eq "point"} {
                lassign [lindex $steps 1] - x1 y1
                lassign [lindex $steps 2] - x2 y2
                if {$x1 == $x2 && $y2 > $y1 + 1000} {
                    lset paths $index 0 2 [list point $x2 [expr {$y2 - 420}]]
                } elseif {$y1 == $y2 && $x2 > $x1 + 1000} {
                    lset paths $index 0 2 [list point [expr {$x2 - 480}] $y2]
                } else {
                    continue
                }
                encode_paths $net $paths
                puts "eco fault: a $layer path of [$net getName] shortened from its end at $x2 $y2"
                return
            }
        }
    }
    error "eco fault: no $layer path to shorten"
}

# Break one rule on a cell or net that the ECO leaves alone, so that exactly one guard sees it. The offnode fault
# is taken in the splice itself, which leaves the first branch that starts inside a patch of its wire there. The fanout fault
# goes in before routing, since its new pin has no wire; the others go in after the branches are spliced.
if {[dict get $fault_sessions $fault] eq $eco_session} {
    switch $fault {
        fanout {
            # One more load on a scan_en leaf of eight, from a spare input of the next cluster
            set leaf [$block findNet scan_enable_level0_0_net]
            set spare [$block findInst spare_[expr {[llength [dict get $spares flop]] / 2 - 1}]_nand0]
            join_pin $spare A $leaf
            puts "eco fault: [$spare getName]/A joins [$leaf getName], now [load_count $leaf] loads"
        }
        moved {
            set inst [far_cell sg13g2_buf_*]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 480}] $y
            puts "eco fault: [$inst getName] moved by 0.48 um"
        }
        added {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_1] eco_fault_fill]
            $inst setLocation {*}[[far_cell sg13g2_fill_1] getLocation]
            $inst setPlacementStatus PLACED
            puts "eco fault: [$inst getName] added"
        }
        removed {
            set inst [far_cell sg13g2_fill_2]
            puts "eco fault: [$inst getName] removed"
            odb::dbInst_destroy $inst
        }
        resized {
            set inst [far_cell sg13g2_buf_1]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
            puts "eco fault: [$inst getName] resized to sg13g2_buf_2"
        }
        metal4 {
            shift_path Metal4
        }
        held {
            shift_path Metal2
        }
    }
}
