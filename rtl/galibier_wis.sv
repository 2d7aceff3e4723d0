// Galibier-WIS top

module galibier_wis #(
  parameter int FRAMER_OFFSETS = 36
) (
  // PCS side
  input  logic         pcs_clk,
  input  logic         pcs_rst_n,
  input  logic [131:0] pcs_tx_data,
  input  logic         pcs_tx_valid,
  output logic         pcs_tx_ready,
  output logic [127:0] pcs_rx_data,
  output logic         pcs_rx_valid,

  // Line side
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [71:0]  line_tx_data,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [71:0]  line_rx_data,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clock roots
  logic tx_clock;
  logic rx_clock;
  logic pcs_clock;
  logic bus_clock;

  wis_clock_mux u_tx_clock_mux (
    .functional_clock (tx_clk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (tx_clock)
  );

  wis_clock_mux u_rx_clock_mux (
    .functional_clock (rx_clk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (rx_clock)
  );

  wis_clock_mux u_pcs_clock_mux (
    .functional_clock (pcs_clk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (pcs_clock)
  );

  wis_clock_mux u_hclk_clock_mux (
    .functional_clock (hclk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (bus_clock)
  );

  // Resets
  logic tx_reset_n;
  logic rx_reset_n;
  logic pcs_reset_n;
  logic bus_reset_n;

  wis_reset_sync u_tx_reset_sync (
    .clock       (tx_clock),
    .reset_in_n  (tx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_reset_n)
  );

  wis_reset_sync u_rx_reset_sync (
    .clock       (rx_clock),
    .reset_in_n  (rx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_reset_n)
  );

  wis_reset_sync u_pcs_reset_sync (
    .clock       (pcs_clock),
    .reset_in_n  (pcs_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (pcs_reset_n)
  );

  // Use hresetn directly, because the bus releases it on an hclk edge and the first transfer after it must land
  assign bus_reset_n = hresetn | test_mode;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // Transmit path
  logic         tx_fifo_write_enable;
  logic [127:0] tx_fifo_write_data;
  logic [8:0]   tx_fifo_write_level;
  logic         tx_fifo_write_ready;
  logic         tx_fifo_read_request;
  logic [127:0] tx_fifo_read_data;
  logic         tx_fifo_read_valid;
  logic [8:0]   tx_fifo_read_level;
  logic         tx_fifo_read_flushing;
  logic         payload_request;
  logic [3:0]   payload_count;
  logic [71:0]  payload_bytes;
  logic         payload_available;
  logic         payload_underflow;
  logic         tx_frame_tick;
  logic         tx_underflow;
  logic [7:0]   tx_c2;
  logic [127:0] tx_j0_trace;
  logic [127:0] tx_j1_trace;
  logic         rx_report_valid;
  logic [10:0]  rx_report_b2_errors;
  logic [3:0]   rx_report_b3_errors;
  logic         rx_report_rdi_l;
  logic         rx_report_rdi_p;

  tx_pcs_gearbox u_tx_pcs_gearbox (
    .clock             (pcs_clock),
    .reset_n           (pcs_reset_n),
    .pcs_tx_data       (pcs_tx_data),
    .pcs_tx_valid      (pcs_tx_valid),
    .pcs_tx_ready      (pcs_tx_ready),
    .fifo_write_enable (tx_fifo_write_enable),
    .fifo_write_data   (tx_fifo_write_data),
    .fifo_write_level  (tx_fifo_write_level),
    .fifo_write_ready  (tx_fifo_write_ready)
  );

  tx_fifo u_tx_fifo (
    .write_clock       (pcs_clock),
    .write_reset_n     (pcs_reset_n),
    .read_clock        (tx_clock),
    .read_reset_n      (tx_reset_n),
    .fifo_write_enable (tx_fifo_write_enable),
    .fifo_write_data   (tx_fifo_write_data),
    .fifo_write_level  (tx_fifo_write_level),
    .fifo_write_ready  (tx_fifo_write_ready),
    .fifo_read_request (tx_fifo_read_request),
    .fifo_read_data    (tx_fifo_read_data),
    .fifo_read_valid   (tx_fifo_read_valid),
    .fifo_read_level   (tx_fifo_read_level),
    .fifo_read_flushing (tx_fifo_read_flushing)
  );

  tx_spe_gearbox u_tx_spe_gearbox (
    .clock             (tx_clock),
    .reset_n           (tx_reset_n),
    .fifo_read_request (tx_fifo_read_request),
    .fifo_read_data    (tx_fifo_read_data),
    .fifo_read_valid   (tx_fifo_read_valid),
    .fifo_read_level   (tx_fifo_read_level),
    .fifo_read_flushing (tx_fifo_read_flushing),
    .payload_request   (payload_request),
    .payload_count     (payload_count),
    .payload_bytes     (payload_bytes),
    .payload_available (payload_available),
    .payload_underflow (payload_underflow)
  );

  tx_frame_builder u_tx_frame_builder (
    .clock               (tx_clock),
    .reset_n             (tx_reset_n),
    .scan_en             (scan_en),
    .payload_request     (payload_request),
    .payload_count       (payload_count),
    .payload_bytes       (payload_bytes),
    .payload_available   (payload_available),
    .payload_underflow   (payload_underflow),
    .tx_c2               (tx_c2),
    .tx_j0_trace         (tx_j0_trace),
    .tx_j1_trace         (tx_j1_trace),
    .rx_report_valid     (rx_report_valid),
    .rx_report_b2_errors (rx_report_b2_errors),
    .rx_report_b3_errors (rx_report_b3_errors),
    .rx_report_rdi_l     (rx_report_rdi_l),
    .rx_report_rdi_p     (rx_report_rdi_p),
    .tx_frame_tick       (tx_frame_tick),
    .tx_underflow        (tx_underflow),
    .line_tx_data        (line_tx_data)
  );

  // Receive front end
  logic [71:0]  line_word;
  logic [71:0]  previous_word;
  logic [8:0]   byte_select;
  logic [7:0]   bit_select;
  logic [3:0]   window_row;
  logic [10:0]  window_word_index;
  logic         window_in_frame;
  logic         rx_frame_tick;
  logic         oof;
  logic         oof_entry;
  logic         lof;
  logic         los;
  logic [71:0]  aligned_word;
  logic [3:0]   aligned_row;
  logic [10:0]  aligned_word_index;
  logic         aligned_in_frame;
  logic [71:0]  word;
  logic [71:0]  scrambled_word;
  logic [3:0]   row;
  logic [10:0]  word_index;
  logic         in_frame;

  // The framer registers line_rx_data as it enters
  rx_framer #(
    .FRAMER_OFFSETS (FRAMER_OFFSETS)
  ) u_rx_framer (
    .clock             (rx_clock),
    .reset_n           (rx_reset_n),
    .line_rx_data      (line_rx_data),
    .line_word         (line_word),
    .previous_word     (previous_word),
    .byte_select       (byte_select),
    .bit_select        (bit_select),
    .window_row        (window_row),
    .window_word_index (window_word_index),
    .window_in_frame   (window_in_frame),
    .rx_frame_tick     (rx_frame_tick),
    .oof               (oof),
    .oof_entry         (oof_entry),
    .lof               (lof),
    .los               (los)
  );

  rx_aligner u_rx_aligner (
    .clock              (rx_clock),
    .reset_n            (rx_reset_n),
    .line_word          (line_word),
    .previous_word      (previous_word),
    .byte_select        (byte_select),
    .bit_select         (bit_select),
    .window_row         (window_row),
    .window_word_index  (window_word_index),
    .window_in_frame    (window_in_frame),
    .aligned_word       (aligned_word),
    .aligned_row        (aligned_row),
    .aligned_word_index (aligned_word_index),
    .aligned_in_frame   (aligned_in_frame)
  );

  rx_descrambler u_rx_descrambler (
    .clock              (rx_clock),
    .reset_n            (rx_reset_n),
    .aligned_word       (aligned_word),
    .aligned_row        (aligned_row),
    .aligned_word_index (aligned_word_index),
    .aligned_in_frame   (aligned_in_frame),
    .word               (word),
    .scrambled_word     (scrambled_word),
    .row                (row),
    .word_index         (word_index),
    .in_frame           (in_frame)
  );

  // Pointer and payload
  logic [71:0]  spe_word;
  logic [8:0]   spe_mask;
  logic         spe_first;
  logic         poh_valid;
  logic [3:0]   poh_lane;
  logic [3:0]   poh_row;
  logic         pointer_normal;
  logic         pointer_ais;
  logic         pointer_lop;
  logic [9:0]   pointer_value;
  logic         pointer_increment;
  logic         pointer_decrement;
  logic         pointer_ndf;
  logic         rx_fifo_write_enable;
  logic [127:0] rx_fifo_write_data;
  logic         rx_fifo_write_ready;
  logic         rx_overflow;

  rx_pointer u_rx_pointer (
    .clock             (rx_clock),
    .reset_n           (rx_reset_n),
    .word              (word),
    .row               (row),
    .word_index        (word_index),
    .in_frame          (in_frame),
    .spe_word          (spe_word),
    .spe_mask          (spe_mask),
    .spe_first         (spe_first),
    .poh_valid         (poh_valid),
    .poh_lane          (poh_lane),
    .poh_row           (poh_row),
    .pointer_normal    (pointer_normal),
    .pointer_ais       (pointer_ais),
    .pointer_lop       (pointer_lop),
    .pointer_value     (pointer_value),
    .pointer_increment (pointer_increment),
    .pointer_decrement (pointer_decrement),
    .pointer_ndf       (pointer_ndf)
  );

  rx_payload u_rx_payload (
    .clock             (rx_clock),
    .reset_n           (rx_reset_n),
    .spe_word          (spe_word),
    .spe_mask          (spe_mask),
    .spe_first         (spe_first),
    .poh_valid         (poh_valid),
    .poh_lane          (poh_lane),
    .pointer_normal    (pointer_normal),
    .in_frame          (in_frame),
    .fifo_write_enable (rx_fifo_write_enable),
    .fifo_write_data   (rx_fifo_write_data),
    .fifo_write_ready  (rx_fifo_write_ready),
    .rx_overflow       (rx_overflow)
  );

  rx_fifo u_rx_fifo (
    .write_clock       (rx_clock),
    .write_reset_n     (rx_reset_n),
    .read_clock        (pcs_clock),
    .read_reset_n      (pcs_reset_n),
    .fifo_write_enable (rx_fifo_write_enable),
    .fifo_write_data   (rx_fifo_write_data),
    .fifo_write_ready  (rx_fifo_write_ready),
    .pcs_rx_data       (pcs_rx_data),
    .pcs_rx_valid      (pcs_rx_valid)
  );

  // Receive checks
  logic [10:0]  b2_errors;
  logic         b2_valid;
  logic [3:0]   b1_errors;
  logic         b1_valid;
  logic [3:0]   b3_errors;
  logic         b3_valid;
  logic         ais_l;
  logic         rdi_l;
  logic         rdi_p;
  logic [7:0]   rei_l;
  logic         rei_l_valid;
  logic [3:0]   rei_p;
  logic         rei_p_valid;
  logic [7:0]   j0_byte;
  logic         j0_valid;
  logic [7:0]   j1_byte;
  logic         j1_valid;
  logic [7:0]   c2_byte;
  logic         c2_valid;

  rx_b2 u_rx_b2 (
    .clock      (rx_clock),
    .reset_n    (rx_reset_n),
    .scan_en    (scan_en),
    .word       (word),
    .row        (row),
    .word_index (word_index),
    .in_frame   (in_frame),
    .b2_errors  (b2_errors),
    .b2_valid   (b2_valid)
  );

  rx_bip u_rx_bip (
    .clock          (rx_clock),
    .reset_n        (rx_reset_n),
    .word           (word),
    .scrambled_word (scrambled_word),
    .row            (row),
    .word_index     (word_index),
    .in_frame       (in_frame),
    .spe_word       (spe_word),
    .spe_mask       (spe_mask),
    .spe_first      (spe_first),
    .poh_valid      (poh_valid),
    .poh_lane       (poh_lane),
    .poh_row        (poh_row),
    .pointer_normal (pointer_normal),
    .b1_errors      (b1_errors),
    .b1_valid       (b1_valid),
    .b3_errors      (b3_errors),
    .b3_valid       (b3_valid)
  );

  rx_overhead u_rx_overhead (
    .clock          (rx_clock),
    .reset_n        (rx_reset_n),
    .word           (word),
    .row            (row),
    .word_index     (word_index),
    .in_frame       (in_frame),
    .spe_word       (spe_word),
    .poh_valid      (poh_valid),
    .poh_lane       (poh_lane),
    .poh_row        (poh_row),
    .pointer_normal (pointer_normal),
    .ais_l          (ais_l),
    .rdi_l          (rdi_l),
    .rdi_p          (rdi_p),
    .rei_l          (rei_l),
    .rei_l_valid    (rei_l_valid),
    .rei_p          (rei_p),
    .rei_p_valid    (rei_p_valid),
    .j0_byte        (j0_byte),
    .j0_valid       (j0_valid),
    .j1_byte        (j1_byte),
    .j1_valid       (j1_valid),
    .c2_byte        (c2_byte),
    .c2_valid       (c2_valid)
  );

  // Bus slave and registers
  logic [9:0]   register_address;
  logic         register_write_enable;
  logic [31:0]  register_write_data;
  logic [31:0]  register_read_data;
  logic [7:0]   config_tx_c2;
  logic [127:0] config_tx_j0_trace;
  logic [127:0] config_tx_j1_trace;
  logic         rx_status_valid;
  logic [15:0]  rx_status_b1_errors;
  logic [15:0]  rx_status_b2_errors;
  logic [15:0]  rx_status_b3_errors;
  logic [15:0]  rx_status_rei_l;
  logic [15:0]  rx_status_rei_p;
  logic [15:0]  rx_status_pointer_increments;
  logic [15:0]  rx_status_pointer_decrements;
  logic [15:0]  rx_status_ndf_events;
  logic [15:0]  rx_status_oof_events;
  logic [15:0]  rx_status_overflows;
  logic         rx_status_los;
  logic         rx_status_lof;
  logic         rx_status_oof;
  logic         rx_status_ais_l;
  logic         rx_status_rdi_l;
  logic         rx_status_ais_p;
  logic         rx_status_lop_p;
  logic         rx_status_rdi_p;
  logic [7:0]   rx_status_j0_byte;
  logic         rx_status_j0_valid;
  logic [7:0]   rx_status_j1_byte;
  logic         rx_status_j1_valid;
  logic [7:0]   rx_status_c2_byte;
  logic         rx_status_c2_valid;
  logic [9:0]   rx_status_pointer_value;
  logic         tx_status_valid;
  logic [7:0]   tx_status_underflows;

  wis_ahb u_ahb (
    .hclk             (bus_clock),
    .hclk_rst_n       (bus_reset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .register_address (register_address),
    .write_enable     (register_write_enable),
    .write_data       (register_write_data),
    .read_data        (register_read_data)
  );

  wis_regs u_regs (
    .hclk                         (bus_clock),
    .hclk_rst_n                   (bus_reset_n),
    .scan_en                      (scan_en),
    .register_address             (register_address),
    .write_enable                 (register_write_enable),
    .write_data                   (register_write_data),
    .read_data                    (register_read_data),
    .config_tx_c2                 (config_tx_c2),
    .config_tx_j0_trace           (config_tx_j0_trace),
    .config_tx_j1_trace           (config_tx_j1_trace),
    .rx_status_valid              (rx_status_valid),
    .rx_status_b1_errors          (rx_status_b1_errors),
    .rx_status_b2_errors          (rx_status_b2_errors),
    .rx_status_b3_errors          (rx_status_b3_errors),
    .rx_status_rei_l              (rx_status_rei_l),
    .rx_status_rei_p              (rx_status_rei_p),
    .rx_status_pointer_increments (rx_status_pointer_increments),
    .rx_status_pointer_decrements (rx_status_pointer_decrements),
    .rx_status_ndf_events         (rx_status_ndf_events),
    .rx_status_oof_events         (rx_status_oof_events),
    .rx_status_overflows          (rx_status_overflows),
    .rx_status_los                (rx_status_los),
    .rx_status_lof                (rx_status_lof),
    .rx_status_oof                (rx_status_oof),
    .rx_status_ais_l              (rx_status_ais_l),
    .rx_status_rdi_l              (rx_status_rdi_l),
    .rx_status_ais_p              (rx_status_ais_p),
    .rx_status_lop_p              (rx_status_lop_p),
    .rx_status_rdi_p              (rx_status_rdi_p),
    .rx_status_j0_byte            (rx_status_j0_byte),
    .rx_status_j0_valid           (rx_status_j0_valid),
    .rx_status_j1_byte            (rx_status_j1_byte),
    .rx_status_j1_valid           (rx_status_j1_valid),
    .rx_status_c2_byte            (rx_status_c2_byte),
    .rx_status_c2_valid           (rx_status_c2_valid),
    .rx_status_pointer_value      (rx_status_pointer_value),
    .tx_status_valid              (tx_status_valid),
    .tx_status_underflows         (tx_status_underflows)
  );

  // Crossings
  wis_cdc u_cdc (
    .hclk                         (bus_clock),
    .hclk_rst_n                   (bus_reset_n),
    .tx_clk                       (tx_clock),
    .tx_rst_n                     (tx_reset_n),
    .rx_clk                       (rx_clock),
    .rx_rst_n                     (rx_reset_n),
    .scan_en                      (scan_en),
    .config_tx_c2                 (config_tx_c2),
    .config_tx_j0_trace           (config_tx_j0_trace),
    .config_tx_j1_trace           (config_tx_j1_trace),
    .tx_c2                        (tx_c2),
    .tx_j0_trace                  (tx_j0_trace),
    .tx_j1_trace                  (tx_j1_trace),
    .tx_frame_tick                (tx_frame_tick),
    .tx_underflow                 (tx_underflow),
    .rx_report_valid              (rx_report_valid),
    .rx_report_b2_errors          (rx_report_b2_errors),
    .rx_report_b3_errors          (rx_report_b3_errors),
    .rx_report_rdi_l              (rx_report_rdi_l),
    .rx_report_rdi_p              (rx_report_rdi_p),
    .rx_frame_tick                (rx_frame_tick),
    .b1_errors                    (b1_errors),
    .b1_valid                     (b1_valid),
    .b2_errors                    (b2_errors),
    .b2_valid                     (b2_valid),
    .b3_errors                    (b3_errors),
    .b3_valid                     (b3_valid),
    .rei_l                        (rei_l),
    .rei_l_valid                  (rei_l_valid),
    .rei_p                        (rei_p),
    .rei_p_valid                  (rei_p_valid),
    .pointer_increment            (pointer_increment),
    .pointer_decrement            (pointer_decrement),
    .pointer_ndf                  (pointer_ndf),
    .oof_entry                    (oof_entry),
    .rx_overflow                  (rx_overflow),
    .los                          (los),
    .lof                          (lof),
    .oof                          (oof),
    .ais_l                        (ais_l),
    .rdi_l                        (rdi_l),
    .pointer_ais                  (pointer_ais),
    .pointer_lop                  (pointer_lop),
    .rdi_p                        (rdi_p),
    .j0_byte                      (j0_byte),
    .j0_valid                     (j0_valid),
    .j1_byte                      (j1_byte),
    .j1_valid                     (j1_valid),
    .c2_byte                      (c2_byte),
    .c2_valid                     (c2_valid),
    .pointer_value                (pointer_value),
    .rx_status_valid              (rx_status_valid),
    .rx_status_b1_errors          (rx_status_b1_errors),
    .rx_status_b2_errors          (rx_status_b2_errors),
    .rx_status_b3_errors          (rx_status_b3_errors),
    .rx_status_rei_l              (rx_status_rei_l),
    .rx_status_rei_p              (rx_status_rei_p),
    .rx_status_pointer_increments (rx_status_pointer_increments),
    .rx_status_pointer_decrements (rx_status_pointer_decrements),
    .rx_status_ndf_events         (rx_status_ndf_events),
    .rx_status_oof_events         (rx_status_oof_events),
    .rx_status_overflows          (rx_status_overflows),
    .rx_status_los                (rx_status_los),
    .rx_status_lof                (rx_status_lof),
    .rx_status_oof                (rx_status_oof),
    .rx_status_ais_l              (rx_status_ais_l),
    .rx_status_rdi_l              (rx_status_rdi_l),
    .rx_status_ais_p              (rx_status_ais_p),
    .rx_status_lop_p              (rx_status_lop_p),
    .rx_status_rdi_p              (rx_status_rdi_p),
    .rx_status_j0_byte            (rx_status_j0_byte),
    .rx_status_j0_valid           (rx_status_j0_valid),
    .rx_status_j1_byte            (rx_status_j1_byte),
    .rx_status_j1_valid           (rx_status_j1_valid),
    .rx_status_c2_byte            (rx_status_c2_byte),
    .rx_status_c2_valid           (rx_status_c2_valid),
    .rx_status_pointer_value      (rx_status_pointer_value),
    .tx_status_valid              (tx_status_valid),
    .tx_status_underflows         (tx_status_underflows)
  );

endmodule
