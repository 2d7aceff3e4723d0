# Guards of the 1.3 ECO

# Place and master of every instance, fill included
proc cell_records {block} {
    set records {}
    foreach inst [$block getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# Checksums of every net's wire: Metal1 to Metal3 with Via1 and Via2, and Via3 with everything above
proc wire_records {block} {
    set records {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            set lower {}
            set upper {}
            foreach shape [special_shapes $net] {
                set layer [[[ord::get_db] getTech] findLayer [lindex $shape 0]]
                if {$layer ne "NULL" && ![upper_layer $layer] && [llength $shape] == 5} {
                    lappend lower $shape
                } else {
                    lappend upper $shape
                }
            }
        } else {
            lassign [wire_shapes $net] lower upper
        }
        dict set records [$net getName] [list [zlib crc32 $lower] [zlib crc32 $upper] [llength $lower] [llength $upper]]
    }
    return $records
}

# Write the start records beside the run
proc write_start_records {block folder} {
    set handle [open $folder/start_cells.tsv w]
    dict for {name record} [cell_records $block] {
        puts $handle [join [concat [list $name] $record] \t]
    }
    close $handle
    set handle [open $folder/start_wires.tsv w]
    dict for {name record} [wire_records $block] {
        puts $handle [join [concat [list $name] $record] \t]
    }
    close $handle
}

proc read_records {path} {
    set records {}
    set handle [open $path]
    foreach line [split [string trimright [read $handle] \n] \n] {
        set fields [split $line \t]
        dict set records [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
    return $records
}

# Report one guard, and count it when it fails
proc guard_result {name faults} {
    global guard_failures
    if {[llength $faults]} {
        puts "eco guard: FAIL $name: [llength $faults], [join [lrange $faults 0 4] {; }]"
        incr guard_failures
    } else {
        puts "eco guard: pass $name"
    }
}

# Cells added, removed, moved and resized against the start layout
proc check_cells {block folder} {
    set start [read_records $folder/start_cells.tsv]
    set now [cell_records $block]
    set added {}
    set removed {}
    set moved {}
    set resized {}
    dict for {name record} $now {
        if {![dict exists $start $name]} {
            lappend added "$name [lindex $record 0]"
            continue
        }
        lassign [dict get $start $name] master x y orient
        if {[lindex $record 0] ne $master} {
            lappend resized "$name from $master to [lindex $record 0]"
        }
        if {[lrange $record 1 3] ne [list $x $y $orient]} {
            lappend moved "$name from $x $y $orient to [lrange $record 1 3]"
        }
    }
    dict for {name record} $start {
        if {![dict exists $now $name]} {
            lappend removed "$name [lindex $record 0]"
        }
    }
    guard_result "cells added" $added
    guard_result "cells removed" $removed
    guard_result "cells moved" $moved
    guard_result "cells resized" $resized
}

# Multiset difference of two sorted lists
proc list_minus {items taken} {
    foreach item $taken {
        set index [lsearch -exact -sorted $items $item]
        if {$index < 0} {
            return -code error "missing $item"
        }
        set items [lreplace $items $index $index]
    }
    return $items
}

# Items of the first sorted list missing from the second, and items of the second missing from the first
proc multiset_difference {first second} {
    set only_first {}
    set only_second {}
    set i 0
    set j 0
    while {$i < [llength $first] || $j < [llength $second]} {
        if {$j >= [llength $second] || ($i < [llength $first] && [string compare [lindex $first $i] [lindex $second $j]] < 0)} {
            lappend only_first [lindex $first $i]
            incr i
        } elseif {$i >= [llength $first] || [string compare [lindex $first $i] [lindex $second $j]] > 0} {
            lappend only_second [lindex $second $j]
            incr j
        } else {
            incr i
            incr j
        }
    }
    list $only_first $only_second
}

# Wires against the start layout. Via3 and every layer above must be as they were on every net. Metal1 to Metal3
# must be as they were on every net that the ECO left alone, and on a changed net must be the start shapes, less
# the cut branches, with the patches of the cut and the new branch added, and with the segments split at a join
# in place of the segment they came from.
proc check_wires {block folder changes branches {joins {}}} {
    set start [read_records $folder/start_wires.tsv]
    set now [wire_records $block]
    set upper_faults {}
    set held_faults {}
    dict for {name record} $now {
        lassign $record lower upper lower_count upper_count
        if {![dict exists $start $name]} {
            if {![dict exists $changes $name]} {
                lappend held_faults "$name is not a net of the start or the ECO"
            }
            if {$upper_count} {
                lappend upper_faults "$name, new, has $upper_count shapes above Metal3"
            }
            continue
        }
        lassign [dict get $start $name] start_lower start_upper start_lower_count start_upper_count
        if {$upper ne $start_upper} {
            lappend upper_faults "$name has $upper_count shapes above Metal3, $start_upper_count at the start"
        }
        if {![dict exists $changes $name]} {
            if {$lower ne $start_lower} {
                lappend held_faults "$name changed on Metal1 to Metal3 ($lower_count shapes, $start_lower_count at the start)"
            }
        }
    }
    dict for {name record} $start {
        if {![dict exists $now $name]} {
            lappend held_faults "$name was taken off"
        }
    }

    # A changed net: start shapes, less the cut, with the branch
    dict for {name change} $changes {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend held_faults "$name, changed by the ECO, is missing"
            continue
        }
        set start_lower [dict get $change start]
        if {[dict exists $start $name] && [zlib crc32 $start_lower] ne [lindex [dict get $start $name] 0]} {
            lappend held_faults "$name has start shapes that differ from the start layout's"
            continue
        }
        set expected $start_lower
        if {[catch {set expected [list_minus $expected [dict get $change cut]]}]} {
            lappend held_faults "$name lost a shape that it did not have"
            continue
        }
        set added [dict get $change patch]
        if {[dict exists $branches $name]} {
            lappend added {*}[dict get $branches $name shapes]
        }
        set expected [lsort [concat $expected $added]]
        if {[dict exists $joins $name]} {
            if {[catch {set expected [list_minus $expected [lsort [dict get $joins $name removed]]]}]} {
                lappend held_faults "$name lost at a join a shape that it did not have"
                continue
            }
            set expected [lsort [concat $expected [dict get $joins $name added]]]
        }
        if {[lindex [wire_shapes $net] 0] ne $expected} {
            lappend held_faults "$name differs on Metal1 to Metal3 from its start, cut and branch"
        }
    }
    guard_result "wires changed on Via3 and above" $upper_faults
    guard_result "held wires changed on Metal1 to Metal3" $held_faults
}

# Fanout of every net against Liberty's limit
proc check_fanout {block limit} {
    set faults {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set count [load_count $net]
        if {$count > $limit} {
            lappend faults "[$net getName] drives $count pins"
        }
    }
    guard_result "nets over a fanout of $limit" $faults
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Boxes that a list of wire shapes draws, with each via's boxes on its layers
proc shape_boxes {shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[llength $shape] == 5} {
            lappend boxes $shape
            continue
        }
        lassign $shape name x y
        set via [[[ord::get_db] getTech] findVia $name]
        if {$via eq "NULL"} {
            set via [[ord::get_db_block] findVia $name]
        }
        lappend boxes {*}[via_boxes $via $x $y]
    }
    return $boxes
}

# Whether two lists of a net's shapes draw the same metal on each layer around the shapes that differ: the boxes
# that touch those shapes cover the same area before and after, and together no more than either
proc same_metal {changed before after} {
    set layers [lsort -unique [lmap box $changed {expr {[llength $box] == 5 ? [lindex $box 0] : [continue]}}]]
    if {[llength [lmap box $changed {expr {[llength $box] == 5 ? [continue] : $box}}]]} {
        return 0
    }
    set before [shape_boxes $before]
    set after [shape_boxes $after]
    foreach layer $layers {
        set window [lmap box $changed {expr {[lindex $box 0] eq $layer ? $box : [continue]}}]
        set near_before [lmap box $before {expr {[boxes_touch [list $box] $window] ? $box : [continue]}}]
        set near_after [lmap box $after {expr {[boxes_touch [list $box] $window] ? $box : [continue]}}]
        set area_before [union_area $near_before]
        if {$area_before != [union_area $near_after] || $area_before != [union_area [concat $near_before $near_after]]} {
            return 0
        }
    }
    return 1
}

# Every branch meets the wire that it joins at a node of that wire, and every changed net joins its pins by its
# nodes, as the extraction reads it
proc check_joins {block changes branches} {
    set faults {}
    dict for {name branch} $branches {
        set net [$block findNet $name]
        set branch_steps [dict get $branch paths]
        set kept {}
        set added {}
        foreach path [wire_paths $net] {
            if {[lindex $path 0] in $branch_steps} {
                lappend added $path
            } else {
                lappend kept $path
            }
        }
        foreach join [branch_joins $kept $added] {
            lassign $join node at_node kind reached
            if {!$at_node && !$reached} {
                lappend faults "$name meets its wire at [join $node { }] inside a $kind, off a node"
            }
        }
    }
    dict for {name change} $changes {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![pins_joined_at_nodes [wire_paths $net] [net_pin_boxes $net]]} {
            lappend faults "$name leaves its pins in [llength [node_pieces [wire_paths $net] [net_pin_boxes $net]]] pieces by its nodes"
        }
    }
    guard_result "branches off a node" $faults
}
