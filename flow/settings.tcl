# Galibier-WIS layout settings

set design galibier_wis
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set func_sdc constraints/galibier_wis.func.sdc
set_thread_count 8

# Libraries
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $sram_kit/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_kit/lib/${sram_master}_slow_1p08V_125C.lib]
set dont_use {sg13g2_dfrbp_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Floorplan
# The outline and margins are derived in the floorplan document.
set core_rows 264
set core_sites 8314
set core_space {7.56 7.56 7.68 7.68}
set centre_gap 600.0
set pair_gap 20.0
set pin_side_halo 30.0
set target_utilisation 52.0

# Scan
set scan_chains 16

# Chains of each domain in port order, from the flop counts of the first netlist. The functional
# constraints time scan_in and scan_out on the same clocks.
set scan_chain_clocks {tx_clk 6 rx_clk 7 pcs_clk 1 hclk 2}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Power grid
set rail_width 0.44
set strap_m5_width 2.0
set strap_m5_pitch 15.12
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set top_signal_layer Metal5

# Placement
set place_density 0.62

# Load the libraries and a saved step
proc load_step {step} {
    global tech_lef cell_lef sram_lef slow_libs build platform dont_use signal_layers clock_layers
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $build/$step.odb
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
}

# Save a step as database and DEF
proc save_step {step} {
    global build
    write_db $build/$step.odb
    write_def $build/$step.def
}
