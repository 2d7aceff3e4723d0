# Release 1.4 ECO routing in a scratch session

source release_1_4/eco_settings.tcl
source release_1_3/eco_wires.tcl
source $run_dir/route.tcl

# Read the connected layout from DEF, because turning wires into special wires is known to crash in a database
# read from the layout tool's own file. This session is never saved: its branches go back into the database in
# the splice session.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $run_dir/connect.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set start_instances [llength [$block getInsts]]

# Turn a net's wire into special wires of the same net
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# Hold every net that is not routed here. The router moves the wires of other nets to make way, whatever their
# wire type or dont_touch, but keeps special wires.
set held 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $route_nets [$net getName]]} {
        hold_wire $net
        $net setSpecial
        incr held
    }
}
puts "eco route: $held nets held as special wires, [dict size $route_nets] nets to route"

# Reduce each net that gains pins to its new pins and one landing: the Metal2 or Metal3 shape of its start wire
# nearest to them, made a pin of the net. The router would route a net with all its pins anew, Metal4 wires
# included, so the other pins are taken off for this session only. Its start wire is held as special wire of the
# net itself, so the branch may touch it.
set landings {}
dict for {name plan} $route_nets {
    lassign $plan kind pins
    if {$kind ne "landing"} {
        continue
    }
    set net [$block findNet $name]
    set new_pins {}
    set places {}
    foreach pin $pins {
        set slash [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
        lappend new_pins $iterm
        lappend places [lrange [$iterm getAvgXY] 1 2]
    }
    set best {}
    set best_distance 1e18
    foreach path [wire_paths $net] {
        foreach box [lindex $path 1] {
            lassign $box layer x1 y1 x2 y2
            if {$layer ni {Metal2 Metal3}} {
                continue
            }
            foreach place $places {
                lassign $place x y
                set reach [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
                if {$reach < $best_distance} {
                    set best $box
                    set best_distance $reach
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco route: $name has no Metal2 or Metal3 shape to land on"
    }
    hold_wire $net
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_pins} {
            $iterm disconnect
        }
    }
    set bterm [odb::dbBTerm_create $net eco_landing_[dict size $landings]]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $best layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set landings $name $best
    puts [format "eco route: %s lands on %s %.2f %.2f %.2f %.2f, %.1f um from its nearest new pin" $name $layer \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
        [expr {$y2 / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# Route on Metal1 to Metal3 only
set_routing_layers -signal Metal2-$eco_top_layer
global_route
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $run_dir/route_drc.rpt -verbose 1

# The router must add no cell
if {[llength [$block getInsts]] != $start_instances} {
    error "eco route: the router added [expr {[llength [$block getInsts]] - $start_instances}] cells"
}

# Read the router's violations. Those at the pins taken off for this session, where the held wire of a net now
# meets a pin of no net, stand only here. Any that meets a new wire is real.
proc new_boxes {net} {
    set boxes {}
    foreach path [wire_paths $net] {
        lappend boxes {*}[lindex $path 1]
    }
    return $boxes
}
set new_wire {}
dict for {name plan} $route_nets {
    dict set new_wire $name [new_boxes [$block findNet $name]]
}
set real 0
set scratch 0
set handle [open $run_dir/route_drc.rpt]
set report [read $handle]
close $handle
foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $report] {
    set box [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    set meets 0
    dict for {name boxes} $new_wire {
        if {[boxes_touch [list $box] $boxes]} {
            set meets 1
        }
    }
    if {$meets} {
        incr real
        puts "eco route: violation $type on $layer at [lrange $box 1 end] meets a new wire ($sources)"
    } else {
        incr scratch
    }
}
puts "eco route: $real violations on new wires, $scratch at pins taken off for this session only"
if {$real} {
    error "eco route: $real violations on the new wires"
}

# Write each routed net's paths and shapes, for the splice. A branch must join its pins to its landing.
set failures 0
set handle [open $run_dir/branches.tcl w]
dict for {name plan} $route_nets {
    set net [$block findNet $name]
    set paths [wire_paths $net]
    lassign [wire_shapes $net] lower upper
    set pins [net_pin_boxes $net]
    if {![llength $paths] || ![pins_joined $paths $pins]} {
        puts "eco route: $name is not joined to every pin and landing"
        incr failures
    }
    if {[llength $upper]} {
        puts "eco route: $name has [llength $upper] shapes above $eco_top_layer"
        incr failures
    }
    puts $handle [list dict set branches $name [dict create paths [lmap path $paths {lindex $path 0}] shapes $lower]]
}
close $handle
if {$failures} {
    error "eco route: $failures routed nets are open or leave Metal1 to Metal3"
}
puts "eco route: wrote the branches of [dict size $route_nets] nets"
