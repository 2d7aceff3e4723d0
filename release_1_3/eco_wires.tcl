# Wire handling of the 1.3 ECO

# Routing level of a layer, and whether a shape lies on the held masks, Via3 and Metal4 upwards
proc upper_layer {layer} {
    expr {[$layer getRoutingLevel] > 3 || ([$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= 3)}
}

proc via_is_upper {via} {
    expr {[[$via getBottomLayer] getRoutingLevel] >= 3}
}

# Key of one wire shape: layer and box of a segment or patch, via name and place of a via
proc shape_key {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [list [$via getName] {*}[$shape getViaXY]]
    }
    list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc shape_is_upper {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [via_is_upper $via]
    }
    upper_layer [$shape getTechLayer]
}

# Shapes of a net's wire, split into those on Metal1 to Metal3 with Via1 and Via2, and those above
proc wire_shapes {net} {
    set lower {}
    set upper {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[shape_is_upper $shape]} {
                lappend upper [shape_key $shape]
            } else {
                lappend lower [shape_key $shape]
            }
        }
    }
    list [lsort $lower] [lsort $upper]
}

# Special wire shapes of a net, for the supply grid
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

# Boxes of a via shape on each of its layers, placed at the via's point
proc via_boxes {via x y} {
    lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
}

# Paths of a net's wire, each as the encoder steps that draw it and the boxes that it draws. A branch that
# starts at a junction is written to start at the junction's point, so that paths can be dropped or added
# without renumbering junctions.
proc wire_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list [via_is_upper $via] [via_boxes $via {*}[$shape getViaXY]]]
        } else {
            lappend shapes [list [upper_layer [$shape getTechLayer]] \
                [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        }
    }
    set paths {}
    set steps {}
    set boxes {}
    set upper 0
    set drawn 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $code {
            0 - 1 {
                if {[llength $steps]} {
                    lappend paths [list $steps $boxes $upper]
                }
                set steps [list [list path [[$decoder getLayer] getName] [$decoder getWireType]]]
                set boxes {}
                set upper 0
                set first 1
                continue
            }
            4 {
                lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]
            }
            5 {
                lappend steps [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
            }
            6 {
                lappend steps [list via [[$decoder getVia] getName]]
            }
            7 {
                lappend steps [list tech_via [[$decoder getTechVia] getName]]
            }
            8 {
                lappend steps [list rect {*}[$decoder getRect]]
            }
            11 {
                set rule [[[$decoder getRule] getNonDefaultRule] getName]
                lset steps 0 [concat [lindex $steps 0] [list $rule]]
                continue
            }
            9 - 10 - 12 {
                continue
            }
            default {
                error "eco: the wire of [$net getName] holds an operation $code that the ECO does not rewrite"
            }
        }
        # Every step after a path's first point draws one shape
        if {$first && $code in {4 5}} {
            set first 0
            continue
        }
        set first 0
        lassign [lindex $shapes $drawn] shape_upper shape_boxes
        lappend boxes {*}$shape_boxes
        set upper [expr {$upper || $shape_upper}]
        incr drawn
    }
    if {[llength $steps]} {
        lappend paths [list $steps $boxes $upper]
    }
    if {$drawn != [llength $shapes]} {
        error "eco: the wire of [$net getName] draws [llength $shapes] shapes, its paths $drawn"
    }
    return $paths
}

# Draw paths into a net's wire, in place of the wire it had
proc encode_paths {net paths} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $paths]} {
        return
    }
    set block [$net getBlock]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        foreach step [lindex $path 0] {
            set arguments [lrange $step 1 end]
            switch [lindex $step 0] {
                path {
                    lassign $arguments layer_name type rule_name
                    set layer [$tech findLayer $layer_name]
                    if {$rule_name eq ""} {
                        $encoder newPath $layer $type
                    } else {
                        set rule [$block findNonDefaultRule $rule_name]
                        if {$rule eq "NULL"} {
                            set rule [$tech findNonDefaultRule $rule_name]
                        }
                        $encoder newPath $layer $type [$rule getLayerRule $layer]
                    }
                }
                point {
                    $encoder addPoint {*}$arguments
                }
                tech_via {
                    $encoder addTechVia [$tech findVia [lindex $arguments 0]]
                }
                via {
                    $encoder addVia [$block findVia [lindex $arguments 0]]
                }
                rect {
                    $encoder addRect {*}$arguments
                }
            }
        }
    }
    $encoder end
}

