# Galibier-WIS functional mode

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

# Line clocks
create_clock -name tx_clk -period 7.233 [get_ports tx_clk]
set_clock_uncertainty -setup [expr {0.22 + $setup_skew}] [get_clocks tx_clk]
set_clock_uncertainty -hold [expr {0.05 + $hold_skew}] [get_clocks tx_clk]

# The receive clock runs 20 ppm fast at most
create_clock -name rx_clk -period 7.2336 [get_ports rx_clk]
set_clock_uncertainty -setup [expr {0.22 + $setup_skew}] [get_clocks rx_clk]
set_clock_uncertainty -hold [expr {0.05 + $hold_skew}] [get_clocks rx_clk]

# PCS clock
create_clock -name pcs_clk -period 12.8 [get_ports pcs_clk]
set_clock_uncertainty -setup [expr {0.384 + $setup_skew}] [get_clocks pcs_clk]
set_clock_uncertainty -hold [expr {0.05 + $hold_skew}] [get_clocks pcs_clk]

# AHB clock
create_clock -name hclk -period 16.0 [get_ports hclk]
set_clock_uncertainty -setup [expr {0.48 + $setup_skew}] [get_clocks hclk]
set_clock_uncertainty -hold [expr {0.05 + $hold_skew}] [get_clocks hclk]

# Propagate clocks behind the tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the functional clocks at every test clock mux and let the resets through
set_case_analysis 0 [get_ports test_mode]

# Select the functional inputs of the scan flops and clock gates
set_case_analysis 0 [get_ports scan_en]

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

# PCS interface
set pcs_reference [at_mean_arrival pcs_clk]
set pcs_inputs [get_ports {pcs_tx_data[*] pcs_tx_valid}]
set pcs_outputs [get_ports {pcs_tx_ready pcs_rx_data[*] pcs_rx_valid}]
set_input_delay {*}$pcs_reference -max 5.8 $pcs_inputs
set_input_delay {*}$pcs_reference -min 0.0 $pcs_inputs
set_output_delay {*}$pcs_reference -max 5.1 $pcs_outputs
set_output_delay {*}$pcs_reference -min 0.0 $pcs_outputs

# Line transmit interface
set tx_reference [at_mean_arrival tx_clk]
set_output_delay {*}$tx_reference -max 3.3 [get_ports {line_tx_data[*]}]
set_output_delay {*}$tx_reference -min 0.0 [get_ports {line_tx_data[*]}]

# Line receive interface
set rx_reference [at_mean_arrival rx_clk]
set_input_delay {*}$rx_reference -max 2.9 [get_ports {line_rx_data[*]}]
set_input_delay {*}$rx_reference -min 0.0 [get_ports {line_rx_data[*]}]

# AHB interface
set ahb_reference [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_reference -max 8.8 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 8.8 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0.0 $ahb_outputs

# AHB reset, released synchronously to hclk, so recovery and removal are checked
set_input_delay {*}$ahb_reference -max 8.8 [get_ports hresetn]
set_input_delay {*}$ahb_reference -min 0.0 [get_ports hresetn]

# Line and PCS resets
set async_resets [get_ports {tx_rst_n rx_rst_n pcs_rst_n}]

# Bound the asynchronous resets to one line clock period. Each enters only its own reset
# synchroniser, whose release comes two edges later.
set_max_delay -ignore_clock_latency 7.233 -from $async_resets
# Drop hold on the asynchronous resets, which the synchronisers absorb
set_false_path -hold -from $async_resets

# Scan chain ports
# Each scan port is timed on the clock of its chain, with the chains shared out as the layout settings do. They carry
# nothing in func, so a nominal 1 ns outside the block is budgeted.
set tx_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set rx_scan_in [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set hclk_scan_in [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$tx_reference -max 1.0 $tx_scan_in
set_input_delay {*}$tx_reference -min 0.0 $tx_scan_in
set_input_delay {*}$rx_reference -max 1.0 $rx_scan_in
set_input_delay {*}$rx_reference -min 0.0 $rx_scan_in
set_input_delay {*}$pcs_reference -max 1.0 [get_ports {scan_in[13]}]
set_input_delay {*}$pcs_reference -min 0.0 [get_ports {scan_in[13]}]
set_input_delay {*}$ahb_reference -max 1.0 $hclk_scan_in
set_input_delay {*}$ahb_reference -min 0.0 $hclk_scan_in
set tx_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set rx_scan_out [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set hclk_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$tx_reference -max 1.0 $tx_scan_out
set_output_delay {*}$tx_reference -min 0.0 $tx_scan_out
set_output_delay {*}$rx_reference -max 1.0 $rx_scan_out
set_output_delay {*}$rx_reference -min 0.0 $rx_scan_out
set_output_delay {*}$pcs_reference -max 1.0 [get_ports {scan_out[13]}]
set_output_delay {*}$pcs_reference -min 0.0 [get_ports {scan_out[13]}]
set_output_delay {*}$ahb_reference -max 1.0 $hclk_scan_out
set_output_delay {*}$ahb_reference -min 0.0 $hclk_scan_out

# Clock domain crossings
# Every crossing goes through a synchroniser or a Gray-coded pointer, and pcs_clk and hclk share
# none. Each is bounded to one line clock period so that the bits of a word arrive within one
# destination cycle.

# From tx_clk
# Bound tx_clk crossings to one line clock period
set_max_delay -ignore_clock_latency 7.233 -from [get_clocks tx_clk] -to [get_clocks {rx_clk pcs_clk hclk}]
# Drop hold on tx_clk crossings, which their synchronisers absorb
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks {rx_clk pcs_clk hclk}]

# From rx_clk
# Bound rx_clk crossings to one line clock period
set_max_delay -ignore_clock_latency 7.233 -from [get_clocks rx_clk] -to [get_clocks {tx_clk pcs_clk hclk}]
# Drop hold on rx_clk crossings, which their synchronisers absorb
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks {tx_clk pcs_clk hclk}]

# From pcs_clk
# Bound the FIFO pointers and flush handshakes into the line clocks to one line clock period
set_max_delay -ignore_clock_latency 7.233 -from [get_clocks pcs_clk] -to [get_clocks {tx_clk rx_clk}]
# Drop hold on pcs_clk crossings, which their synchronisers absorb
set_false_path -hold -from [get_clocks pcs_clk] -to [get_clocks {tx_clk rx_clk}]

# From hclk
# Bound the configuration handshakes into the line clocks to one line clock period
set_max_delay -ignore_clock_latency 7.233 -from [get_clocks hclk] -to [get_clocks {tx_clk rx_clk}]
# Drop hold on hclk crossings, which their synchronisers absorb
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {tx_clk rx_clk}]
