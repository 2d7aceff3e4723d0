# Wire joins by node

source release_1_3/eco_settings.tcl
source release_1_3/eco_wires.tcl
set layout $::env(ECO_LAYOUT)
set report_path $::env(ECO_REPORT)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $layout
set block [ord::get_db_block]
set branches {}
if {[info exists ::env(ECO_BRANCHES)]} {
    source $::env(ECO_BRANCHES)
}

set report [open $report_path w]
puts $report "Nets of $layout read as the extraction reads them: paths join only at shared nodes"
set open {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    set pins [net_pin_boxes $net]
    set pieces [node_pieces [wire_paths $net] $pins]
    if {[llength $pieces] > 1} {
        lappend open [$net getName]
        puts $report "open: [$net getName]: [llength $pins] pins in [llength $pieces] pieces"
    }
}
puts $report "nets with a wire: $routed, open by nodes: [llength $open]"
puts "eco joins: $routed nets with a wire, [llength $open] open by nodes: [lrange $open 0 19]"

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
    if {![llength $kept]} {
        continue
    }
    set joins [branch_joins $kept $added]
    set off [llength [lmap join $joins {expr {[lindex $join 1] || [lindex $join 3] ? [continue] : $join}}]]
    set whole [pins_joined_at_nodes [wire_paths $net] [net_pin_boxes $net]]
    puts $report [format "branch: %s: %d paths kept, %d added, %d joins, %d off a node with no connector, %s" $name [llength $kept] \
        [llength $added] [llength $joins] $off [expr {$whole ? "joined at nodes" : "open at nodes"}]]
    foreach join $joins {
        lassign $join node at_node kind reached
        puts $report [format "  join %s %d %d on a %s of the wire, %s" {*}$node $kind \
            [expr {$at_node ? "at one of its nodes" : $reached ? "off its nodes, with a connector to one" : "off its nodes"}]]
    }
}
close $report
puts "eco joins: report in $report_path"
if {[llength $open]} {
    puts "eco joins: FAIL [llength $open] nets leave their pins in pieces where paths meet off a node"
    exit 1
}
puts "eco joins: PASS, every net with a wire joins its pins at nodes"
