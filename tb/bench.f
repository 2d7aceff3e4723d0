tb/models/sg13g2_mux2_2.v
tb/models/sg13g2_slgcp_1.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/wis_sync.sv
rtl/wis_reset_sync.sv
rtl/wis_clock_gate.sv
rtl/wis_clock_mux.sv
rtl/wis_sram_2p.sv
rtl/tx_pcs_gearbox.sv
rtl/tx_fifo.sv
rtl/tx_spe_gearbox.sv
rtl/tx_scrambler.sv
rtl/tx_bip.sv
rtl/tx_b2.sv
rtl/tx_frame_builder.sv
rtl/rx_framer.sv
rtl/rx_aligner.sv
rtl/rx_descrambler.sv
rtl/rx_b2.sv
rtl/rx_bip.sv
rtl/rx_overhead.sv
rtl/rx_pointer.sv
rtl/rx_payload.sv
rtl/rx_fifo.sv
rtl/wis_ahb.sv
rtl/wis_regs.sv
rtl/wis_cdc.sv
rtl/galibier_wis.sv
tb/wis_model_pkg.sv
tb/galibier_wis_tb.sv
tb/tx_read_latency_check.sv
