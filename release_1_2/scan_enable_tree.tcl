# scan_en buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port [$block findBTerm scan_en]
set root_net [$port getNet]

# Collect every pin that scan_en reaches, through the buffers and inverter pairs that earlier repair left on it
set sinks {}
set buffers {}
set pending [list $root_net 0]
while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_buf_*} $master]} {
            lappend buffers $inst
            lappend pending [[$inst findITerm X] getNet] $inverted
        } elseif {[string match {sg13g2_inv_*} $master]} {
            lappend buffers $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
        } elseif {$inverted} {
            error "scan enable tree: [$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}

# Take those buffers off, so that the tree starts from the bare port net
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $buffers {
    set output_net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
puts "scan enable tree: [llength $sinks] pins, [llength $buffers] buffers of synthesis taken off"

# Centre of a pin's cell
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split points into groups of at most `size`, halving along the wider side each time
proc split_groups {points size} {
    set count [llength $points]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set first_groups [expr {$groups / 2}]
    set cut [expr {int(round(double($count) * $first_groups / $groups))}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]
}

# Make a buffer at the centre of its loads and drive them from it
proc add_buffer {name master loads} {
    global block
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [pin_point $load] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach load $loads {
        $load connect $net
    }
    return [$inst findITerm A]
}

# Build the levels from the leaves up, with stronger buffers where the loads spread wider
set level_masters [list [$db findMaster $scan_enable_leaf_cell] [$db findMaster $scan_enable_level_cell] \
    [$db findMaster $scan_enable_level_cell] [$db findMaster sg13g2_buf_8]]
set loads $sinks
set level 0
set trunk_pitch [expr {round($scan_enable_trunk_pitch * $dbu)}]
set trunk_count [expr {int(ceil(double([$core dx]) / $trunk_pitch))}]
while {[llength $loads] > $trunk_count} {
    set master [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]
    set points [lmap load $loads {concat [list $load] [pin_point $load]}]
    set inputs {}
    set index 0
    foreach group [split_groups $points $scan_enable_fanout] {
        lappend inputs [add_buffer scan_enable_level${level}_$index $master [lmap point $group {lindex $point 0}]]
        incr index
    }
    puts "scan enable tree: level $level, [llength $inputs] [$master getName] for [llength $loads] loads"
    set loads $inputs
    incr level
}

# Lay the trunk along the middle of the strip from the west edge, each buffer feeding the next and the top buffers
# nearest to it
set trunk_master [$db findMaster $scan_enable_trunk_cell]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set taps {}
for {set index 0} {$index < $trunk_count} {incr index} {
    lappend taps [expr {[$core xMin] + $index * $trunk_pitch + $trunk_pitch / 2}]
}
set feeds [dict create]
foreach load $loads {
    lassign [pin_point $load] x y
    set nearest [expr {min($trunk_count - 1, max(0, ($x - [$core xMin]) / $trunk_pitch))}]
    dict lappend feeds $nearest $load
}
set last_tap [tcl::mathfunc::max {*}[dict keys $feeds]]
set upstream $root_net
for {set index 0} {$index <= $last_tap} {incr index} {
    set name scan_enable_trunk_$index
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {[lindex $taps $index] - [$trunk_master getWidth] / 2}] \
        [expr {$middle - [$trunk_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $upstream
    if {[dict exists $feeds $index]} {
        foreach load [dict get $feeds $index] {
            $load connect $upstream
        }
    }
}
puts "scan enable tree: trunk of [expr {$last_tap + 1}] [$trunk_master getName], $level levels below it"

# Check the fanout of every net of the tree
set worst 0
foreach net [$block getNets] {
    if {[string match {scan_enable_*} [$net getName]] || $net eq $root_net} {
        set count [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        set worst [expr {max($worst, $count)}]
    }
}
if {$worst > $scan_enable_fanout} {
    error "scan enable tree: a net of the tree drives $worst pins"
}
# Keep later repair off the tree, which would otherwise string inverter pairs along it for the paths that it times
$root_net setDoNotTouch 1
foreach net [$block getNets] {
    if {[string match {scan_enable_*} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[string match {scan_enable_*} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect
puts "scan enable tree: largest fanout $worst, tree kept from repair"
