# Macro read data capture beside each B_DOUT pin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set moved 0

# Follow a read data pin to its capture register through the hold multiplexer
proc capture_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        if {$net eq "NULL"} {
            error "capture registers: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no load"
        }
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1} {
            error "capture registers: [$net getName] drives [llength $loads] pins instead of one"
        }
        set inst [[lindex $loads 0] getInst]
        lappend cells $inst
        if {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
            return $cells
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        set net [[lindex $outputs 0] getNet]
    }
    error "capture registers: no register within six cells of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
        ([join [lmap inst $cells {[$inst getMaster] getName}]])"
}

# Place each path in the rows past the pin-side halo, one row a cell, under or over its pin
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$macro getBBox]
    set facing_north [expr {[$macro getOrient] eq "MX"}]
    foreach iterm [$macro getITerms] {
        if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set row 0
        foreach inst [capture_path $iterm] {
            set offset [expr {round(($pin_side_halo + ($row + 0.5) * $row_height) * $dbu)}]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            if {$facing_north} {
                set y [expr {[$box yMax] + $offset - $height / 2}]
            } else {
                set y [expr {[$box yMin] - $offset - $height / 2}]
            }
            $inst setLocation [expr {$pin_x - $width / 2}] $y
            $inst setPlacementStatus PLACED
            incr row [expr {$row < $capture_row_depth - 1}]
            incr moved
        }
    }
}
puts "capture registers: $moved cells placed beside the read data pins of their macros"
