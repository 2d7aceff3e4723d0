// Receive framer

module rx_framer #(
  parameter int FRAMER_OFFSETS = 72
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] line_rx_data,
  output logic [71:0] line_word,
  output logic [71:0] previous_word,
  output logic [8:0]  byte_select,
  output logic [7:0]  bit_select,
  output logic [3:0]  window_row,
  output logic [10:0] window_word_index,
  output logic        window_in_frame,
  output logic        rx_frame_tick,
  output logic        oof,
  output logic        oof_entry,
  output logic        lof,
  output logic        los
);

  // Search geometry
  localparam int SEARCH_BITS = FRAMER_OFFSETS + 63;
  localparam int SECOND_BASE = 72 - FRAMER_OFFSETS;
  localparam int OCTETS = (FRAMER_OFFSETS + 7) / 8;
  localparam int HALF_COPIES = 4;
  localparam logic [7:0] A1 = 8'hF6;
  localparam logic [7:0] A2 = 8'h28;

  // The state machine sees a match three cycles after its window, at word 24 (or 23), so a re-phase loads word 25 (or 24)
  localparam logic [10:0] LAST_WORD = 11'd1919;
  localparam logic [3:0]  LAST_ROW = 4'd8;
  localparam logic [10:0] CHECK_WORD = 11'd24;
  localparam logic [10:0] REPHASE_WORD = 11'd25;
  localparam logic [8:0]  LOS_WORDS = 9'd320;
  localparam logic [4:0]  LOF_FRAMES = 5'd24;

  logic [143:9]            window;
  logic [SEARCH_BITS-1:0]  search_window;
  logic [HALF_COPIES-1:0] search_half;
  logic [FRAMER_OFFSETS+23:0] a1_found;
  logic [FRAMER_OFFSETS+55:32] a2_found;
  logic [FRAMER_OFFSETS-1:0] offset_match;
  logic                    match_half;
  logic                    found;
  logic [6:0]              found_index;
  logic                    found_half;
  logic [OCTETS-1:0]       octet_any;
  logic [OCTETS-1:0][2:0]  octet_index;
  logic [6:0]              first_index;
  logic [6:0]              found_offset;
  logic [6:0]              found_align;
  logic                    candidate_found;
  logic                    candidate_half;
  logic [6:0]              candidate_index;
  logic [8:0]              candidate_byte_select;
  logic [7:0]              candidate_bit_select;
  logic                    candidate_locked;
  logic                    locked_half;
  logic [6:0]              locked_index;
  logic                    confirming;
  logic                    check_due;
  logic                    rephase;
  logic                    frame_end;
  logic [1:0]              errored_frames;
  logic [4:0]              lof_frames;
  logic                    line_zero;
  logic [8:0]              zero_words;

  // Register the line word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_word <= '0;
      previous_word <= '0;
    end else begin
      line_word <= line_rx_data;
      previous_word <= line_word;
    end
  end

  // Select the offsets of this frame
  assign window = {previous_word, line_word[71:9]};

  always_comb begin
    for (int position = 0; position < SEARCH_BITS; position++) begin
      if (search_half[position * HALF_COPIES / SEARCH_BITS]) begin
        search_window[position] = window[position + 144 - SEARCH_BITS - SECOND_BASE];
      end else begin
        search_window[position] = window[position + 144 - SEARCH_BITS];
      end
    end
  end

  // Detect A1 and A2 at every bit position
  for (genvar position = 0; position < FRAMER_OFFSETS + 24; position++) begin : a1_detect
    assign a1_found[position] = search_window[SEARCH_BITS-1-position -: 8] == A1;
  end

  for (genvar position = 32; position < FRAMER_OFFSETS + 56; position++) begin : a2_detect
    assign a2_found[position] = search_window[SEARCH_BITS-1-position -: 8] == A2;
  end

  // Match four A1 and four A2 at each offset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offset_match <= '0;
      match_half <= 1'b0;
    end else begin
      for (int index = 0; index < FRAMER_OFFSETS; index++) begin
        offset_match[index] <= a1_found[index] & a1_found[index+8] & a1_found[index+16] & a1_found[index+24]
                             & a2_found[index+32] & a2_found[index+40] & a2_found[index+48] & a2_found[index+56];
      end
      match_half <= search_half[0];
    end
  end

  // Encode the lowest matching offset, eight offsets at a time
  always_comb begin
    for (int octet = 0; octet < OCTETS; octet++) begin
      octet_any[octet] = 1'b0;
      octet_index[octet] = '0;
      for (int member = 7; member >= 0; member--) begin
        if (8 * octet + member < FRAMER_OFFSETS && offset_match[8 * octet + member]) begin
          octet_any[octet] = 1'b1;
          octet_index[octet] = 3'(member);
        end
      end
    end
    first_index = '0;
    for (int octet = OCTETS - 1; octet >= 0; octet--) begin
      if (octet_any[octet]) begin
        first_index = {4'(octet), octet_index[octet]};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      found <= 1'b0;
      found_index <= '0;
      found_half <= 1'b0;
    end else begin
      found <= |offset_match;
      found_index <= first_index;
      found_half <= match_half;
    end
  end

  // Turn the match into a shift and compare it with the locked offset
  assign found_offset = found_half ? found_index + 7'(SECOND_BASE) : found_index;
  assign found_align = found_offset < 7'd64 ? found_offset + 7'd8 : found_offset - 7'd64;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_found <= 1'b0;
      candidate_half <= 1'b0;
      candidate_index <= '0;
      candidate_byte_select <= '0;
      candidate_bit_select <= '0;
      candidate_locked <= 1'b0;
    end else begin
      candidate_found <= found;
      candidate_half <= found_half;
      candidate_index <= found_index;
      candidate_locked <= found && found_half == locked_half && found_index == locked_index;
      candidate_byte_select <= 9'd1 << found_align[6:3];
      candidate_bit_select <= 8'd1 << found_align[2:0];
    end
  end

  // A pattern that starts in the last byte of the older word is seen one word early
  assign check_due = window_row == '0 && window_word_index == CHECK_WORD - 11'(byte_select[0]);
  assign frame_end = window_row == LAST_ROW && window_word_index == LAST_WORD;

  // Hunt, confirm and hold the frame
  always_comb begin
    rephase = 1'b0;
    if (!window_in_frame && candidate_found) begin
      rephase = !confirming || (check_due && !candidate_locked);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_in_frame <= 1'b0;
      confirming <= 1'b0;
      errored_frames <= '0;
      oof_entry <= 1'b0;
      locked_half <= 1'b0;
      locked_index <= '0;
      byte_select <= '0;
      bit_select <= '0;
    end else begin
      oof_entry <= 1'b0;
      if (rephase) begin
        confirming <= 1'b1;
        locked_half <= candidate_half;
        locked_index <= candidate_index;
        byte_select <= candidate_byte_select;
        bit_select <= candidate_bit_select;
      end else if (confirming && check_due) begin
        confirming <= 1'b0;
        window_in_frame <= candidate_locked;
        errored_frames <= '0;
      end else if (window_in_frame && check_due) begin
        if (candidate_locked) begin
          errored_frames <= '0;
        end else if (errored_frames == 2'd3) begin
          window_in_frame <= 1'b0;
          oof_entry <= 1'b1;
        end else begin
          errored_frames <= errored_frames + 2'd1;
        end
      end
    end
  end

  assign oof = !window_in_frame;

  // Rotate the searched offsets once a frame while hunting, with a copy of the choice for each part of the window
  if (FRAMER_OFFSETS < 72) begin : rotate
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        search_half <= '0;
      end else if (rephase) begin
        search_half <= {HALF_COPIES{candidate_half}};
      end else if (frame_end && !window_in_frame && !confirming) begin
        search_half <= ~search_half;
      end
    end
  end else begin : single
    assign search_half = '0;
  end

  // Count the frame position
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_row <= '0;
      window_word_index <= '0;
      rx_frame_tick <= 1'b0;
    end else begin
      rx_frame_tick <= frame_end && !rephase;
      if (rephase) begin
        window_row <= '0;
        window_word_index <= REPHASE_WORD - 11'(candidate_byte_select[0]);
      end else if (window_word_index == LAST_WORD) begin
        window_word_index <= '0;
        window_row <= window_row == LAST_ROW ? '0 : window_row + 4'd1;
      end else begin
        window_word_index <= window_word_index + 11'd1;
      end
    end
  end

  // Declare and clear LOF
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lof <= 1'b0;
      lof_frames <= '0;
    end else if (lof != window_in_frame) begin
      lof_frames <= '0;
    end else if (rx_frame_tick) begin
      if (lof_frames == LOF_FRAMES - 5'd1) begin
        lof <= !lof;
        lof_frames <= '0;
      end else begin
        lof_frames <= lof_frames + 5'd1;
      end
    end
  end

  // Count all-zero words for LOS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_zero <= 1'b0;
      zero_words <= '0;
      los <= 1'b0;
    end else begin
      line_zero <= line_word == '0;
      if (!line_zero) begin
        zero_words <= '0;
      end else if (zero_words != LOS_WORDS) begin
        zero_words <= zero_words + 9'd1;
      end
      if (zero_words == LOS_WORDS) begin
        los <= 1'b1;
      end else if (confirming && check_due && candidate_locked) begin
        los <= 1'b0;
      end
    end
  end

endmodule
