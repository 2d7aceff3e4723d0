# Galibier-WIS scan flop swap

source flow/settings.tcl
load_step floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]

# Give scan_en a net if synthesis left the port unconnected
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# Replace each flop by its scan twin under the same name, with the scan input on its own output
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan swap: $swapped flops replaced by their scan twins"

# Leave no plain flop behind
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] is still a [[$inst getMaster] getName]"
    }
}

save_step scan
