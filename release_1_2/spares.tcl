# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Areas that take no cluster: the macros with their pin-side halos, and the placement blockages. A cluster is two
# rows of about 34 um, so its centre keeps 20 um from a keep-out across the rows and 8 um along them.
set keep_out {}
set margin_x [expr {round(20.0 * $dbu)}]
set margin_y [expr {round(8.0 * $dbu)}]
set halo [expr {round($pin_side_halo * $dbu)}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $halo - $margin_y}] \
            [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $halo + $margin_y}]]
        if {[$inst getOrient] eq "MX"} {
            set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
        } else {
            set band_top [expr {min($band_top, [$box yMin] - $halo)}]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}

# Move a point into the core and out of every keep-out box, to the nearest side that stays in the core
proc legal_point {x y} {
    global keep_out core margin_x margin_y
    for {set round 0} {$round < 8} {incr round} {
        set x [expr {max([$core xMin] + $margin_x, min([$core xMax] - $margin_x, $x))}]
        set y [expr {max([$core yMin] + $margin_y, min([$core yMax] - $margin_y, $y))}]
        set inside 0
        foreach box $keep_out {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set moves {}
                foreach move [list [list [expr {$left - $x}] 0] [list [expr {$right - $x}] 0] \
                        [list 0 [expr {$bottom - $y}]] [list 0 [expr {$top - $y}]]] {
                    lassign $move move_x move_y
                    if {$x + $move_x > [$core xMin] && $x + $move_x < [$core xMax]
                            && $y + $move_y > [$core yMin] && $y + $move_y < [$core yMax]} {
                        lappend moves $move
                    }
                }
                set best [lindex [lsort -integer -index 2 [lmap move $moves {
                    list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]}]] 0]
                set x [expr {$x + [lindex $best 0]}]
                set y [expr {$y + [lindex $best 1]}]
                set inside 1
            }
        }
        if {!$inside} {
            return [list $x $y]
        }
    }
    error "spares: no legal place near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Lay the staggered grid over the logic band between the macro rows' halos, with its outer rows on the halo edges
# and its outer columns at the core's ends. Rows stand at most spare_row_pitch apart and columns twice that, every
# other row shifted by half a column, so every point of the band lies within one row pitch (Manhattan) of a centre.
set bottom [expr {$band_bottom + $margin_y}]
set top [expr {$band_top - $margin_y}]
set left [expr {[$core xMin] + $margin_x}]
set right [expr {[$core xMax] - $margin_x}]
set grid_rows [expr {int(ceil(double($top - $bottom) / ($spare_row_pitch * $dbu))) + 1}]
set row_step [expr {double($top - $bottom) / ($grid_rows - 1)}]
set grid_columns [expr {int(ceil(double($right - $left) / (2.0 * $row_step))) + 1}]
set column_step [expr {double($right - $left) / ($grid_columns - 1)}]
set kept {}
for {set row 0} {$row < $grid_rows} {incr row} {
    set shift [expr {$row % 2 ? $column_step / 2.0 : 0.0}]
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {$left + round($column * $column_step + $shift)}]
        if {$x <= $right} {
            lappend kept [legal_point $x [expr {$bottom + round($row * $row_step)}]]
        }
    }
}
puts [format "spares: grid of %d rows %.1f um apart and %d columns %.1f um apart over the logic band, %d clusters" \
    $grid_rows [expr {$row_step / $dbu}] $grid_columns [expr {$column_step / $dbu}] [llength $kept]]

# Samples beyond reach of every cluster, with room for the cluster's own size and the sample spacing
set cluster_reach [expr {round(($spare_reach - 30.0) * $dbu)}]
proc uncovered {points centres} {
    global cluster_reach
    lmap point $points {
        lassign $point x y
        set near 0
        foreach centre $centres {
            if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $cluster_reach} {
                set near 1
                break
            }
        }
        expr {$near ? [continue] : $point}
    }
}
# Sample the standard-cell area every 10 um, leaving out the macros and their halos, so that the clusters reach
# wherever a cell may stand after legalisation or a later change
set blocked [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set sample [expr {round(10.0 * $dbu)}]
set points {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $sample} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample} {
        set free 1
        foreach area $blocked {
            lassign $area area_left area_bottom area_right area_top
            if {$x >= $area_left && $x <= $area_right && $y >= $area_bottom && $y <= $area_top} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend points [list $x $y]
        }
    }
}
set left_over [uncovered $points $kept]

# Take the samples farthest from the band first, since a cluster placed for them reaches back towards it
set left_over [lmap entry [lsort -integer -decreasing -index 0 [lmap point $left_over {
    lassign $point x y
    list [expr {max($band_bottom - $y, $y - $band_top, 0)}] $point
}]] {lindex $entry 1}]
puts "spares: [llength $left_over] of [llength $points] area samples in the centre gap and the ends of the macro rows beyond the band's grid"

