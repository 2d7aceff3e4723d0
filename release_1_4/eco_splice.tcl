# Release 1.4 ECO splice and guards

source release_1_4/eco_settings.tcl
source release_1_3/eco_wires.tcl
source release_1_3/eco_guards.tcl
set out_dir [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : $build}]
file mkdir $out_dir $build/reports

# Read the connected layout, its changes and the routed branches
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $run_dir/connect.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $run_dir/changes.tcl
set branches {}
source $run_dir/branches.tcl
puts "eco splice: [dict size $changes] changed nets, [dict size $branches] routed branches"

# Add each branch to its net's wire, joined at a node of the wire that it meets. The extraction joins two paths only
# at a shared node: a branch that starts inside a patch of the wire is read open. A split segment or a connector
# draws no new metal; the wire's shapes that they change are kept for the wire guard.
set joins {}
set mended 0
set skipped {}
dict for {name branch} $branches {
    set net [$block findNet $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set kept [wire_paths $net]
    set branch_paths [lmap steps [dict get $branch paths] {list $steps {} 0}]
    encode_paths $net [concat $kept $branch_paths]
    set before [lindex [wire_shapes $net] 0]
    if {[llength $kept]} {
        lassign [join_at_nodes $kept [dict get $branch paths] [dict get $branch shapes]] fixed connectors notes
        if {[string match "*connector*" [lindex $notes 0]] && [info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "offnode" \
                && ![llength $skipped]} {
            puts "eco fault: the branch of $name is left to meet its wire off a node"
            lappend skipped $name
            set fixed $kept
            set connectors {}
            set notes {}
        }
        foreach note $notes {
            puts "eco splice: $name $note"
            incr mended
        }
        if {[llength $notes]} {
            encode_paths $net [concat $fixed $branch_paths $connectors]
            set after [lindex [wire_shapes $net] 0]
            set connector_shapes {}
            foreach path [wire_paths $net] {
                if {[lindex $path 0] in [lmap connector $connectors {lindex $connector 0}]} {
                    lappend connector_shapes {*}[lindex $path 1]
                }
            }
            lassign [multiset_difference $before $after] removed added
            set added [list_minus [lsort $added] [lsort $connector_shapes]]
            if {![same_metal [concat $removed $added $connector_shapes] $before $after]} {
                error "eco splice: joining the branch of $name at nodes changes the drawn metal"
            }
            dict set joins $name [dict create removed $removed added $added]
            dict set branches $name paths [concat [dict get $branch paths] [lmap connector $connectors {lindex $connector 0}]]
            dict set branches $name shapes [lsort [concat [dict get $branch shapes] $connector_shapes]]
        }
    }
    $net setDoNotTouch $held
}
puts "eco splice: $mended joins moved to a node of the wire, on [dict size $joins] nets"

# Inject a fault for the guard test
set eco_session splice
if {[info exists ::env(ECO_FAULT)]} {
    source release_1_3/eco_fault.tcl
}

# Guards
set guard_failures 0
check_cells $block $run_dir
check_wires $block $run_dir $changes $branches $joins
check_joins $block $changes $branches
check_fanout $block $fanout_limit

# Every changed net must join all its pins by its wire
set open {}
dict for {name change} $changes {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![pins_joined [wire_paths $net] [net_pin_boxes $net]]} {
        lappend open $name
    }
}
if {[llength $open]} {
    puts "eco splice: FAIL [llength $open] changed nets leave pins unjoined: [lrange $open 0 9]"
    incr guard_failures
} else {
    puts "eco splice: every changed net joins its pins"
}
if {$guard_failures} {
    error "eco splice: $guard_failures checks failed, the layout is not written"
}

# Write the layout and the netlist as the earlier stages did
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out_dir/eco.v
puts "eco splice: wrote $out_dir/eco.odb, eco.def and eco.v"

# Length of a path's segments by layer, in um
proc path_lengths {steps} {
    global dbu
    set lengths {}
    set layer [lindex $steps 0 1]
    set last {}
    foreach step [lrange $steps 1 end] {
        if {[lindex $step 0] ne "point"} {
            continue
        }
        set point [lrange $step 1 2]
        if {[llength $last]} {
            dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
    }
    return $lengths
}

# Report the cells used, the nets changed, the wire added and cut, and the fanout of each changed net
set report [open $build/reports/eco.rpt w]
puts $report "Release 1.4 ECO on the routed 1.3 layout"
puts $report ""
puts $report "Spare cells used by release 1.4"
set handle [open $build/spares_used.csv]
set rows [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#|$)}]
close $handle
set by_type {}
set earlier 0
foreach row [lrange $rows 1 end] {
    lassign [split $row ,] instance cluster type
    if {[string match "*(release 1.3)" $row]} {
        incr earlier
        continue
    }
    dict lappend by_type $type "$instance"
}
set rows [lsearch -all -inline -not -glob $rows "*(release 1.3)"]
dict for {type instances} $by_type {
    puts $report [format "  %-20s %2d  %s" $type [llength $instances] [join $instances " "]]
}
puts $report [format "  %-20s %2d  in clusters %s" total [expr {[llength $rows] - 1}] \
    [join [lsort -unique -integer [lmap row [lrange $rows 1 end] {lindex [split $row ,] 1}]] " "]]
puts $report "  and the $earlier spares that release 1.3 used"
set added {}
set cut {}
dict for {name branch} $branches {
    foreach steps [dict get $branch paths] {
        dict for {layer length} [path_lengths $steps] {
            dict incr added $layer $length
        }
    }
}
dict for {name change} $changes {
    foreach shape [dict get $change cut] {
        if {[llength $shape] == 5} {
            lassign $shape layer x1 y1 x2 y2
            dict incr cut $layer [expr {max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)}]
        }
    }
}
puts $report ""
puts $report "Wire by layer, um"
puts $report [format "  %-8s %10s %10s" layer added cut]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set plus [expr {[dict exists $added $layer] ? [dict get $added $layer] / double($dbu) : 0.0}]
    set minus [expr {[dict exists $cut $layer] ? [dict get $cut $layer] / double($dbu) : 0.0}]
    puts $report [format "  %-8s %10.1f %10.1f" $layer $plus $minus]
}
puts $report ""
puts $report "Changed nets: [dict size $changes], at most $reroute_limit ([dict size $branches] with a new branch or\
    wire, the others only cut)"
puts $report [format "  %-56s %6s %6s %8s" net loads kind "new um"]
set largest 0
foreach name [lsort -dictionary [dict keys $changes]] {
    set net [$block findNet $name]
    set loads [load_count $net]
    set largest [expr {max($largest, $loads)}]
    set kind [expr {![llength [dict get $changes $name start]] ? "new" : [dict exists $branches $name] ? "branch" : "cut"}]
    set length 0
    if {[dict exists $branches $name]} {
        foreach steps [dict get $branches $name paths] {
            foreach value [dict values [path_lengths $steps]] {
                incr length $value
            }
        }
    }
    puts $report [format "  %-56s %6d %6s %8.1f" $name $loads $kind [expr {$length / double($dbu)}]]
}
puts $report ""
puts $report "Largest fanout of a changed net: $largest, limit $fanout_limit"
close $report
puts "eco splice: [dict size $by_type] cell types, [dict size $changes] changed nets, largest fanout $largest;\
    report in $build/reports/eco.rpt"
