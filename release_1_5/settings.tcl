# Galibier-WIS release 1.5 layout settings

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
# The outline, macro places and margins are those of release 1.0, frozen as the chip's slot.
set core_rows 264
set core_sites 8314
set core_space {7.56 7.56 7.68 7.68}
set centre_gap 600.0
set pair_gap 20.0
set pin_side_halo 30.0
set target_utilisation 52.0

# Scan
set scan_chains 16
set scan_chain_clocks {tx_clk 6 rx_clk 7 pcs_clk 1 hclk 2}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Macro read data capture, one register for each B_DOUT pin, the first rows past the pin-side halo
set capture_row_depth 3

# scan_en tree: at most eight loads a buffer, leaves first, then levels up to a trunk along the strip
set scan_enable_fanout 8
set scan_enable_leaf_cell sg13g2_buf_2
set scan_enable_level_cell sg13g2_buf_4
set scan_enable_trunk_cell sg13g2_buf_16
set scan_enable_trunk_pitch 400.0

# Spare cell clusters: a staggered grid over the logic band, rows at most 115 um apart and columns twice that, and
# clusters added where the centre gap and the ends of the macro rows hold cells beyond its reach
set spare_row_pitch 115.0
set spare_reach 150.0
set spare_mix {
    flop sg13g2_sdfrbpq_1 2
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    inv sg13g2_inv_2 2
    buf sg13g2_buf_4 1
    aoi sg13g2_a21oi_1 1
    oai sg13g2_o21ai_1 1
    mux sg13g2_mux2_1 1
    xor sg13g2_xor2_1 1
    tielo sg13g2_tielo 2
    tiehi sg13g2_tiehi 2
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

# Hooks of release 1.5, those of 1.2 and the hclk tree delay, run on a stage's database just before the stage saves it
set stage_hooks {
    place_global {release_1_2/capture_registers.tcl}
    stitch {release_1_2/scan_enable_tree.tcl release_1_2/spares.tcl}
    cts {release_1_5/hclk_tree_delay.tcl release_1_2/loop_scan_delays.tcl release_1_2/spares_hold.tcl}
}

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

# Run the step's hooks, then save it as database and DEF
proc save_step {step} {
    global build stage_hooks
    if {[dict exists $stage_hooks $step]} {
        foreach hook [dict get $stage_hooks $step] {
            puts "hook: $hook on $step"
            uplevel #0 [list source $hook]
        }
    }
    write_db $build/$step.odb
    write_def $build/$step.def
}
