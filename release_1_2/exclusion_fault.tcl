# Register outside the spare exclusions

source flow/settings.tcl
set step $::env(FAULT_STEP)
set name $::env(FAULT_REGISTER)
load_step $step
set block [ord::get_db_block]
set db [ord::get_db]

# Place a scan flop beside the first spare cluster, clock, data, scan inputs and reset all tied, on no chain
# and off scan_en, as a spare flop is. Only its name differs from one.
set anchor [$block findInst spare_0_flop0]
set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tielo]
set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tiehi]
set register [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $name]
lassign [$anchor getLocation] x y
foreach inst [list $low $high $register] {
    $inst setLocation $x [expr {$y + 2 * round(3.78 * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
}
set low_net [odb::dbNet_create $block ${name}_low]
set high_net [odb::dbNet_create $block ${name}_high]
[$low findITerm L_LO] connect $low_net
[$high findITerm L_HI] connect $high_net
foreach pin {CLK D SCD SCE} {
    [$register findITerm $pin] connect $low_net
}
[$register findITerm RESET_B] connect $high_net
global_connect

# Legalise it, taking the fill out of a finished layout first
if {$step ne "placed"} {
    remove_fillers
}
detailed_placement
puts "exclusion fault: $name added to $step"

write_db $build/${step}_fault.odb
write_def $build/${step}_fault.def
