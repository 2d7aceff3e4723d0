# Bad start layout for the ECO stage's guard test
#
# A copy of the signed-off 1.0 layout with one 1.0 register half a site off its row's grid. The ECO's legalisation
# must move it back onto the grid, and the stage must then stop because a 1.0 cell moved.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(GUARD_START)
set block [ord::get_db_block]

# The first register of the framer's line word, by name, so that the fault lies among the checker's taps
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match {u_rx_framer.line_word*_DFF*} [$inst getName]] ? [$inst getName] : [continue]}}]]
if {![llength $names]} {
    error "guard fault: no register of u_rx_framer.line_word in $::env(GUARD_START)"
}
set inst [$block findInst [lindex $names 0]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width / 2}] $y
puts "guard fault: [$inst getName] moved from $x $y to [$inst getLocation], half a site off the grid"
write_db $::env(GUARD_OUT)
