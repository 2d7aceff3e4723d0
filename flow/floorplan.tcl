# Galibier-WIS floorplan

source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl

# Make the core and rows
initialize_floorplan -site CoreSite -rows $core_rows -sites $core_sites -core_space $core_space

# Make tracks on the cells' grid
make_tracks Metal1 -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
make_tracks Metal2 -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
make_tracks Metal3 -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
make_tracks Metal4 -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
make_tracks Metal5 -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0
align_tracks

# Core geometry
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {($core_left + $core_right) / 2.0}]

# Snap to the placement sites
proc snap {value origin} {
    expr {$origin + round(($value - $origin) / 0.48) * 0.48}
}

# Find the FIFO macros
proc fifo_macros {pattern} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    if {[llength $found] != 4} {
        error "expected four $sram_master under $pattern, found [llength $found]"
    }
    return $found
}
set tx_macros [fifo_macros u_tx_fifo.*]
set rx_macros [fifo_macros u_rx_fifo.*]

# Macro columns, two west and two east of the centre gap
set macro_master [[lindex $tx_macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set east_inner [snap [expr {$core_centre + $centre_gap / 2.0}] $core_left]
set east_outer [snap [expr {$east_inner + $macro_width + $pair_gap}] $core_left]
set west_inner [snap [expr {$core_centre - $centre_gap / 2.0 - $macro_width}] $core_left]
set west_outer [snap [expr {$west_inner - $pair_gap - $macro_width}] $core_left]
set macro_columns [list $west_outer $west_inner $east_inner $east_outer]

# Place the TX FIFO on the north edge, pins facing south
foreach inst $tx_macros x $macro_columns {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $macro_height}]] -orientation R0 -exact
}

# Place the RX FIFO on the south edge, mirrored so that its pins face north
foreach inst $rx_macros x $macro_columns {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
}

# Keep cells off the pin sides and out of the gaps inside each pair
set north_halo [expr {$core_top - $macro_height - $pin_side_halo}]
set south_halo [expr {$core_bottom + $macro_height + $pin_side_halo}]
foreach {left right} [list $west_outer [expr {$west_inner + $macro_width}] $east_inner [expr {$east_outer + $macro_width}]] {
    create_blockage -region [list $left $north_halo $right $core_top]
    create_blockage -region [list $left $core_bottom $right $south_halo]
}

# Remove the rows under the macros
cut_rows

# Place the ports
source flow/pins.tcl

# Report the outline against the scan-counted utilisation
set flop_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2 with scan flops, macros %.0f um2, utilisation %.1f%%" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_step floorplan