# Pin boxes of an instance pin on each layer
proc pin_boxes {iterm} {
    lmap item [$iterm getGeometries] {
        lassign $item layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Two lists of layer boxes touch where boxes on one layer overlap or abut
proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

# Whether every pin in a list lies in one piece with the given paths
proc pins_joined {paths pins} {
    if {[llength $pins] < 2} {
        return 1
    }
    set items [concat [lmap path $paths {lindex $path 1}] $pins]
    set first_pin [llength $paths]
    set reached [list $first_pin]
    set left {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        if {$index != $first_pin} {
            lappend left $index
        }
    }
    while {[llength $reached]} {
        set index [lindex $reached end]
        set reached [lrange $reached 0 end-1]
        set still {}
        foreach other $left {
            if {[boxes_touch [lindex $items $index] [lindex $items $other]]} {
                lappend reached $other
            } else {
                lappend still $other
            }
        }
        set left $still
    }
    foreach other $left {
        if {$other >= $first_pin} {
            return 0
        }
    }
    return 1
}

proc touches_pin {boxes pins} {
    foreach pin $pins {
        if {[boxes_touch $boxes $pin]} {
            return 1
        }
    }
    return 0
}

# Pin boxes of every pin that stays on a net
proc net_pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins [lmap box [$bpin getBoxes] {
                list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
        }
    }
    return $pins
}

# Paths of a wire left once the branches to pins taken off it are cut. Paths are dropped outwards from those pins,
# nearest first, while the pins that stay on the net stay joined, and never on Via3 or Metal4 upwards, whose masks
# are held. A net left with its driver alone, and no new load, loses its whole wire on Metal1 to Metal3.
proc cut_paths {paths removed pins alone} {
    set front $removed
    while {[llength $front]} {
        set front [lassign $front reach]
        set index 0
        while {$index < [llength $paths]} {
            lassign [lindex $paths $index] steps boxes upper
            if {!$upper && [boxes_touch $reach $boxes] && ($alone || ![touches_pin $boxes $pins])} {
                set trial [lreplace $paths $index $index]
                if {[pins_joined $trial $pins]} {
                    lappend front $boxes
                    set paths $trial
                    continue
                }
            }
            incr index
        }
    }
    return $paths
}

# Area of the union of boxes on one layer
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
    set ys [lsort -integer -unique [concat [lmap box $boxes {lindex $box 2}] [lmap box $boxes {lindex $box 4}]]]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach box $boxes {
                lassign $box - x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    incr area [expr {([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# Patches that bring each piece of metal that a cut left below the layer's least area up to it. A cut can leave a
# via pad alone, under a held Via3 or at a pin that stays, where a removed wire had given it its area. The patch runs
# along the layer's own direction or into the removed wire's place, and keeps clear of the pins taken off where it
# can, since new wires must reach them.
proc area_patches {kept dropped removed pins} {
    set least {Metal1 90000 Metal2 144000 Metal3 144000}
    set patches {}
    dict for {layer area} $least {
        set pieces {}
        foreach path $kept {
            foreach box [lindex $path 1] {
                if {[lindex $box 0] eq $layer} {
                    lappend pieces [list $box]
                }
            }
        }
        # Join touching boxes into pieces
        set joined 1
        while {$joined} {
            set joined 0
            for {set i 0} {$i < [llength $pieces] && !$joined} {incr i} {
                for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
                    if {[boxes_touch [lindex $pieces $i] [lindex $pieces $j]]} {
                        lset pieces $i [concat [lindex $pieces $i] [lindex $pieces $j]]
                        set pieces [lreplace $pieces $j $j]
                        set joined 1
                        break
                    }
                }
            }
        }
        set cut_boxes {}
        foreach path $dropped {
            foreach box [lindex $path 1] {
                if {[lindex $box 0] eq $layer} {
                    lappend cut_boxes $box
                }
            }
        }
        foreach piece $pieces {
            set have [union_area $piece]
            if {$have >= $area || ($layer eq "Metal1" && [touches_pin $piece $pins])} {
                continue
            }
            set px1 [tcl::mathfunc::min {*}[lmap item $piece {lindex $item 1}]]
            set py1 [tcl::mathfunc::min {*}[lmap item $piece {lindex $item 2}]]
            set px2 [tcl::mathfunc::max {*}[lmap item $piece {lindex $item 3}]]
            set py2 [tcl::mathfunc::max {*}[lmap item $piece {lindex $item 4}]]

            # Candidates: along the layer's own direction, then into a removed wire beside the piece
            set candidates {}
            if {$layer eq "Metal2"} {
                set reach [expr {int(ceil(double($area - $have) / ($px2 - $px1) / 10.0)) * 10}]
                lappend candidates [list $layer $px1 [expr {$py1 - $reach}] $px2 $py1] [list $layer $px1 $py2 $px2 [expr {$py2 + $reach}]]
            } else {
                set reach [expr {int(ceil(double($area - $have) / ($py2 - $py1) / 10.0)) * 10}]
                lappend candidates [list $layer [expr {$px1 - $reach}] $py1 $px1 $py2] [list $layer $px2 $py1 [expr {$px2 + $reach}] $py2]
            }
            foreach box $cut_boxes {
                if {![boxes_touch $piece [list $box]]} {
                    continue
                }
                lassign $box - x1 y1 x2 y2
                if {$x2 - $x1 >= $y2 - $y1} {
                    set reach [expr {int(ceil(double($area - $have) / ($y2 - $y1) / 10.0)) * 10}]
                    lappend candidates [expr {$x1 < $px1 ? [list $layer [expr {max($x1, $px1 - $reach)}] $y1 $px1 $y2] \
                        : [list $layer $px2 $y1 [expr {min($x2, $px2 + $reach)}] $y2]}]
                } else {
                    set reach [expr {int(ceil(double($area - $have) / ($x2 - $x1) / 10.0)) * 10}]
                    lappend candidates [expr {$y1 < $py1 ? [list $layer $x1 [expr {max($y1, $py1 - $reach)}] $x2 $py1] \
                        : [list $layer $x1 $py2 $x2 [expr {min($y2, $py2 + $reach)}]]}]
                }
            }

            # Take the first that makes up the area clear of the pins taken off, else the first that makes it up
            set near_pins [lmap box $removed {
                lassign $box - x1 y1 x2 y2
                list Metal1 [expr {$x1 - 200}] [expr {$y1 - 200}] [expr {$x2 + 200}] [expr {$y2 + 200}]
            }]
            set best {}
            foreach patch $candidates {
                lassign $patch - qx1 qy1 qx2 qy2
                if {$qx2 <= $qx1 || $qy2 <= $qy1 || ![boxes_touch $piece [list $patch]] \
                        || [union_area [concat $piece [list $patch]]] < $area} {
                    continue
                }
                set clear [expr {![boxes_touch [list [lreplace $patch 0 0 Metal1]] $near_pins]}]
                if {$best eq "" || ($clear && ![lindex $best 1])} {
                    set best [list $patch $clear]
                }
            }
            if {$best eq ""} {
                error "eco: a cut leaves a piece of $layer below its least area, with no removed wire beside it that\
                    could make it up"
            }
            lassign [lindex $best 0] - x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            lappend patches [list [list [list path $layer ROUTED] [list point $x $y] \
                [list rect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]] \
                [list [lindex $best 0]] 0]
        }
    }
    return $patches
}

# Cut the branches, and patch what the cut leaves too small
proc cut_and_patch {paths removed pins alone} {
    set kept [cut_paths $paths $removed $pins $alone]
    set dropped [lmap path $paths {expr {$path in $kept ? [continue] : $path}}]
    concat $kept [area_patches $kept $dropped [concat {*}$removed] $pins]
}

# Cut a net's wire, and return the counts of paths dropped and patches added
proc cut_branches {net removed pins alone} {
    set paths [wire_paths $net]
    set kept [cut_paths $paths $removed $pins $alone]
    set dropped [lmap path $paths {expr {$path in $kept ? [continue] : $path}}]
    set patches [area_patches $kept $dropped [concat {*}$removed] $pins]
    encode_paths $net [concat $kept $patches]
    list [llength $dropped] [llength $patches]
}