# Two clusters must not meet
proc crowded {candidate centres} {
    global dbu
    lassign $candidate x y
    foreach centre $centres {
        if {abs($x - [lindex $centre 0]) < round(40.0 * $dbu) && abs($y - [lindex $centre 1]) < round(12.0 * $dbu)} {
            return 1
        }
    }
    return 0
}

# Cover them one cluster at a time, at the legal place within reach of the first left that covers the most
set added 0
set step [expr {round(25.0 * $dbu)}]
while {[llength $left_over]} {
    lassign [lindex $left_over 0] x y
    set best {}
    set best_count 0
    for {set dx -4} {$dx <= 4} {incr dx} {
        for {set dy -4} {$dy <= 4} {incr dy} {
            if {(abs($dx) + abs($dy)) * $step > $cluster_reach} {
                continue
            }
            set candidate [legal_point [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
            if {[crowded $candidate $kept]} {
                continue
            }
            set count [expr {[llength $left_over] - [llength [uncovered $left_over [list $candidate]]]}]
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
    }
    if {!$best_count} {
        error "spares: no legal place reaches the sample at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    lappend kept $best
    set left_over [uncovered $left_over [list $best]]
    incr added
}
puts "spares: $added clusters added in the macro rows"

# Order the clusters west to east, then south to north, so that names follow the floor
set kept [lsort -integer -index 0 [lsort -integer -index 1 $kept]]

# Row orientations, so that each cluster is placed legal as it stands
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Make each cluster in two rows, the flops in the lower one, and tie every input through the cluster's own tie
# cells. Each tie cell drives at most eight pins, Liberty's fanout limit, so a cluster has two of each. The
# clusters are placed FIRM, so that legalisation moves the logic around them and the grid keeps its reach.
set cluster 0
set cell_count 0
set spare_area 0.0
foreach centre $kept {
    lassign $centre x y
    set row [expr {([$core yMin] + (($y - [$core yMin]) / $site_height) * $site_height)}]
    set members {}
    foreach {type master_name count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list $type $index [$db findMaster $master_name]]
        }
    }
    set lower [lmap member $members {expr {[lindex $member 0] eq "flop" ? $member : [continue]}}]
    set upper [lmap member $members {expr {[lindex $member 0] ne "flop" ? $member : [continue]}}]
    set placed {}
    foreach group [list $lower $upper] row_y [list $row [expr {$row + $site_height}]] {
        set group_width [tcl::mathop::+ {*}[lmap member $group {[lindex $member 2] getWidth}]]
        set left [expr {$x - $group_width / 2}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        foreach member $group {
            lassign $member type index master
            set inst [odb::dbInst_create $block $master spare_${cluster}_$type$index]
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            set left [expr {$left + [$master getWidth]}]
            dict set placed $type$index $inst
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
            incr cell_count
        }
    }

    # Sort the inputs: flop resets inactive and everything else of the flops low, the rest shared out
    set low_pins {}
    set high_pins {}
    set other_pins {}
    dict for {key inst} $placed {
        if {[string match tie* $key]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[string match flop* $key]} {
                if {$pin eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            } else {
                lappend other_pins $iterm
            }
        }
    }
    foreach iterm $other_pins {
        if {[llength $low_pins] < 16} {
            lappend low_pins $iterm
        } else {
            lappend high_pins $iterm
        }
    }
    foreach pins [list $low_pins $high_pins] kind {lo hi} {
        foreach index {0 1} {
            set tie [dict get $placed tie$kind$index]
            set net [odb::dbNet_create $block spare_${cluster}_tie$kind${index}_net]
            [$tie findITerm L_[string toupper $kind]] connect $net
            foreach iterm [lrange $pins [expr {$index * 8}] [expr {$index * 8 + 7}]] {
                $iterm connect $net
            }
            if {[llength [lrange $pins [expr {$index * 8}] [expr {$index * 8 + 7}]]] == 0} {
                error "spares: cluster $cluster leaves spare_${cluster}_tie$kind$index unloaded"
            }
        }
        if {[llength $pins] > 16} {
            error "spares: cluster $cluster has [llength $pins] pins to tie $kind"
        }
    }

    # Keep every spare but the flops from resizing, buffering and removal. The flops follow once the clock trees
    # are built, because the tree builder stops on a flop that it may not touch.
    dict for {key inst} $placed {
        if {![string match flop* $key]} {
            $inst setDoNotTouch 1
        }
    }
    foreach kind {lo0 lo1 hi0 hi1} {
        if {$kind ne "lo0"} {
            [[[dict get $placed tie$kind] findITerm L_[string toupper [string range $kind 0 1]]] getNet] setDoNotTouch 1
        }
    }
    incr cluster
}
global_connect
puts [format "spares: %d clusters, %d cells, %.0f um2" $cluster $cell_count $spare_area]
