// Clock domain crossings

module wis_cdc (
  input  logic         hclk,
  input  logic         hclk_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         scan_en,

  // Transmit configuration, hclk
  input  logic [7:0]   config_tx_c2,
  input  logic [127:0] config_tx_j0_trace,
  input  logic [127:0] config_tx_j1_trace,

  // Transmit configuration, tx_clk
  output logic [7:0]   tx_c2,
  output logic [127:0] tx_j0_trace,
  output logic [127:0] tx_j1_trace,

  // Transmitter events, tx_clk
  input  logic         tx_frame_tick,
  input  logic         tx_underflow,

  // Receiver reports, tx_clk
  output logic         rx_report_valid,
  output logic [10:0]  rx_report_b2_errors,
  output logic [3:0]   rx_report_b3_errors,
  output logic         rx_report_rdi_l,
  output logic         rx_report_rdi_p,

  // Receiver events, rx_clk
  input  logic         rx_frame_tick,
  input  logic [3:0]   b1_errors,
  input  logic         b1_valid,
  input  logic [10:0]  b2_errors,
  input  logic         b2_valid,
  input  logic [3:0]   b3_errors,
  input  logic         b3_valid,
  input  logic [7:0]   rei_l,
  input  logic         rei_l_valid,
  input  logic [3:0]   rei_p,
  input  logic         rei_p_valid,
  input  logic         pointer_increment,
  input  logic         pointer_decrement,
  input  logic         pointer_ndf,
  input  logic         oof_entry,
  input  logic         rx_overflow,
  input  logic         los,
  input  logic         lof,
  input  logic         oof,
  input  logic         ais_l,
  input  logic         rdi_l,
  input  logic         pointer_ais,
  input  logic         pointer_lop,
  input  logic         rdi_p,
  input  logic [7:0]   j0_byte,
  input  logic         j0_valid,
  input  logic [7:0]   j1_byte,
  input  logic         j1_valid,
  input  logic [7:0]   c2_byte,
  input  logic         c2_valid,
  input  logic [9:0]   pointer_value,

  // Receiver status, hclk
  output logic         rx_status_valid,
  output logic [15:0]  rx_status_b1_errors,
  output logic [15:0]  rx_status_b2_errors,
  output logic [15:0]  rx_status_b3_errors,
  output logic [15:0]  rx_status_rei_l,
  output logic [15:0]  rx_status_rei_p,
  output logic [15:0]  rx_status_pointer_increments,
  output logic [15:0]  rx_status_pointer_decrements,
  output logic [15:0]  rx_status_ndf_events,
  output logic [15:0]  rx_status_oof_events,
  output logic [15:0]  rx_status_overflows,
  output logic         rx_status_los,
  output logic         rx_status_lof,
  output logic         rx_status_oof,
  output logic         rx_status_ais_l,
  output logic         rx_status_rdi_l,
  output logic         rx_status_ais_p,
  output logic         rx_status_lop_p,
  output logic         rx_status_rdi_p,
  output logic [7:0]   rx_status_j0_byte,
  output logic         rx_status_j0_valid,
  output logic [7:0]   rx_status_j1_byte,
  output logic         rx_status_j1_valid,
  output logic [7:0]   rx_status_c2_byte,
  output logic         rx_status_c2_valid,
  output logic [9:0]   rx_status_pointer_value,

  // Transmitter status, hclk
  output logic         tx_status_valid,
  output logic [7:0]   tx_status_underflows
);

  // Every path uses a four-phase request and acknowledge rather than toggles, so that a reset of either side alone
  // never looks like a new request. The sender holds its data from raising the request until it sees the
  // acknowledge, and the receiver samples it only on the rising edge of its synchronised request.

  // Transmit configuration, hclk to tx_clk

  logic         config_request;
  logic         config_acknowledge;
  logic         config_request_synced;
  logic         config_acknowledge_synced;
  logic         config_launch;
  logic [7:0]   config_held_c2;
  logic [127:0] config_held_j0_trace;
  logic [127:0] config_held_j1_trace;

  // Copy the registers whenever no transfer is under way
  assign config_launch = ~config_request & ~config_acknowledge_synced;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      config_request <= 1'b0;
    end else if (config_launch) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_synced) begin
      config_request <= 1'b0;
    end
  end

  // Hold the copy without a reset, so that an hresetn during a transfer cannot change it under the receiver
  logic config_launch_clock;

  wis_clock_gate u_config_launch_gate (
    .clock       (hclk),
    .enable      (config_launch),
    .test_enable (scan_en),
    .gated_clock (config_launch_clock)
  );

  always_ff @(posedge config_launch_clock) begin
    config_held_c2 <= config_tx_c2;
    config_held_j0_trace <= config_tx_j0_trace;
    config_held_j1_trace <= config_tx_j1_trace;
  end

  wis_sync u_config_acknowledge_sync (
    .clock    (hclk),
    .reset_n  (hclk_rst_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_synced)
  );

  wis_sync u_config_request_sync (
    .clock    (tx_clk),
    .reset_n  (tx_rst_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  logic config_pending;
  logic config_fresh;
  logic config_capture;

  // Apply a new configuration at a frame start, or at once after tx_rst_n before any overhead is sent
  assign config_pending = config_request_synced & ~config_acknowledge;
  assign config_capture = config_pending & (tx_frame_tick | config_fresh);

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      config_acknowledge <= 1'b0;
      config_fresh <= 1'b1;
    end else if (config_capture) begin
      config_acknowledge <= 1'b1;
      config_fresh <= 1'b0;
    end else if (!config_request_synced) begin
      config_acknowledge <= 1'b0;
    end
  end

  // Capture the configuration through a clock gate that the synchronised request opens. The gate is also open
  // during reset, because a simulator that starts with reset already low sees no reset edge.
  logic config_capture_clock;

  wis_clock_gate u_config_capture_gate (
    .clock       (tx_clk),
    .enable      (config_capture | ~tx_rst_n),
    .test_enable (scan_en),
    .gated_clock (config_capture_clock)
  );

  always_ff @(posedge config_capture_clock or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_c2 <= 8'h1A;
      tx_j0_trace <= '0;
      tx_j1_trace <= '0;
    end else begin
      tx_c2 <= config_held_c2;
      tx_j0_trace <= config_held_j0_trace;
      tx_j1_trace <= config_held_j1_trace;
    end
  end

  // Receiver status, rx_clk to hclk

  // Counts in counter order, each summed up to its own saturation width
  localparam int RX_COUNTS = 10;
  localparam int RX_COUNT_WIDTH [RX_COUNTS] = '{8, 16, 8, 16, 8, 4, 4, 4, 4, 16};

  logic        status_request;
  logic        status_acknowledge;
  logic        status_request_synced;
  logic        status_acknowledge_synced;
  logic        status_launch;
  logic        status_capture;
  logic [15:0] count_increment [RX_COUNTS];
  logic [15:0] status_count [RX_COUNTS];

  // Qualify each count with its valid
  assign count_increment[0] = b1_valid ? {12'd0, b1_errors} : 16'd0;
  assign count_increment[1] = b2_valid ? {5'd0, b2_errors} : 16'd0;
  assign count_increment[2] = b3_valid ? {12'd0, b3_errors} : 16'd0;
  assign count_increment[3] = rei_l_valid ? {8'd0, rei_l} : 16'd0;
  assign count_increment[4] = rei_p_valid ? {12'd0, rei_p} : 16'd0;
  assign count_increment[5] = {15'd0, pointer_increment};
  assign count_increment[6] = {15'd0, pointer_decrement};
  assign count_increment[7] = {15'd0, pointer_ndf};
  assign count_increment[8] = {15'd0, oof_entry};
  assign count_increment[9] = {15'd0, rx_overflow};

  // Send once a receiver frame, when the previous transfer has finished
  assign status_launch = rx_frame_tick & ~status_request & ~status_acknowledge_synced;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      status_request <= 1'b0;
    end else if (status_launch) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  wis_sync u_status_request_sync (
    .clock    (hclk),
    .reset_n  (hclk_rst_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  // Acknowledge one cycle after the rising edge, which is when the status is captured
  assign status_capture = status_request_synced & ~status_acknowledge;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  wis_sync u_status_acknowledge_sync (
    .clock    (rx_clk),
    .reset_n  (rx_rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  // Gate the held copy on the launch and the captured copy on the synchronised request or reset
  logic status_launch_clock;
  logic status_capture_clock;

  wis_clock_gate u_status_launch_gate (
    .clock       (rx_clk),
    .enable      (status_launch),
    .test_enable (scan_en),
    .gated_clock (status_launch_clock)
  );

  wis_clock_gate u_status_capture_gate (
    .clock       (hclk),
    .enable      (status_capture | ~hclk_rst_n),
    .test_enable (scan_en),
    .gated_clock (status_capture_clock)
  );

  for (genvar lane = 0; lane < RX_COUNTS; lane++) begin : g_status_count
    localparam int WIDTH = RX_COUNT_WIDTH[lane];
    localparam logic [16:0] MAXIMUM = 17'((1 << WIDTH) - 1);

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] captured;
    logic [16:0]      total;
    logic [16:0]      increment_only;
    logic [WIDTH-1:0] total_saturated;
    logic [WIDTH-1:0] increment_saturated;

    // Saturate at the lane width
    assign total = {1'b0, 16'(sum)} + {1'b0, count_increment[lane]};
    assign increment_only = {1'b0, count_increment[lane]};
    assign total_saturated = (total > MAXIMUM) ? MAXIMUM[WIDTH-1:0] : total[WIDTH-1:0];
    assign increment_saturated = (increment_only > MAXIMUM) ? MAXIMUM[WIDTH-1:0] : increment_only[WIDTH-1:0];

    // Sum since the last transfer, restarting with this cycle's count at a launch
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        sum <= '0;
      end else if (status_launch) begin
        sum <= increment_saturated;
      end else begin
        sum <= total_saturated;
      end
    end

    always_ff @(posedge status_launch_clock) begin
      held <= sum;
    end

    // Capture on the hclk side
    always_ff @(posedge status_capture_clock or negedge hclk_rst_n) begin
      if (!hclk_rst_n) begin
        captured <= '0;
      end else begin
        captured <= held;
      end
    end

    assign status_count[lane] = 16'(captured);
  end

  assign rx_status_b1_errors = status_count[0];
  assign rx_status_b2_errors = status_count[1];
  assign rx_status_b3_errors = status_count[2];
  assign rx_status_rei_l = status_count[3];
  assign rx_status_rei_p = status_count[4];
  assign rx_status_pointer_increments = status_count[5];
  assign rx_status_pointer_decrements = status_count[6];
  assign rx_status_ndf_events = status_count[7];
  assign rx_status_oof_events = status_count[8];
  assign rx_status_overflows = status_count[9];

  // Keep the latest path overhead bytes until the next launch
  logic [7:0] latest_j0_byte;
  logic [7:0] latest_j1_byte;
  logic [7:0] latest_c2_byte;
  logic       latest_j0_new;
  logic       latest_j1_new;
  logic       latest_c2_new;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      latest_j0_byte <= '0;
      latest_j1_byte <= '0;
      latest_c2_byte <= '0;
      latest_j0_new <= 1'b0;
      latest_j1_new <= 1'b0;
      latest_c2_new <= 1'b0;
    end else begin
      if (j0_valid) begin
        latest_j0_byte <= j0_byte;
        latest_j0_new <= 1'b1;
      end else if (status_launch) begin
        latest_j0_new <= 1'b0;
      end
      if (j1_valid) begin
        latest_j1_byte <= j1_byte;
        latest_j1_new <= 1'b1;
      end else if (status_launch) begin
        latest_j1_new <= 1'b0;
      end
      if (c2_valid) begin
        latest_c2_byte <= c2_byte;
        latest_c2_new <= 1'b1;
      end else if (status_launch) begin
        latest_c2_new <= 1'b0;
      end
    end
  end

  // Hold the levels and bytes with the counts
  localparam int STATUS_BITS = 8 + 27 + 10;

  logic [STATUS_BITS-1:0] status_levels;
  logic [STATUS_BITS-1:0] status_held;
  logic [STATUS_BITS-1:0] status_captured;

  assign status_levels = {
    los,
    lof,
    oof,
    ais_l,
    rdi_l,
    pointer_ais,
    pointer_lop,
    rdi_p,
    latest_j0_byte,
    latest_j0_new,
    latest_j1_byte,
    latest_j1_new,
    latest_c2_byte,
    latest_c2_new,
    pointer_value
  };

  always_ff @(posedge status_launch_clock) begin
    status_held <= status_levels;
  end

  always_ff @(posedge status_capture_clock or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      status_captured <= '0;
    end else begin
      status_captured <= status_held;
    end
  end

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      rx_status_valid <= 1'b0;
    end else begin
      rx_status_valid <= status_capture;
    end
  end

  assign {
    rx_status_los,
    rx_status_lof,
    rx_status_oof,
    rx_status_ais_l,
    rx_status_rdi_l,
    rx_status_ais_p,
    rx_status_lop_p,
    rx_status_rdi_p,
    rx_status_j0_byte,
    rx_status_j0_valid,
    rx_status_j1_byte,
    rx_status_j1_valid,
    rx_status_c2_byte,
    rx_status_c2_valid,
    rx_status_pointer_value
  } = status_captured;

  // Receiver reports, rx_clk to tx_clk

  logic        report_request;
  logic        report_acknowledge;
  logic        report_request_synced;
  logic        report_acknowledge_synced;
  logic        report_launch;
  logic        report_capture;
  logic [11:0] report_b2_total;
  logic [10:0] report_b2_increment;
  logic [10:0] report_b2_sum;
  logic [4:0]  report_b3_total;
  logic [3:0]  report_b3_increment;
  logic [3:0]  report_b3_sum;
  logic [10:0] report_b2_held;
  logic [3:0]  report_b3_held;
  logic        report_rdi_l_held;
  logic        report_rdi_p_held;

  assign report_b2_increment = b2_valid ? b2_errors : 11'd0;
  assign report_b3_increment = b3_valid ? b3_errors : 4'd0;
  assign report_b2_total = {1'b0, report_b2_sum} + {1'b0, report_b2_increment};
  assign report_b3_total = {1'b0, report_b3_sum} + {1'b0, report_b3_increment};

  assign report_launch = rx_frame_tick & ~report_request & ~report_acknowledge_synced;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      report_request <= 1'b0;
    end else if (report_launch) begin
      report_request <= 1'b1;
    end else if (report_acknowledge_synced) begin
      report_request <= 1'b0;
    end
  end

  // Sum B2 and B3 errors since the last report, saturating
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      report_b2_sum <= '0;
      report_b3_sum <= '0;
    end else if (report_launch) begin
      report_b2_sum <= report_b2_increment;
      report_b3_sum <= report_b3_increment;
    end else begin
      report_b2_sum <= report_b2_total[11] ? 11'h7FF : report_b2_total[10:0];
      report_b3_sum <= report_b3_total[4] ? 4'hF : report_b3_total[3:0];
    end
  end

  // Request RDI-L for LOS, LOF or AIS-L and RDI-P for AIS-P or LOP-P
  always_ff @(posedge rx_clk) begin
    if (report_launch) begin
      report_b2_held <= report_b2_sum;
      report_b3_held <= report_b3_sum;
      report_rdi_l_held <= los | lof | ais_l;
      report_rdi_p_held <= pointer_ais | pointer_lop;
    end
  end

  wis_sync u_report_request_sync (
    .clock    (tx_clk),
    .reset_n  (tx_rst_n),
    .data_in  (report_request),
    .data_out (report_request_synced)
  );

  assign report_capture = report_request_synced & ~report_acknowledge;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      report_acknowledge <= 1'b0;
      rx_report_valid <= 1'b0;
      rx_report_b2_errors <= '0;
      rx_report_b3_errors <= '0;
      rx_report_rdi_l <= 1'b0;
      rx_report_rdi_p <= 1'b0;
    end else begin
      report_acknowledge <= report_request_synced;
      rx_report_valid <= report_capture;
      if (report_capture) begin
        rx_report_b2_errors <= report_b2_held;
        rx_report_b3_errors <= report_b3_held;
        rx_report_rdi_l <= report_rdi_l_held;
        rx_report_rdi_p <= report_rdi_p_held;
      end
    end
  end

  wis_sync u_report_acknowledge_sync (
    .clock    (rx_clk),
    .reset_n  (rx_rst_n),
    .data_in  (report_acknowledge),
    .data_out (report_acknowledge_synced)
  );

  // Transmitter status, tx_clk to hclk

  logic       transmit_request;
  logic       transmit_acknowledge;
  logic       transmit_request_synced;
  logic       transmit_acknowledge_synced;
  logic       transmit_launch;
  logic       transmit_capture;
  logic [8:0] underflow_total;
  logic [7:0] underflow_sum;
  logic [7:0] underflow_held;

  assign underflow_total = {1'b0, underflow_sum} + {8'd0, tx_underflow};
  assign transmit_launch = tx_frame_tick & ~transmit_request & ~transmit_acknowledge_synced;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      transmit_request <= 1'b0;
    end else if (transmit_launch) begin
      transmit_request <= 1'b1;
    end else if (transmit_acknowledge_synced) begin
      transmit_request <= 1'b0;
    end
  end

  // Sum underflows since the last transfer, saturating
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      underflow_sum <= '0;
    end else if (transmit_launch) begin
      underflow_sum <= {7'd0, tx_underflow};
    end else if (!underflow_total[8]) begin
      underflow_sum <= underflow_total[7:0];
    end
  end

  always_ff @(posedge tx_clk) begin
    if (transmit_launch) begin
      underflow_held <= underflow_sum;
    end
  end

  wis_sync u_transmit_request_sync (
    .clock    (hclk),
    .reset_n  (hclk_rst_n),
    .data_in  (transmit_request),
    .data_out (transmit_request_synced)
  );

  assign transmit_capture = transmit_request_synced & ~transmit_acknowledge;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      transmit_acknowledge <= 1'b0;
      tx_status_valid <= 1'b0;
      tx_status_underflows <= '0;
    end else begin
      transmit_acknowledge <= transmit_request_synced;
      tx_status_valid <= transmit_capture;
      if (transmit_capture) begin
        tx_status_underflows <= underflow_held;
      end
    end
  end

  wis_sync u_transmit_acknowledge_sync (
    .clock    (tx_clk),
    .reset_n  (tx_rst_n),
    .data_in  (transmit_acknowledge),
    .data_out (transmit_acknowledge_synced)
  );

endmodule
