# Galibier-WIS scan shift mode

# Clock tree state
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Add the placement skew estimate until the tree exists, because ideal clocks show no skew
if {$::clock_tree_built} {
    set setup_skew 0.0
    set hold_skew 0.0
} else {
    set setup_skew 0.3
    set hold_skew 0.1
}

# Scan clock, the only clock in shift
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup [expr {1.2 + $setup_skew}] [get_clocks scan_clk]
set_clock_uncertainty -hold [expr {0.05 + $hold_skew}] [get_clocks scan_clk]

# Propagate the clock behind the tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Pass scan_clk through every test clock mux and hold the resets inactive
set_case_analysis 1 [get_ports test_mode]

# Select the scan inputs of every scan flop and open every clock gate
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# Budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Scan chain ports
# The tester gets a quarter of the 40 ns shift period on each side, which leaves the chain
# ends 20 ns for their wires and keeps hold at the tester's edge.
set_input_delay {*}$scan_reference -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# Scan enable, switched by the tester between shift and capture
set_input_delay {*}$scan_reference -max 10.0 [get_ports scan_en]
set_input_delay {*}$scan_reference -min 0.0 [get_ports scan_en]

# Functional ports
# The tester drives and strobes them on scan_clk with the same budget, so that every output of a
# register that shifts keeps a check.
set functional_inputs [get_ports {pcs_tx_data[*] pcs_tx_valid line_rx_data[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {pcs_tx_ready pcs_rx_data[*] pcs_rx_valid line_tx_data[*] ahb_hreadyout ahb_hresp
    ahb_hrdata[*]}]
set_input_delay {*}$scan_reference -max 10.0 $functional_inputs
set_input_delay {*}$scan_reference -min 0.0 $functional_inputs
set_output_delay {*}$scan_reference -max 10.0 $functional_outputs
set_output_delay {*}$scan_reference -min 0.0 $functional_outputs
