# Galibier-WIS pin order

# Expand a bus from its highest bit down
proc bus {name high {low 0}} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place a list of ports along one edge, centred on a point, one pitch apart
proc place_edge {ports edge centre pitch layer} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set start [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
    foreach port $ports {
        switch $edge {
            north { set location [list $start [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $start [expr {[$die yMin] / double($dbu)}]] }
            west { set location [list [expr {[$die xMin] / double($dbu)}] $start] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# North centre, west to east: PCS transmit, clock and reset, PCS receive
set north [concat [bus pcs_tx_data 131] pcs_tx_valid pcs_tx_ready pcs_clk pcs_rst_n pcs_rx_valid \
    [lreverse [bus pcs_rx_data 127]]]
place_edge $north north $die_centre_x 1.92 Metal4

# South centre, west to east: line transmit, clocks and resets, line receive
set south [concat [bus line_tx_data 71] tx_rst_n tx_clk scan_clk rx_clk rx_rst_n [lreverse [bus line_rx_data 71]]]
place_edge $south south $die_centre_x 2.88 Metal4

# West edge, south to north: scan controls and chains, then AHB around hclk
set west [concat scan_en test_mode [lreverse [bus scan_in 15]] [lreverse [bus scan_out 15]] \
    [lreverse [bus ahb_hwdata 31]] [lreverse [bus ahb_haddr 11]] [lreverse [bus ahb_htrans 1]] \
    [lreverse [bus ahb_hsize 2]] ahb_hwrite ahb_hsel ahb_hready hclk hresetn ahb_hreadyout ahb_hresp \
    [lreverse [bus ahb_hrdata 31]]]
place_edge $west west $die_centre_y 6.72 Metal3
