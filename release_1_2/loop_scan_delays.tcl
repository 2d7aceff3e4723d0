# Delay cells on scan connections across the loop groups' edges

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Registers of the loop groups, by the patterns of the clock tree stage
set members [dict create]
dict for {group spec} $loop_groups {
    foreach pattern [lindex $spec 1] {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
                dict set members [$inst getName] $group
            }
        }
    }
}

# Find every scan input whose driving flop lies on the other side of a group's edge. A group may move by the
# tolerance of its offset, which such a connection takes whole as hold, while the functional paths across the edge
# have more room. The delay costs the shift nothing at 25 MHz.
set crossings {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [string match {spare_*} [$inst getName]]} {
        continue
    }
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set source [[$driver getInst] getName]
        set source_group [expr {[dict exists $members $source] ? [dict get $members $source] : ""}]
        set load_group [expr {[dict exists $members [$inst getName]] ? [dict get $members [$inst getName]] : ""}]
        if {$source_group ne $load_group && [[$driver getMTerm] getName] eq "Q"} {
            lappend crossings $scan_input
        }
    }
}

# Put a delay cell in front of each, beside its flop
set index 0
foreach scan_input $crossings {
    set inst [$scan_input getInst]
    set net [$scan_input getNet]
    set delay [odb::dbInst_create $block $delay_master loop_scan_delay_$index]
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block loop_scan_delay_${index}_net]
    $scan_input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $scan_input connect $delayed
    incr index
}
global_connect
detailed_placement
puts "loop scan delays: [dict size $members] loop group registers, $index scan connections across their edges delayed"
