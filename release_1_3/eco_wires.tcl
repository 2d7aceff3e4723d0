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
            # The patch is drawn from a node of the piece, so that the extraction joins it to the wire
            lassign [lindex $best 0] - x1 y1 x2 y2
            set anchor {}
            foreach path $kept {
                foreach node [lindex [path_graph [lindex $path 0]] 0] {
                    lassign $node node_layer nx ny
                    if {$node_layer ne $layer || ![boxes_touch [list [list $layer $nx $ny $nx $ny]] $piece]} {
                        continue
                    }
                    set reach [expr {abs($nx - ($x1 + $x2) / 2) + abs($ny - ($y1 + $y2) / 2)}]
                    if {![llength $anchor] || $reach < [lindex $anchor 2]} {
                        set anchor [list $nx $ny $reach]
                    }
                }
            }
            if {![llength $anchor]} {
                error "eco: a piece of $layer below its least area holds no node of its wire to draw a patch from"
            }
            lassign $anchor x y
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

# The wire as the extraction reads it. Two paths join only where they share a node: a point of a path on its layer,
# or a via's point on both of its layers. A rect belongs to the point before it. Metal that overlaps away from a node,
# such as a branch that starts inside a segment or a patch of another path, joins nothing there.
proc via_layers {name} {
    global eco_via_layers
    if {![info exists eco_via_layers($name)]} {
        set via [[[ord::get_db] getTech] findVia $name]
        if {$via eq "NULL"} {
            set via [[ord::get_db_block] findVia $name]
        }
        set eco_via_layers($name) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return $eco_via_layers($name)
}

# Nodes and edges of one path, each node as layer, x and y
proc path_graph {steps} {
    set layer [lindex $steps 0 1]
    set nodes {}
    set edges {}
    set last {}
    foreach step [lrange $steps 1 end] {
        switch [lindex $step 0] {
            point {
                set node [list $layer [lindex $step 1] [lindex $step 2]]
                if {[llength $last] && $node ne $last} {
                    lappend edges [list $last $node]
                }
                lappend nodes $node
                set last $node
            }
            via - tech_via {
                lassign [via_layers [lindex $step 1]] bottom top
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                set node [list $layer {*}[lrange $last 1 2]]
                lappend edges [list $last $node]
                lappend nodes $node
                set last $node
            }
        }
    }
    list $nodes $edges
}

proc graph_find {parents_name item} {
    upvar 1 $parents_name parents
    while {[dict exists $parents $item] && [dict get $parents $item] ne $item} {
        set item [dict get $parents $item]
    }
    return $item
}

proc graph_union {parents_name first second} {
    upvar 1 $parents_name parents
    foreach item [list $first $second] {
        if {![dict exists $parents $item]} {
            dict set parents $item $item
        }
    }
    set a [graph_find parents $first]
    set b [graph_find parents $second]
    if {$a ne $b} {
        dict set parents $a $b
    }
}

# Pieces of a wire by its nodes, with the pins: the pieces that hold a pin, each as the indices of its pins. A pin
# joins a node that lies on one of its boxes, on the box's layer.
proc node_pieces {paths pins} {
    set parents {}
    set nodes {}
    foreach path $paths {
        lassign [path_graph [lindex $path 0]] path_nodes edges
        foreach node $path_nodes {
            graph_union parents $node $node
            dict set nodes $node 1
        }
        foreach edge $edges {
            graph_union parents {*}$edge
        }
    }
    for {set index 0} {$index < [llength $pins]} {incr index} {
        graph_union parents [list pin $index] [list pin $index]
        foreach box [lindex $pins $index] {
            lassign $box layer x1 y1 x2 y2
            foreach node [dict keys $nodes] {
                lassign $node node_layer x y
                if {$node_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    graph_union parents [list pin $index] $node
                }
            }
        }
    }
    set pieces {}
    for {set index 0} {$index < [llength $pins]} {incr index} {
        dict lappend pieces [graph_find parents [list pin $index]] $index
    }
    dict values $pieces
}

proc pins_joined_at_nodes {paths pins} {
    expr {[llength [node_pieces $paths $pins]] <= 1}
}

# Where the paths of a branch meet the wire that it joins: each branch node that lies on a box of the wire, on the
# node's layer, with whether it is a node of the wire, what kind of shape it lies on, and whether the piece of the
# branch that holds it shares a node with the wire elsewhere, such as through a connector
proc branch_joins {kept branch} {
    set kept_nodes {}
    set kept_boxes {}
    foreach path $kept {
        lassign [path_graph [lindex $path 0]] nodes edges
        foreach node $nodes {
            dict set kept_nodes $node 1
        }
        set kind [expr {[lsearch -index 0 [lindex $path 0] rect] >= 0 ? "patch" : \
            [lsearch -index 0 [lindex $path 0] tech_via] >= 0 || [lsearch -index 0 [lindex $path 0] via] >= 0 ? "via" : "segment"}]
        foreach box [lindex $path 1] {
            lappend kept_boxes [list $box $kind]
        }
    }
    set parents {}
    foreach path $branch {
        lassign [path_graph [lindex $path 0]] nodes edges
        foreach node $nodes {
            graph_union parents $node $node
        }
        foreach edge $edges {
            graph_union parents {*}$edge
        }
    }
    set shared {}
    foreach node [dict keys $parents] {
        if {[dict exists $kept_nodes $node]} {
            dict set shared [graph_find parents $node] 1
        }
    }
    set joins {}
    foreach path $branch {
        lassign [path_graph [lindex $path 0]] nodes edges
        foreach node $nodes {
            lassign $node layer x y
            foreach item $kept_boxes {
                lassign $item box kind
                lassign $box box_layer x1 y1 x2 y2
                if {$box_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set at_node [dict exists $kept_nodes $node]
                    set join [list $node $at_node $kind [dict exists $shared [graph_find parents $node]]]
                    if {$join ni $joins} {
                        lappend joins $join
                    }
                }
            }
        }
    }
    return $joins
}

# Split a path at a point inside one of its segments on a layer: the two paths draw the same metal as the one, and
# the point becomes a node of both. Returns the two paths' steps, or nothing where no segment holds the point.
proc split_path {steps layer x y} {
    set header [lindex $steps 0]
    set current [lindex $header 1]
    set last {}
    for {set index 1} {$index < [llength $steps]} {incr index} {
        set step [lindex $steps $index]
        switch [lindex $step 0] {
            point {
                lassign $step - px py
                if {[llength $last] && $current eq $layer} {
                    lassign $last ax ay
                    if {($ax == $px && $ax == $x && $y > min($ay, $py) && $y < max($ay, $py)) ||
                            ($ay == $py && $ay == $y && $x > min($ax, $px) && $x < max($ax, $px))} {
                        set first [concat [lrange $steps 0 [expr {$index - 1}]] [list [list point $x $y]]]
                        set second [concat [list [lreplace $header 1 1 $layer]] [list [list point $x $y]] \
                            [lrange $steps $index end]]
                        return [list $first $second]
                    }
                }
                set last [list $px $py]
            }
            via - tech_via {
                lassign [via_layers [lindex $step 1]] bottom top
                set current [expr {$current eq $bottom ? $top : $bottom}]
            }
        }
    }
    return {}
}

# Drawn boxes of a connector of default width through points on a layer
proc connector_boxes {layer points} {
    set half [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 2}]
    set boxes {}
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] ax ay
        lassign [lindex $points $index] bx by
        lappend boxes [list $layer [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
            [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
    }
    return $boxes
}

# Make each branch join the wire it meets at a node of that wire. A branch node inside a segment of the wire splits
# the segment there. A branch node inside a patch or a via pad of the wire gets a connector to the node that the
# patch or via is drawn from, which must lie in metal already drawn. Returns the kept paths as they are to be
# written, the connectors' paths, and a line for each join that was mended.
proc join_at_nodes {kept branch_steps branch_boxes} {
    set connectors {}
    set notes {}
    set mended {}
    foreach join [branch_joins $kept [lmap steps $branch_steps {list $steps}]] {
        lassign $join node at_node kind
        if {$at_node || $node in $mended} {
            continue
        }
        lappend mended $node
        lassign $node layer x y
        set done 0
        for {set index 0} {$index < [llength $kept] && !$done} {incr index} {
            set halves [split_path [lindex $kept $index 0] $layer $x $y]
            if {[llength $halves]} {
                set kept [lreplace $kept $index $index [list [lindex $halves 0] {} 0] [list [lindex $halves 1] {} 0]]
                lappend notes "splits a segment of the wire at $layer $x $y"
                set done 1
            }
        }
        if {$done} {
            continue
        }
        # The node of the patch or via that holds the point, nearest first
        set anchor {}
        foreach path $kept {
            if {![boxes_touch [list [list $layer $x $y $x $y]] [lindex $path 1]]} {
                continue
            }
            foreach other [lindex [path_graph [lindex $path 0]] 0] {
                lassign $other other_layer nx ny
                set reach [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$other_layer eq $layer && (![llength $anchor] || $reach < [lindex $anchor 2])} {
                    set anchor [list $nx $ny $reach]
                }
            }
        }
        if {![llength $anchor]} {
            error "eco: a branch meets its wire at $layer $x $y in no segment, patch or via of it"
        }
        lassign $anchor nx ny
        set metal {}
        foreach box [concat {*}[lmap path $kept {lindex $path 1}] $branch_boxes] {
            if {[lindex $box 0] eq $layer && [llength $box] == 5} {
                lappend metal $box
            }
        }
        set found 0
        foreach points [list [list [list $x $y] [list $nx $ny]] [list [list $x $y] [list $nx $y] [list $nx $ny]] \
                [list [list $x $y] [list $x $ny] [list $nx $ny]]] {
            if {([lindex $points 0 0] != [lindex $points 1 0] && [lindex $points 0 1] != [lindex $points 1 1]) ||
                    ([llength $points] == 3 && ($x == $nx || $y == $ny))} {
                continue
            }
            set boxes [connector_boxes $layer $points]
            set near [lmap box $metal {expr {[boxes_touch [list $box] $boxes] ? $box : [continue]}}]
            if {[union_area [concat $near $boxes]] == [union_area $near]} {
                set steps [list [list path $layer ROUTED]]
                foreach point $points {
                    lappend steps [list point {*}$point]
                }
                lappend connectors [list $steps $boxes 0]
                lappend notes "draws a connector inside its metal from $layer $x $y to the node at $nx $ny"
                set found 1
                break
            }
        }
        if {!$found} {
            error "eco: a branch meets its wire at $layer $x $y inside a $kind, and no connector to the node at\
                $nx $ny stays inside the metal already drawn"
        }
    }
    list $kept $connectors $notes
}
