// Receive B2 check

module rx_b2 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [71:0] word,
  input  logic [3:0]  row,
  input  logic [10:0] word_index,
  input  logic        in_frame,
  output logic [10:0] b2_errors,
  output logic        b2_valid
);

  // The lane-to-byte map repeats every 64 words, and each quarter of the bytes is hit from 18 of those phases
  localparam int QUARTERS = 4;
  localparam int QUARTER_BYTES = 48;
  localparam int QUARTER_SLOTS = 18;
  localparam logic [10:0] LOAD_WORD = 11'd48;
  localparam logic [10:0] LAST_OVERHEAD_WORD = 11'd63;
  localparam logic [3:0]  B2_ROW = 4'd4;
  localparam logic [10:0] LAST_B2_WORD = 11'd21;

  // Phase of the word whose lane 0 lands on the first byte of a slot
  function automatic logic [5:0] slot_phase(int quarter, int slot);
    int start;
    start = (QUARTER_BYTES * quarter - 6 + 3 * slot + 192) % 192;
    return 6'((start / 3 * 43) % 64);
  endfunction

  // Slot of the quarter that feeds a byte from a lane
  function automatic int byte_slot(int byte_index, int lane);
    int start;
    start = (byte_index - lane + 192) % 192;
    return ((start - QUARTER_BYTES * (byte_index / QUARTER_BYTES) + 6 + 192) % 192) / 3;
  endfunction

  logic [1535:0] accumulator;
  logic [1535:0] accumulator_next;
  logic [1535:0] result;
  logic          result_clock;
  logic          load;
  logic          covered;
  logic          frame_checked;
  logic          result_checked;
  logic [71:0]   received_lanes;
  logic [21:0]   compare_word;
  logic [8:0]    compare_lanes;
  logic          compare_first;
  logic          compare_last;
  logic [8:0][7:0] selected;
  logic [8:0][7:0] difference;
  logic [8:0][3:0] lane_errors;
  logic [2:0][4:0] partial_errors;
  logic [6:0]    word_errors;
  logic [10:0]   total_errors;
  logic [10:0]   sum_errors;
  logic [3:0]    first_delay;
  logic [3:0]    last_delay;
  logic [3:0]    checked_delay;

  // Leave out the section overhead of rows 0 to 2
  assign covered = !(row < 4'd3 && word_index <= LAST_OVERHEAD_WORD);

  // Register the strobes and lanes once for each quarter of the bytes
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : quarter_copy
    logic [71:0]              lanes;
    logic [QUARTER_SLOTS-1:0] strobe;
    logic                     clear;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        lanes <= '0;
        strobe <= '0;
        clear <= 1'b0;
      end else begin
        lanes <= word;
        for (int slot = 0; slot < QUARTER_SLOTS; slot++) begin
          strobe[slot] <= covered && word_index[5:0] == slot_phase(quarter, slot);
        end
        clear <= row == '0 && word_index == LOAD_WORD;
      end
    end

    // Add each lane into the byte that its phase selects
    for (genvar byte_offset = 0; byte_offset < QUARTER_BYTES; byte_offset++) begin : byte_lane
      localparam int BYTE_INDEX = QUARTER_BYTES * quarter + byte_offset;
      localparam int LANE = BYTE_INDEX % 3;
      logic [7:0] lane_data;

      assign lane_data = ({8{strobe[byte_slot(BYTE_INDEX, LANE)]}} & lanes[71 - 8 * LANE -: 8])
                       | ({8{strobe[byte_slot(BYTE_INDEX, LANE + 3)]}} & lanes[47 - 8 * LANE -: 8])
                       | ({8{strobe[byte_slot(BYTE_INDEX, LANE + 6)]}} & lanes[23 - 8 * LANE -: 8]);
      assign accumulator_next[8 * BYTE_INDEX +: 8] = (clear ? 8'h00 : accumulator[8 * BYTE_INDEX +: 8]) ^ lane_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  // Load the result once a frame in the overhead words that the accumulator skips. Word 48 lies after the
  // framer's re-phase point, so the first frame after a re-phase is accumulated whole.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load <= 1'b0;
    end else begin
      load <= row == '0 && word_index == LOAD_WORD;
    end
  end

  wis_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else begin
      result <= accumulator;
    end
  end

  // Check only frames that were in frame from their start
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_checked <= 1'b0;
      result_checked <= 1'b0;
    end else begin
      if (row == '0 && word_index == LAST_OVERHEAD_WORD) begin
        frame_checked <= in_frame;
      end
      if (load) begin
        result_checked <= frame_checked;
      end
    end
  end

  // Mark the B2 bytes in words 0 to 21 of row 4
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      received_lanes <= '0;
      compare_word <= '0;
      compare_lanes <= '0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      received_lanes <= word;
      for (int index = 0; index < 22; index++) begin
        compare_word[index] <= row == B2_ROW && word_index == 11'(index);
      end
      for (int lane = 0; lane < 9; lane++) begin
        compare_lanes[lane] <= row == B2_ROW && word_index <= (lane < 3 ? LAST_B2_WORD : LAST_B2_WORD - 11'd1);
      end
      compare_first <= row == B2_ROW && word_index == '0;
      compare_last <= row == B2_ROW && word_index == LAST_B2_WORD && in_frame;
    end
  end

  // Select the result bytes of the word
  always_comb begin
    selected = '0;
    for (int index = 0; index < 22; index++) begin
      for (int lane = 0; lane < 9; lane++) begin
        if (9 * index + lane < 192) begin
          selected[lane] = selected[lane] | ({8{compare_word[index]}} & result[8 * (9 * index + lane) +: 8]);
        end
      end
    end
  end

  // Compare with the received bytes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference <= '0;
    end else begin
      for (int lane = 0; lane < 9; lane++) begin
        difference[lane] <= {8{compare_lanes[lane]}} & (selected[lane] ^ received_lanes[71 - 8 * lane -: 8]);
      end
    end
  end

  // Count the differing bits of each lane
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_errors <= '0;
    end else begin
      for (int lane = 0; lane < 9; lane++) begin
        lane_errors[lane] <= 4'(difference[lane][0]) + 4'(difference[lane][1]) + 4'(difference[lane][2])
                           + 4'(difference[lane][3]) + 4'(difference[lane][4]) + 4'(difference[lane][5])
                           + 4'(difference[lane][6]) + 4'(difference[lane][7]);
      end
    end
  end

  // Add the lanes in threes, then the word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_errors <= '0;
      word_errors <= '0;
    end else begin
      for (int part = 0; part < 3; part++) begin
        partial_errors[part] <= 5'(lane_errors[3 * part]) + 5'(lane_errors[3 * part + 1]) + 5'(lane_errors[3 * part + 2]);
      end
      word_errors <= 7'(partial_errors[0]) + 7'(partial_errors[1]) + 7'(partial_errors[2]);
    end
  end

  // Delay the word marks to the sum
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_delay <= '0;
      last_delay <= '0;
      checked_delay <= '0;
    end else begin
      first_delay <= {first_delay[2:0], compare_first};
      last_delay <= {last_delay[2:0], compare_last};
      checked_delay <= {checked_delay[2:0], result_checked};
    end
  end

  // Sum the words of the row and report the frame
  assign sum_errors = (first_delay[3] ? 11'd0 : total_errors) + 11'(word_errors);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      total_errors <= '0;
      b2_errors <= '0;
      b2_valid <= 1'b0;
    end else begin
      total_errors <= sum_errors;
      b2_valid <= last_delay[3] && checked_delay[3];
      if (last_delay[3]) begin
        b2_errors <= sum_errors;
      end
    end
  end

endmodule
