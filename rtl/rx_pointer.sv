// Receive pointer interpreter

module rx_pointer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] word,
  input  logic [3:0]  row,
  input  logic [10:0] word_index,
  input  logic        in_frame,
  output logic [71:0] spe_word,
  output logic [8:0]  spe_mask,
  output logic        spe_first,
  output logic        poh_valid,
  output logic [3:0]  poh_lane,
  output logic [3:0]  poh_row,
  output logic        pointer_normal,
  output logic        pointer_ais,
  output logic        pointer_lop,
  output logic [9:0]  pointer_value,
  output logic        pointer_increment,
  output logic        pointer_decrement,
  output logic        pointer_ndf
);

  localparam logic [9:0]  POINTER_MAXIMUM = 10'd782;
  localparam logic [9:0]  GROUPS_PER_ROW = 10'd87;
  localparam logic [14:0] SPE_ROW_BYTES = 15'd16704;
  localparam logic [3:0]  NO_LANE = 4'd9;
  localparam logic [3:0]  NDF_ENABLED = 4'b1001;
  localparam logic [3:0]  NDF_NORMAL = 4'b0110;

  // Stage 1, position decode
  logic [71:0] word_1;
  logic        in_frame_1;
  logic        h1_1;
  logic        h2_1;
  logic        overhead_1;
  logic        h3_first_1;
  logic        h3_rest_1;
  logic        stuff_1;
  logic        stuff_last_1;
  logic        target_1;

  // Stage 2, SPE area
  logic [71:0] word_2;
  logic        in_frame_2;
  logic [3:0]  first_lane_2;
  logic        hit_2;
  logic [3:0]  hit_lane_2;
  logic [3:0]  first_lane;

  // Stage 3, SPE position
  logic        locked;
  logic [14:0] distance;
  logic [3:0]  row_count;
  logic [3:0]  spe_count;
  logic        take_j1;
  logic        lose_lock;
  logic        poh_here;

  // Pointer capture
  logic [7:0]  h1_byte;
  logic        h1_seen;
  logic [15:0] pointer_word;
  logic        classify;
  logic        update;

  // Classification
  logic [9:0]  received;
  logic [9:0]  inverted;
  logic [2:0]  increment_votes;
  logic [2:0]  decrement_votes;
  logic        in_range;
  logic        ais_indication;
  logic        ndf_enabled;
  logic        ndf_normal;
  logic        equal_active;
  logic        increment_majority;
  logic        decrement_majority;
  logic        steady;

  logic        class_ais;
  logic        class_ndf;
  logic        class_normal;
  logic        class_increment;
  logic        class_decrement;
  logic        class_new;
  logic        class_invalid;
  logic        class_equal_candidate;
  logic [9:0]  class_value;

  // Interpreter state
  logic [9:0]  candidate_value;
  logic [1:0]  candidate_count;
  logic [1:0]  ais_count;
  logic [2:0]  invalid_count;
  logic [2:0]  ndf_count;
  logic [1:0]  steady_count;
  logic        accept_new;
  logic        positive_justification;
  logic        negative_justification;

  // J1 position of the active pointer
  logic [9:0]  target_pointer_1;
  logic [3:0]  target_quotient_1;
  logic [6:0]  target_group_2;
  logic [3:0]  target_row_2;
  logic [6:0]  target_group_3;
  logic [4:0]  target_third_3;
  logic [3:0]  target_row_3;
  logic [13:0] group_times_43;
  logic [3:0]  target_row;
  logic [10:0] target_word;
  logic [3:0]  target_lane;

  // Decode the frame position
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_1 <= '0;
      in_frame_1 <= 1'b0;
      h1_1 <= 1'b0;
      h2_1 <= 1'b0;
      overhead_1 <= 1'b0;
      h3_first_1 <= 1'b0;
      h3_rest_1 <= 1'b0;
      stuff_1 <= 1'b0;
      stuff_last_1 <= 1'b0;
      target_1 <= 1'b0;
    end else begin
      word_1 <= word;
      in_frame_1 <= in_frame;
      h1_1 <= row == 4'd3 && word_index == 11'd0;
      h2_1 <= row == 4'd3 && word_index == 11'd21;
      overhead_1 <= word_index < 11'd64;
      h3_first_1 <= row == 4'd3 && word_index == 11'd42;
      h3_rest_1 <= row == 4'd3 && word_index >= 11'd43 && word_index <= 11'd63;
      stuff_1 <= row == 4'd3 && word_index >= 11'd64 && word_index <= 11'd84;
      stuff_last_1 <= row == 4'd3 && word_index == 11'd85;
      target_1 <= row == target_row && word_index == target_word;
    end
  end

  // Find the first SPE lane of the word
  // Justification moves the SPE area in row 3 only, and the area is always a run of lanes that ends at lane 8.
  always_comb begin
    if (negative_justification && h3_first_1) begin
      first_lane = 4'd6;
    end else if (negative_justification && h3_rest_1) begin
      first_lane = 4'd0;
    end else if (overhead_1) begin
      first_lane = NO_LANE;
    end else if (positive_justification && stuff_1) begin
      first_lane = NO_LANE;
    end else if (positive_justification && stuff_last_1) begin
      first_lane = 4'd3;
    end else begin
      first_lane = 4'd0;
    end
  end

  // Register the SPE area and the J1 match
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_2 <= '0;
      in_frame_2 <= 1'b0;
      first_lane_2 <= NO_LANE;
      hit_2 <= 1'b0;
      hit_lane_2 <= '0;
    end else begin
      word_2 <= word_1;
      in_frame_2 <= in_frame_1;
      first_lane_2 <= first_lane;
      hit_2 <= target_1 && target_lane >= first_lane;
      hit_lane_2 <= target_lane;
    end
  end

  // Follow the SPE byte count
  // A new pointer does not unlock the count. The old SPE runs on until the J1 of the new pointer, which restarts the
  // count, so no payload is lost when an NDF repeats the current position.
  assign spe_count = NO_LANE - first_lane_2;
  assign take_j1 = hit_2 && in_frame_2 && pointer_normal;
  assign lose_lock = !in_frame_2 || !pointer_normal;
  assign poh_here = distance < {11'd0, spe_count};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      distance <= '0;
      row_count <= '0;
      spe_word <= '0;
      spe_mask <= '0;
      spe_first <= 1'b0;
      poh_valid <= 1'b0;
      poh_lane <= '0;
      poh_row <= '0;
    end else begin
      spe_word <= word_2;
      spe_first <= 1'b0;
      poh_valid <= 1'b0;
      if (lose_lock) begin
        locked <= 1'b0;
        spe_mask <= '0;
      end else if (take_j1) begin
        locked <= 1'b1;
        distance <= SPE_ROW_BYTES - 15'(NO_LANE - hit_lane_2);
        row_count <= '0;
        spe_mask <= 9'h1FF >> (locked ? first_lane_2 : hit_lane_2);
        spe_first <= 1'b1;
        poh_valid <= 1'b1;
        poh_lane <= hit_lane_2;
        poh_row <= '0;
      end else if (locked) begin
        spe_mask <= 9'h1FF >> first_lane_2;
        if (poh_here) begin
          distance <= SPE_ROW_BYTES - 15'(spe_count) + distance;
          row_count <= row_count == 4'd8 ? 4'd0 : row_count + 4'd1;
          spe_first <= row_count == 4'd8;
          poh_valid <= 1'b1;
          poh_lane <= first_lane_2 + distance[3:0];
          poh_row <= row_count == 4'd8 ? 4'd0 : row_count + 4'd1;
        end else begin
          distance <= distance - 15'(spe_count);
        end
      end else begin
        spe_mask <= '0;
      end
    end
  end

  // Capture H1 and H2 of the first STS-1
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      h1_byte <= '0;
      h1_seen <= 1'b0;
      pointer_word <= '0;
      classify <= 1'b0;
    end else begin
      classify <= 1'b0;
      if (h1_1) begin
        h1_byte <= word_1[71:64];
        h1_seen <= in_frame_1;
      end
      if (h2_1) begin
        h1_seen <= 1'b0;
        pointer_word <= {h1_byte, word_1[47:40]};
        classify <= h1_seen && in_frame_1;
      end
    end
  end

  // Classify the received pointer
  assign received = pointer_word[9:0];
  assign inverted = received ^ pointer_value;
  assign increment_votes = 3'(inverted[9]) + 3'(inverted[7]) + 3'(inverted[5]) + 3'(inverted[3]) + 3'(inverted[1]);
  assign decrement_votes = 3'(inverted[8]) + 3'(inverted[6]) + 3'(inverted[4]) + 3'(inverted[2]) + 3'(inverted[0]);
  assign increment_majority = increment_votes >= 3'd3;
  assign decrement_majority = decrement_votes >= 3'd3;
  assign in_range = received <= POINTER_MAXIMUM;
  assign ais_indication = pointer_word == 16'hFFFF;
  assign ndf_enabled = pointer_word[15:12] == NDF_ENABLED;
  assign ndf_normal = pointer_word[15:12] == NDF_NORMAL;
  assign equal_active = received == pointer_value;
  assign steady = steady_count == 2'd3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update <= 1'b0;
      class_ais <= 1'b0;
      class_ndf <= 1'b0;
      class_normal <= 1'b0;
      class_increment <= 1'b0;
      class_decrement <= 1'b0;
      class_new <= 1'b0;
      class_invalid <= 1'b0;
      class_equal_candidate <= 1'b0;
      class_value <= '0;
    end else begin
      update <= classify;
      if (classify) begin
        class_ais <= ais_indication;
        class_ndf <= ndf_enabled && in_range;
        class_normal <= 1'b0;
        class_increment <= 1'b0;
        class_decrement <= 1'b0;
        class_new <= 1'b0;
        class_invalid <= 1'b0;
        class_equal_candidate <= received == candidate_value && candidate_count != 2'd0;
        class_value <= received;
        if (ndf_normal && pointer_normal && equal_active) begin
          class_normal <= 1'b1;
        end else if (ndf_normal && pointer_normal && steady && increment_majority && !decrement_majority) begin
          class_increment <= 1'b1;
        end else if (ndf_normal && pointer_normal && steady && decrement_majority && !increment_majority) begin
          class_decrement <= 1'b1;
        end else if (ndf_normal && in_range) begin
          class_new <= 1'b1;
        end else if (!ais_indication && !(ndf_enabled && in_range)) begin
          class_invalid <= 1'b1;
        end
      end
    end
  end

  // Count consecutive pointer events
  assign accept_new = class_new && class_equal_candidate && candidate_count == 2'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_value <= '0;
      candidate_count <= '0;
      ais_count <= '0;
      invalid_count <= '0;
      ndf_count <= '0;
      steady_count <= '0;
    end else if (update) begin
      if (!class_ais) begin
        ais_count <= '0;
      end else if (ais_count != 2'd3) begin
        ais_count <= ais_count + 2'd1;
      end
      if (!class_normal) begin
        steady_count <= '0;
      end else if (!steady) begin
        steady_count <= steady_count + 2'd1;
      end
      ndf_count <= class_ndf ? ndf_count + 3'd1 : 3'd0;
      if ((class_invalid || class_new) && !accept_new) begin
        invalid_count <= invalid_count + 3'd1;
      end else begin
        invalid_count <= '0;
      end
      if (class_new && !accept_new) begin
        candidate_value <= class_value;
        candidate_count <= class_equal_candidate ? candidate_count + 2'd1 : 2'd1;
      end else begin
        candidate_count <= '0;
      end
    end
  end

  // Step the pointer state
  // Counts of eight wrap to zero, which is the cleared value once the state has moved to LOP.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pointer_normal <= 1'b0;
      pointer_ais <= 1'b0;
      pointer_lop <= 1'b1;
      pointer_value <= '0;
      pointer_increment <= 1'b0;
      pointer_decrement <= 1'b0;
      pointer_ndf <= 1'b0;
      positive_justification <= 1'b0;
      negative_justification <= 1'b0;
    end else begin
      pointer_increment <= 1'b0;
      pointer_decrement <= 1'b0;
      pointer_ndf <= 1'b0;
      if (h1_1) begin
        positive_justification <= 1'b0;
        negative_justification <= 1'b0;
      end
      if (update) begin
        if (class_ais && ais_count == 2'd2) begin
          pointer_normal <= 1'b0;
          pointer_ais <= 1'b1;
          pointer_lop <= 1'b0;
        end else if (class_ndf && ndf_count == 3'd7) begin
          pointer_normal <= 1'b0;
          pointer_ais <= 1'b0;
          pointer_lop <= 1'b1;
        end else if (class_ndf || accept_new) begin
          pointer_normal <= 1'b1;
          pointer_ais <= 1'b0;
          pointer_lop <= 1'b0;
          pointer_value <= class_value;
          pointer_ndf <= class_ndf;
        end else if (class_increment) begin
          pointer_value <= pointer_value == POINTER_MAXIMUM ? 10'd0 : pointer_value + 10'd1;
          pointer_increment <= 1'b1;
          positive_justification <= 1'b1;
        end else if (class_decrement) begin
          pointer_value <= pointer_value == 10'd0 ? POINTER_MAXIMUM : pointer_value - 10'd1;
          pointer_decrement <= 1'b1;
          negative_justification <= 1'b1;
        end else if ((class_invalid || class_new) && invalid_count == 3'd7 && !pointer_lop) begin
          pointer_normal <= 1'b0;
          pointer_ais <= 1'b0;
          pointer_lop <= 1'b1;
        end
      end
    end
  end

  // Locate J1 from the active pointer
  // Each step is 192 bytes, 87 steps fill a row, and offset 0 is row 3, column 576.
  // The pipeline runs every cycle and settles long before the first J1 that a new pointer can place.
  assign group_times_43 = 14'(target_group_2) * 14'd43;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      target_pointer_1 <= '0;
      target_quotient_1 <= '0;
      target_group_2 <= '0;
      target_row_2 <= '0;
      target_group_3 <= '0;
      target_third_3 <= '0;
      target_row_3 <= '0;
      target_row <= '0;
      target_word <= '0;
      target_lane <= '0;
    end else begin
      target_pointer_1 <= pointer_value;
      target_quotient_1 <= '0;
      for (int step = 1; step <= 8; step++) begin
        if (pointer_value >= 10'(step) * GROUPS_PER_ROW) begin
          target_quotient_1 <= 4'(step);
        end
      end
      target_group_2 <= 7'(target_pointer_1 - 10'(target_quotient_1) * GROUPS_PER_ROW);
      target_row_2 <= target_quotient_1 <= 4'd5 ? target_quotient_1 + 4'd3 : target_quotient_1 - 4'd6;
      target_group_3 <= target_group_2;
      target_third_3 <= 5'(group_times_43 >> 7);
      target_row_3 <= target_row_2;
      target_row <= target_row_3;
      target_word <= 11'd64 + 11'(target_group_3) * 11'd21 + 11'(target_third_3);
      target_lane <= 4'(target_group_3 - 7'(target_third_3) * 7'd3) * 4'd3;
    end
  end

endmodule
