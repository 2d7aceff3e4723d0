// Register file

module wis_regs (
  input  logic         hclk,
  input  logic         hclk_rst_n,
  input  logic         scan_en,

  // Bus
  input  logic [9:0]   register_address,
  input  logic         write_enable,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,

  // Transmit configuration
  output logic [7:0]   config_tx_c2,
  output logic [127:0] config_tx_j0_trace,
  output logic [127:0] config_tx_j1_trace,

  // Receiver status, once a receiver frame
  input  logic         rx_status_valid,
  input  logic [15:0]  rx_status_b1_errors,
  input  logic [15:0]  rx_status_b2_errors,
  input  logic [15:0]  rx_status_b3_errors,
  input  logic [15:0]  rx_status_rei_l,
  input  logic [15:0]  rx_status_rei_p,
  input  logic [15:0]  rx_status_pointer_increments,
  input  logic [15:0]  rx_status_pointer_decrements,
  input  logic [15:0]  rx_status_ndf_events,
  input  logic [15:0]  rx_status_oof_events,
  input  logic [15:0]  rx_status_overflows,
  input  logic         rx_status_los,
  input  logic         rx_status_lof,
  input  logic         rx_status_oof,
  input  logic         rx_status_ais_l,
  input  logic         rx_status_rdi_l,
  input  logic         rx_status_ais_p,
  input  logic         rx_status_lop_p,
  input  logic         rx_status_rdi_p,
  input  logic [7:0]   rx_status_j0_byte,
  input  logic         rx_status_j0_valid,
  input  logic [7:0]   rx_status_j1_byte,
  input  logic         rx_status_j1_valid,
  input  logic [7:0]   rx_status_c2_byte,
  input  logic         rx_status_c2_valid,
  input  logic [9:0]   rx_status_pointer_value,

  // Transmitter status, once a transmitter frame
  input  logic         tx_status_valid,
  input  logic [7:0]   tx_status_underflows
);

  // Byte offsets
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] TX_C2_OFFSET = 12'h010;
  localparam logic [11:0] RX_C2_EXPECTED_OFFSET = 12'h014;
  localparam logic [11:0] INTEGRATION_SET_OFFSET = 12'h018;
  localparam logic [11:0] INTEGRATION_CLEAR_OFFSET = 12'h01C;
  localparam logic [11:0] TX_J0_TRACE_OFFSET = 12'h020;
  localparam logic [11:0] TX_J1_TRACE_OFFSET = 12'h030;
  localparam logic [11:0] RX_J0_EXPECTED_OFFSET = 12'h040;
  localparam logic [11:0] RX_J1_EXPECTED_OFFSET = 12'h050;
  localparam logic [11:0] RX_J0_ACCEPTED_OFFSET = 12'h060;
  localparam logic [11:0] RX_J1_ACCEPTED_OFFSET = 12'h070;
  localparam logic [11:0] RX_PATH_OFFSET = 12'h080;
  localparam logic [11:0] DEFECT_RAW_OFFSET = 12'h084;
  localparam logic [11:0] DEFECT_DECLARED_OFFSET = 12'h088;
  localparam logic [11:0] DEFECT_STICKY_OFFSET = 12'h08C;
  localparam logic [11:0] COUNTER_OFFSET = 12'h0A0;

  localparam logic [31:0] IDENTIFICATION = 32'h5749_5301;

  // Counters, in address order from B1_ERRORS
  localparam int COUNTERS = 11;
  localparam int TX_UNDERFLOWS_COUNTER = 9;

  // Receiver frame time of 7,812.5 hclk cycles, in whole cycles
  localparam logic [13:0] TWO_FRAMES_LAST_CYCLE = 14'd15624;
  localparam logic [13:0] SHORT_FRAME_LAST_CYCLE = 14'd7811;
  localparam logic [13:0] LONG_FRAME_LAST_CYCLE = 14'd7812;

  // Open every clock gate during reset so that the gated flops are clocked while reset is low. A simulator that
  // starts with reset already low sees no reset edge and would otherwise leave them at their start values.
  logic in_reset;

  assign in_reset = ~hclk_rst_n;

  logic [11:0] byte_address;
  logic        write_tx_c2;
  logic        write_rx_c2_expected;
  logic        write_integration_set;
  logic        write_integration_clear;
  logic        write_sticky;

  // Decode writes
  assign byte_address = {register_address, 2'b00};
  assign write_tx_c2 = write_enable & (byte_address == TX_C2_OFFSET);
  assign write_rx_c2_expected = write_enable & (byte_address == RX_C2_EXPECTED_OFFSET);
  assign write_integration_set = write_enable & (byte_address == INTEGRATION_SET_OFFSET);
  assign write_integration_clear = write_enable & (byte_address == INTEGRATION_CLEAR_OFFSET);
  assign write_sticky = write_enable & (byte_address == DEFECT_STICKY_OFFSET);

  // Configuration registers
  logic [7:0]  tx_c2;
  logic [7:0]  rx_c2_expected;
  logic [19:0] integration_set;
  logic [19:0] integration_clear;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      tx_c2 <= 8'h1A;
      rx_c2_expected <= 8'h1A;
      integration_set <= 20'h0_4E20;
      integration_clear <= 20'h1_3880;
    end else begin
      if (write_tx_c2) begin
        tx_c2 <= write_data[7:0];
      end
      if (write_rx_c2_expected) begin
        rx_c2_expected <= write_data[7:0];
      end
      if (write_integration_set) begin
        integration_set <= write_data[19:0];
      end
      if (write_integration_clear) begin
        integration_clear <= write_data[19:0];
      end
    end
  end

  // Trace registers written by the bus, 0 and 1 transmit, 2 and 3 expected
  localparam int WRITTEN_TRACES = 4;

  logic [11:0]  trace_offset [WRITTEN_TRACES];
  logic [127:0] written_trace [WRITTEN_TRACES];

  assign trace_offset[0] = TX_J0_TRACE_OFFSET;
  assign trace_offset[1] = TX_J1_TRACE_OFFSET;
  assign trace_offset[2] = RX_J0_EXPECTED_OFFSET;
  assign trace_offset[3] = RX_J1_EXPECTED_OFFSET;

  logic [4*WRITTEN_TRACES-1:0] trace_word_write;
  logic                        trace_clock;

  // Gate all trace words together, byte 0 in the top bits of the first word
  wis_clock_gate u_trace_gate (
    .clock       (hclk),
    .enable      (in_reset | (|trace_word_write)),
    .test_enable (scan_en),
    .gated_clock (trace_clock)
  );

  for (genvar trace = 0; trace < WRITTEN_TRACES; trace++) begin : g_written_trace
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic [31:0] word_value;

      assign trace_word_write[4 * trace + word] = write_enable & (byte_address == trace_offset[trace] + 12'(4 * word));

      always_ff @(posedge trace_clock or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
          word_value <= '0;
        end else if (trace_word_write[4 * trace + word]) begin
          word_value <= write_data;
        end
      end

      assign written_trace[trace][127-32*word -: 32] = word_value;
    end
  end

  assign config_tx_c2 = tx_c2;
  assign config_tx_j0_trace = written_trace[0];
  assign config_tx_j1_trace = written_trace[1];

  // Trace acceptance, 0 for J0 and 1 for J1
  localparam logic [4:0] WAITING_FOR_START = 5'd16;

  logic [7:0]   trace_byte [2];
  logic         trace_byte_valid [2];
  logic [127:0] trace_accepted [2];
  logic [127:0] trace_expected [2];
  logic         trace_mismatch [2];

  assign trace_byte[0] = rx_status_j0_byte;
  assign trace_byte[1] = rx_status_j1_byte;
  assign trace_byte_valid[0] = rx_status_valid & rx_status_j0_valid;
  assign trace_byte_valid[1] = rx_status_valid & rx_status_j1_valid;
  assign trace_expected[0] = written_trace[2];
  assign trace_expected[1] = written_trace[3];

  for (genvar trace = 0; trace < 2; trace++) begin : g_trace_acceptance
    logic [127:0] candidate;
    logic [4:0]   position;
    logic         matching;
    logic [1:0]   repeats;
    logic         start;
    logic         in_message;
    logic [3:0]   byte_index;
    logic [7:0]   candidate_byte;
    logic         matching_next;
    logic         last_byte;
    logic [1:0]   repeats_next;
    logic         accept;
    logic         accepted_clock;
    logic [127:0] accepted;

    // Find the message start and the byte's place in it
    assign start = trace_byte[trace][7];
    assign in_message = start | (position != WAITING_FOR_START);
    assign byte_index = start ? 4'd0 : position[3:0];
    assign candidate_byte = candidate[127-8*byte_index -: 8];
    assign last_byte = in_message & (byte_index == 4'd15);

    // Compare against the previous message while overwriting it
    assign matching_next = (start | matching) & (candidate_byte == trace_byte[trace]);

    // Count consecutive equal messages, restarting after a cut or stray byte
    always_comb begin
      repeats_next = repeats;
      if (!in_message) begin
        repeats_next = 2'd0;
      end else if (start && position != WAITING_FOR_START) begin
        repeats_next = 2'd0;
      end else if (last_byte) begin
        if (!matching_next || repeats == 2'd0) begin
          repeats_next = 2'd1;
        end else if (repeats != 2'd3) begin
          repeats_next = repeats + 2'd1;
        end
      end
    end

    assign accept = trace_byte_valid[trace] & last_byte & (repeats_next == 2'd3);

    // Track the position in the message
    always_ff @(posedge hclk or negedge hclk_rst_n) begin
      if (!hclk_rst_n) begin
        position <= WAITING_FOR_START;
        matching <= 1'b0;
        repeats <= 2'd0;
      end else if (trace_byte_valid[trace]) begin
        if (in_message) begin
          position <= {1'b0, byte_index} + 5'd1;
        end
        matching <= matching_next;
        repeats <= repeats_next;
      end
    end

    // Store the byte in the candidate message, one gate for the whole message
    logic candidate_clock;

    wis_clock_gate u_candidate_gate (
      .clock       (hclk),
      .enable      (in_reset | (trace_byte_valid[trace] & in_message)),
      .test_enable (scan_en),
      .gated_clock (candidate_clock)
    );

    for (genvar index = 0; index < 16; index++) begin : g_candidate_byte
      logic [7:0] candidate_value;

      always_ff @(posedge candidate_clock or negedge hclk_rst_n) begin
        if (!hclk_rst_n) begin
          candidate_value <= '0;
        end else if (byte_index == 4'(index)) begin
          candidate_value <= trace_byte[trace];
        end
      end

      assign candidate[127-8*index -: 8] = candidate_value;
    end

    // Take the message after three equal ones
    wis_clock_gate u_accepted_gate (
      .clock       (hclk),
      .enable      (in_reset | accept),
      .test_enable (scan_en),
      .gated_clock (accepted_clock)
    );

    always_ff @(posedge accepted_clock or negedge hclk_rst_n) begin
      if (!hclk_rst_n) begin
        accepted <= '0;
      end else begin
        accepted <= {candidate[127:8], trace_byte[trace]};
      end
    end

    assign trace_accepted[trace] = accepted;

    assign trace_mismatch[trace] = trace_accepted[trace] != trace_expected[trace];
  end

  // C2 acceptance after five equal frames
  logic [7:0] c2_candidate;
  logic [2:0] c2_repeats;
  logic [2:0] c2_repeats_next;
  logic [7:0] c2_accepted;
  logic       c2_update;

  assign c2_update = rx_status_valid & rx_status_c2_valid;

  always_comb begin
    c2_repeats_next = 3'd1;
    if (rx_status_c2_byte == c2_candidate && c2_repeats != 3'd0) begin
      c2_repeats_next = (c2_repeats == 3'd5) ? 3'd5 : c2_repeats + 3'd1;
    end
  end

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      c2_candidate <= '0;
      c2_repeats <= '0;
      c2_accepted <= '0;
    end else if (c2_update) begin
      c2_candidate <= rx_status_c2_byte;
      c2_repeats <= c2_repeats_next;
      if (c2_repeats_next == 3'd5) begin
        c2_accepted <= rx_status_c2_byte;
      end
    end
  end

  // Receiver watchdog
  logic [13:0] silence_count;
  logic        silent;
  logic        long_frame;
  logic [13:0] silence_last_cycle;
  logic        silence_tick;

  // Stand in for a receiver status once a frame time after two frame times without one
  always_comb begin
    silence_last_cycle = TWO_FRAMES_LAST_CYCLE;
    if (silent) begin
      silence_last_cycle = long_frame ? LONG_FRAME_LAST_CYCLE : SHORT_FRAME_LAST_CYCLE;
    end
  end

  assign silence_tick = ~rx_status_valid & (silence_count == silence_last_cycle);

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      silence_count <= '0;
      silent <= 1'b0;
      long_frame <= 1'b0;
    end else if (rx_status_valid) begin
      silence_count <= '0;
      silent <= 1'b0;
      long_frame <= 1'b0;
    end else if (silence_tick) begin
      silence_count <= '0;
      silent <= 1'b1;
      long_frame <= ~long_frame;
    end else begin
      silence_count <= silence_count + 14'd1;
    end
  end

  // Transmitter watchdog
  logic [13:0] tx_silence_count;
  logic        tx_inactive;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      tx_silence_count <= '0;
      tx_inactive <= 1'b0;
    end else if (tx_status_valid) begin
      tx_silence_count <= '0;
      tx_inactive <= 1'b0;
    end else if (tx_silence_count == TWO_FRAMES_LAST_CYCLE) begin
      tx_inactive <= 1'b1;
    end else begin
      tx_silence_count <= tx_silence_count + 14'd1;
    end
  end

  // Raw defects, one step after the status so that acceptance has settled
  logic        raw_update;
  logic        integrate;
  logic [10:0] defect_raw;
  logic [11:0] raw_present;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      raw_update <= 1'b0;
      integrate <= 1'b0;
      defect_raw <= '0;
    end else begin
      raw_update <= rx_status_valid | silence_tick;
      integrate <= raw_update;
      if (raw_update) begin
        defect_raw[0] <= rx_status_los | silent;
        defect_raw[1] <= rx_status_lof;
        defect_raw[2] <= rx_status_ais_l;
        defect_raw[3] <= rx_status_rdi_l;
        defect_raw[4] <= rx_status_ais_p;
        defect_raw[5] <= rx_status_lop_p;
        defect_raw[6] <= c2_accepted != rx_c2_expected;
        defect_raw[7] <= trace_mismatch[0];
        defect_raw[8] <= trace_mismatch[1];
        defect_raw[9] <= rx_status_rdi_p;
        defect_raw[10] <= rx_status_oof;
      end
    end
  end

  assign raw_present = {tx_inactive, defect_raw};

  // Sticky bits, which a write of 1 clears only while the defect is absent
  logic [11:0] defect_sticky;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      defect_sticky <= '0;
    end else if (write_sticky) begin
      defect_sticky <= raw_present | (defect_sticky & ~write_data[11:0]);
    end else begin
      defect_sticky <= raw_present | defect_sticky;
    end
  end

  // Defect integration, where a threshold of 0 acts as 1 because the count plus one is never 0
  localparam int DECLARED_DEFECTS = 10;

  logic [DECLARED_DEFECTS-1:0] defect_declared;
  logic                        integration_clock;

  wis_clock_gate u_integration_gate (
    .clock       (hclk),
    .enable      (in_reset | integrate),
    .test_enable (scan_en),
    .gated_clock (integration_clock)
  );

  for (genvar defect = 0; defect < DECLARED_DEFECTS; defect++) begin : g_integration
    logic [19:0] persistence;
    logic [19:0] persistence_next;
    logic [19:0] threshold;

    assign threshold = defect_declared[defect] ? integration_clear : integration_set;
    assign persistence_next = persistence + 20'd1;

    always_ff @(posedge integration_clock or negedge hclk_rst_n) begin
      if (!hclk_rst_n) begin
        persistence <= '0;
        defect_declared[defect] <= 1'b0;
      end else if (defect_raw[defect] == defect_declared[defect]) begin
        persistence <= '0;
      end else if (persistence_next >= threshold) begin
        persistence <= '0;
        defect_declared[defect] <= defect_raw[defect];
      end else begin
        persistence <= persistence_next;
      end
    end
  end

  // Counter increments
  logic [15:0] increment [COUNTERS];
  logic [31:0] counter [COUNTERS];

  assign increment[0] = rx_status_valid ? rx_status_b1_errors : 16'd0;
  assign increment[1] = rx_status_valid ? rx_status_b2_errors : 16'd0;
  assign increment[2] = rx_status_valid ? rx_status_b3_errors : 16'd0;
  assign increment[3] = rx_status_valid ? rx_status_rei_l : 16'd0;
  assign increment[4] = rx_status_valid ? rx_status_rei_p : 16'd0;
  assign increment[5] = rx_status_valid ? rx_status_pointer_increments : 16'd0;
  assign increment[6] = rx_status_valid ? rx_status_pointer_decrements : 16'd0;
  assign increment[7] = rx_status_valid ? rx_status_ndf_events : 16'd0;
  assign increment[8] = rx_status_valid ? rx_status_oof_events : 16'd0;
  assign increment[TX_UNDERFLOWS_COUNTER] = tx_status_valid ? {8'd0, tx_status_underflows} : 16'd0;
  assign increment[10] = rx_status_valid ? rx_status_overflows : 16'd0;

  // Gate all counters together, since a counter without a clear or an increment keeps its count anyway
  logic [COUNTERS-1:0] counter_active;
  logic                counter_clock;

  wis_clock_gate u_counter_gate (
    .clock       (hclk),
    .enable      (in_reset | (|counter_active)),
    .test_enable (scan_en),
    .gated_clock (counter_clock)
  );

  // Saturating counters, cleared by any write, keeping an increment at the clearing edge
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic [32:0] sum;
    logic [31:0] count;

    assign clear = write_enable & (byte_address == COUNTER_OFFSET + 12'(4 * index));
    assign sum = {1'b0, count} + {17'd0, increment[index]};
    assign counter_active[index] = clear | (increment[index] != 16'd0);

    always_ff @(posedge counter_clock or negedge hclk_rst_n) begin
      if (!hclk_rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= {16'd0, increment[index]};
      end else if (sum[32]) begin
        count <= '1;
      end else begin
        count <= sum[31:0];
      end
    end

    assign counter[index] = count;
  end

  // Read mux
  always_comb begin
    read_data = '0;
    case (byte_address)
      ID_OFFSET: read_data = IDENTIFICATION;
      TX_C2_OFFSET: read_data = {24'd0, tx_c2};
      RX_C2_EXPECTED_OFFSET: read_data = {24'd0, rx_c2_expected};
      INTEGRATION_SET_OFFSET: read_data = {12'd0, integration_set};
      INTEGRATION_CLEAR_OFFSET: read_data = {12'd0, integration_clear};
      RX_PATH_OFFSET: read_data = {6'd0, rx_status_pointer_value, 8'd0, c2_accepted};
      DEFECT_RAW_OFFSET: read_data = {20'd0, raw_present};
      DEFECT_DECLARED_OFFSET: read_data = {22'd0, defect_declared};
      DEFECT_STICKY_OFFSET: read_data = {20'd0, defect_sticky};
      default: read_data = '0;
    endcase
    for (int trace = 0; trace < WRITTEN_TRACES; trace++) begin
      if (byte_address[11:4] == trace_offset[trace][11:4]) begin
        read_data = written_trace[trace][127-32*register_address[1:0] -: 32];
      end
    end
    if (byte_address[11:4] == RX_J0_ACCEPTED_OFFSET[11:4]) begin
      read_data = trace_accepted[0][127-32*register_address[1:0] -: 32];
    end
    if (byte_address[11:4] == RX_J1_ACCEPTED_OFFSET[11:4]) begin
      read_data = trace_accepted[1][127-32*register_address[1:0] -: 32];
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (byte_address == COUNTER_OFFSET + 12'(4 * index)) begin
        read_data = counter[index];
      end
    end
  end

endmodule
