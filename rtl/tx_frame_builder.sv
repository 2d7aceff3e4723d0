// Transmit frame builder

module tx_frame_builder (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  output logic         payload_request,
  output logic [3:0]   payload_count,
  input  logic [71:0]  payload_bytes,
  input  logic         payload_available,
  input  logic         payload_underflow,
  input  logic [7:0]   tx_c2,
  input  logic [127:0] tx_j0_trace,
  input  logic [127:0] tx_j1_trace,
  input  logic         rx_report_valid,
  input  logic [10:0]  rx_report_b2_errors,
  input  logic [3:0]   rx_report_b3_errors,
  input  logic         rx_report_rdi_l,
  input  logic         rx_report_rdi_p,
  output logic         tx_frame_tick,
  output logic         tx_underflow,
  output logic [71:0]  line_tx_data
);

  // Frame geometry
  localparam logic [3:0]  LAST_ROW = 4'd8;
  localparam logic [10:0] LAST_WORD = 11'd1919;
  localparam logic [10:0] SPE_WORD = 11'd64;
  localparam logic [10:0] FIRST_PAYLOAD_WORD = 11'd71;
  localparam logic [10:0] TRACE_WORD = 11'd42;
  localparam logic [10:0] H2_WORD = 11'd21;
  localparam logic [10:0] M1_WORD = 11'd21;

  // Overhead values
  localparam logic [7:0] A1 = 8'hF6;
  localparam logic [7:0] A2 = 8'h28;
  localparam logic [7:0] Z0 = 8'hCC;
  localparam logic [7:0] H1 = 8'h62;
  localparam logic [7:0] H2 = 8'h0A;
  localparam logic [7:0] H1_CONCATENATION = 8'h93;
  localparam logic [7:0] H2_CONCATENATION = 8'hFF;
  localparam logic [7:0] K2_RDI = 8'h06;
  localparam logic [7:0] PAYLOAD_FILL = 8'hA5;

  // Remote indication limits
  localparam logic [9:0] REI_L_MAXIMUM = 10'd255;
  localparam logic [9:0] REI_L_PENDING_MAXIMUM = 10'd510;
  localparam logic [5:0] REI_P_MAXIMUM = 6'd8;
  localparam logic [5:0] REI_P_PENDING_MAXIMUM = 6'd16;

  // Frame counters
  logic [3:0]  row;
  logic [10:0] word;
  logic [3:0]  frame_number;

  // Remote indications
  logic [1:0]  frames_without_report;
  logic        report_stale;
  logic        report_rdi_l;
  logic        report_rdi_p;
  logic [9:0]  arriving_l;
  logic [5:0]  arriving_p;
  logic [9:0]  pending_l;
  logic [5:0]  pending_p;
  logic [9:0]  capped_l;
  logic [5:0]  capped_p;
  logic [9:0]  sent_l;
  logic [5:0]  sent_p;
  logic [10:0] change_l;
  logic [6:0]  change_p;
  logic [10:0] pending_l_sum;
  logic [6:0]  pending_p_sum;
  logic        insert_m1;
  logic        insert_g1;
  logic [7:0]  m1_byte;
  logic [7:0]  g1_byte;
  logic [7:0]  k2_byte;

  // Stage 1, position
  logic [3:0]  position_row;
  logic [10:0] position_word;

  // Stage 2, lane classes
  logic [71:0] constant_next;
  logic [71:0] constant_bytes;
  logic [8:0]  b2_lanes_next;
  logic [8:0]  b2_lanes;
  logic        select_b1;
  logic        select_j1;
  logic        select_b3;
  logic        select_c2;
  logic        select_g1;
  logic        select_m1;
  logic        select_j0;
  logic        select_k2;
  logic        class_payload;
  logic        class_first_payload;
  logic [3:0]  class_row;
  logic [10:0] class_word;

  // Stage 3, overhead word
  logic [71:0] overhead_next;
  logic [71:0] overhead_word;
  logic        overhead_payload;
  logic        overhead_first_payload;
  logic        overhead_spe;
  logic        overhead_covered;
  logic [5:0]  overhead_phase;
  logic        overhead_last;
  logic        overhead_seed;
  logic        overhead_scramble;

  // Stage 4, unscrambled word
  logic [71:0] frame_word;
  logic [71:0] frame_word_next;
  logic [71:0] payload_lanes;
  logic        frame_spe;
  logic        frame_covered;
  logic [5:0]  frame_phase;
  logic        frame_last;
  logic        frame_seed;
  logic        frame_scramble;
  logic        line_last;

  // Per-frame values from the other units
  logic [7:0]  j0_byte;
  logic [7:0]  j1_byte;
  logic [7:0]  b1;
  logic [7:0]  b3;
  logic [71:0] b2_bytes;

  // Count rows and words
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row <= 4'd0;
      word <= 11'd0;
      frame_number <= 4'd0;
    end else if (word == LAST_WORD) begin
      word <= 11'd0;
      if (row == LAST_ROW) begin
        row <= 4'd0;
        frame_number <= frame_number + 4'd1;
      end else begin
        row <= row + 4'd1;
      end
    end else begin
      word <= word + 11'd1;
    end
  end

  // Announce the payload two cycles before its bytes are needed
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      payload_request <= 1'b0;
      payload_count <= 4'd0;
      tx_frame_tick <= 1'b0;
      position_row <= 4'd0;
      position_word <= 11'd0;
    end else begin
      payload_request <= word >= FIRST_PAYLOAD_WORD;
      payload_count <= (word == FIRST_PAYLOAD_WORD) ? 4'd8 : 4'd9;
      tx_frame_tick <= (row == 4'd0) & (word == 11'd0);
      position_row <= row;
      position_word <= word;
    end
  end

  // Watch for reports from the receiver
  // Two whole frames without a report take three frame starts, because the first start may follow the report at once.
  assign report_stale = frames_without_report == 2'd3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frames_without_report <= 2'd0;
      report_rdi_l <= 1'b0;
      report_rdi_p <= 1'b0;
    end else begin
      if (rx_report_valid) begin
        frames_without_report <= 2'd0;
        report_rdi_l <= rx_report_rdi_l;
        report_rdi_p <= rx_report_rdi_p;
      end else if (tx_frame_tick && !report_stale) begin
        frames_without_report <= frames_without_report + 2'd1;
      end
    end
  end

  // Cap each arriving count at its field's maximum
  always_comb begin
    arriving_l = 10'd0;
    arriving_p = 6'd0;
    if (rx_report_valid) begin
      arriving_l = (rx_report_b2_errors > 11'(REI_L_MAXIMUM)) ? REI_L_MAXIMUM : 10'(rx_report_b2_errors);
      arriving_p = (rx_report_b3_errors > 4'(REI_P_MAXIMUM)) ? REI_P_MAXIMUM : 6'(rx_report_b3_errors);
    end
  end

  // Take at most the field's maximum at each insertion
  assign insert_m1 = (row == LAST_ROW) & (word == M1_WORD);
  assign insert_g1 = (row == 4'd3) & (word == SPE_WORD);
  assign capped_l = (pending_l > REI_L_MAXIMUM) ? REI_L_MAXIMUM : pending_l;
  assign capped_p = (pending_p > REI_P_MAXIMUM) ? REI_P_MAXIMUM : pending_p;
  assign sent_l = insert_m1 ? capped_l : 10'd0;
  assign sent_p = insert_g1 ? capped_p : 6'd0;

  // Register the change to the pending sums
  // The change lands one cycle later, and nothing else is taken in between, so a sum never goes negative.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      change_l <= 11'd0;
      change_p <= 7'd0;
    end else begin
      change_l <= {1'b0, arriving_l} - {1'b0, sent_l};
      change_p <= {1'b0, arriving_p} - {1'b0, sent_p};
    end
  end

  // Keep the pending sums, saturated at twice the maximum
  assign pending_l_sum = {1'b0, pending_l} + change_l;
  assign pending_p_sum = {1'b0, pending_p} + change_p;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_l <= 10'd0;
      pending_p <= 6'd0;
    end else if (report_stale) begin
      pending_l <= 10'd0;
      pending_p <= 6'd0;
    end else begin
      pending_l <= (pending_l_sum > 11'(REI_L_PENDING_MAXIMUM)) ? REI_L_PENDING_MAXIMUM : pending_l_sum[9:0];
      pending_p <= (pending_p_sum > 7'(REI_P_PENDING_MAXIMUM)) ? REI_P_PENDING_MAXIMUM : pending_p_sum[5:0];
    end
  end

  // Hold the bytes of the remote indications
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      m1_byte <= 8'd0;
      g1_byte <= 8'd0;
      k2_byte <= 8'd0;
    end else begin
      if (insert_m1) begin
        m1_byte <= report_stale ? 8'd0 : capped_l[7:0];
      end
      if (insert_g1) begin
        g1_byte <= {report_stale ? 4'd0 : capped_p[3:0], report_rdi_p | report_stale, 3'd0};
      end
      k2_byte <= (report_rdi_l | report_stale) ? K2_RDI : 8'd0;
    end
  end

  // Pick this frame's trace bytes
  assign j0_byte = tx_j0_trace[127-8*frame_number -: 8];
  assign j1_byte = tx_j1_trace[127-8*frame_number -: 8];

  // Classify every lane of the word
  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      logic below_192;
      logic below_384;
      below_192 = position_word <= 11'((191 - lane) / 9);
      below_384 = position_word <= 11'((383 - lane) / 9);
      constant_next[71-8*lane -: 8] = 8'd0;
      if (position_word < SPE_WORD) begin
        if (position_row == 4'd0) begin
          if (below_192) begin
            constant_next[71-8*lane -: 8] = A1;
          end else if (below_384) begin
            constant_next[71-8*lane -: 8] = A2;
          end else if (!((lane == 6) && (position_word == TRACE_WORD))) begin
            constant_next[71-8*lane -: 8] = Z0;
          end
        end else if (position_row == 4'd3) begin
          if ((lane == 0) && (position_word == 11'd0)) begin
            constant_next[71-8*lane -: 8] = H1;
          end else if (below_192) begin
            constant_next[71-8*lane -: 8] = H1_CONCATENATION;
          end else if ((lane == 3) && (position_word == H2_WORD)) begin
            constant_next[71-8*lane -: 8] = H2;
          end else if (below_384) begin
            constant_next[71-8*lane -: 8] = H2_CONCATENATION;
          end
        end
      end
      b2_lanes_next[lane] = (position_row == 4'd4) & below_192;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      constant_bytes <= 72'd0;
      b2_lanes <= 9'd0;
      select_b1 <= 1'b0;
      select_j1 <= 1'b0;
      select_b3 <= 1'b0;
      select_c2 <= 1'b0;
      select_g1 <= 1'b0;
      select_m1 <= 1'b0;
      select_j0 <= 1'b0;
      select_k2 <= 1'b0;
      class_payload <= 1'b0;
      class_first_payload <= 1'b0;
      class_row <= 4'd0;
      class_word <= 11'd0;
    end else begin
      constant_bytes <= constant_next;
      b2_lanes <= b2_lanes_next;
      select_b1 <= (position_row == 4'd1) & (position_word == 11'd0);
      select_j1 <= (position_row == 4'd0) & (position_word == SPE_WORD);
      select_b3 <= (position_row == 4'd1) & (position_word == SPE_WORD);
      select_c2 <= (position_row == 4'd2) & (position_word == SPE_WORD);
      select_g1 <= (position_row == 4'd3) & (position_word == SPE_WORD);
      select_m1 <= (position_row == LAST_ROW) & (position_word == M1_WORD);
      select_j0 <= (position_row == 4'd0) & (position_word == TRACE_WORD);
      select_k2 <= (position_row == 4'd4) & (position_word == TRACE_WORD);
      class_payload <= position_word >= FIRST_PAYLOAD_WORD;
      class_first_payload <= position_word == FIRST_PAYLOAD_WORD;
      class_row <= position_row;
      class_word <= position_word;
    end
  end

  // Fill in the overhead values
  // Only lane 0 carries B1 and the path overhead, lane 5 carries M1, and lane 6 carries J0 and K2.
  always_comb begin
    overhead_next = constant_bytes;
    for (int lane = 0; lane < 9; lane++) begin
      if (b2_lanes[lane]) begin
        overhead_next[71-8*lane -: 8] = b2_bytes[71-8*lane -: 8];
      end
    end
    overhead_next[71:64] = overhead_next[71:64]
                         | ({8{select_b1}} & b1)
                         | ({8{select_j1}} & j1_byte)
                         | ({8{select_b3}} & b3)
                         | ({8{select_c2}} & tx_c2)
                         | ({8{select_g1}} & g1_byte);
    overhead_next[31:24] = overhead_next[31:24] | ({8{select_m1}} & m1_byte);
    overhead_next[23:16] = overhead_next[23:16]
                         | ({8{select_j0}} & j0_byte)
                         | ({8{select_k2}} & k2_byte);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overhead_word <= 72'd0;
      overhead_payload <= 1'b0;
      overhead_first_payload <= 1'b0;
      overhead_spe <= 1'b0;
      overhead_covered <= 1'b0;
      overhead_phase <= 6'd0;
      overhead_last <= 1'b0;
      overhead_seed <= 1'b0;
      overhead_scramble <= 1'b0;
    end else begin
      overhead_word <= overhead_next;
      overhead_payload <= class_payload;
      overhead_first_payload <= class_first_payload;
      overhead_spe <= class_word >= SPE_WORD;
      overhead_covered <= (class_row > 4'd2) | (class_word >= SPE_WORD);
      overhead_phase <= class_word[5:0];
      overhead_last <= (class_row == LAST_ROW) & (class_word == LAST_WORD);
      overhead_seed <= (class_row == 4'd0) & (class_word == SPE_WORD);
      overhead_scramble <= (class_row != 4'd0) | (class_word >= SPE_WORD);
    end
  end

  // Place the payload bytes, or the fill byte when none came
  assign payload_lanes = payload_available ? payload_bytes : {9{PAYLOAD_FILL}};

  always_comb begin
    frame_word_next = overhead_word;
    if (overhead_first_payload) begin
      frame_word_next[63:0] = payload_lanes[71:8];
    end else if (overhead_payload) begin
      frame_word_next = payload_lanes;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_word <= 72'd0;
      frame_spe <= 1'b0;
      frame_covered <= 1'b0;
      frame_phase <= 6'd0;
      frame_last <= 1'b0;
      frame_seed <= 1'b0;
      frame_scramble <= 1'b0;
      line_last <= 1'b0;
      tx_underflow <= 1'b0;
    end else begin
      frame_word <= frame_word_next;
      frame_spe <= overhead_spe;
      frame_covered <= overhead_covered;
      frame_phase <= overhead_phase;
      frame_last <= overhead_last;
      frame_seed <= overhead_seed;
      frame_scramble <= overhead_scramble;
      line_last <= frame_last;
      tx_underflow <= payload_underflow;
    end
  end

  // Scramble into the line register
  tx_scrambler u_scrambler (
    .clock           (clock),
    .reset_n         (reset_n),
    .word_in         (frame_word),
    .scramble_enable (frame_scramble),
    .scramble_seed   (frame_seed),
    .word_out        (line_tx_data)
  );

  // Compute B1 and B3
  tx_bip u_bip (
    .clock     (clock),
    .reset_n   (reset_n),
    .spe_word  (frame_word),
    .spe_valid (frame_spe),
    .spe_last  (frame_last),
    .line_word (line_tx_data),
    .line_last (line_last),
    .b1        (b1),
    .b3        (b3)
  );

  // Compute B2
  tx_b2 u_b2 (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .word         (frame_word),
    .word_phase   (frame_phase),
    .word_covered (frame_covered),
    .word_last    (frame_last),
    .insert_word  (position_word[4:0]),
    .insert_bytes (b2_bytes)
  );

endmodule
