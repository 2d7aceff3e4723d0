// Receive B1 and B3 checks

module rx_bip (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] word,
  input  logic [71:0] scrambled_word,
  input  logic [3:0]  row,
  input  logic [10:0] word_index,
  input  logic        in_frame,
  input  logic [71:0] spe_word,
  input  logic [8:0]  spe_mask,
  input  logic        spe_first,
  input  logic        poh_valid,
  input  logic [3:0]  poh_lane,
  input  logic [3:0]  poh_row,
  input  logic        pointer_normal,
  output logic [3:0]  b1_errors,
  output logic        b1_valid,
  output logic [3:0]  b3_errors,
  output logic        b3_valid
);

  localparam logic [10:0] LAST_OVERHEAD_WORD = 11'd63;
  localparam logic [3:0]  B1_ROW = 4'd1;
  localparam logic [3:0]  B3_POH_ROW = 4'd1;

  logic [7:0] b1_word_parity;
  logic [127:0] spe_lanes;
  logic       b1_frame_start;
  logic       b1_strobe;
  logic [7:0] b1_received;
  logic [7:0] b1_accumulator;
  logic [7:0] b1_result;
  logic       b1_frame_checked;
  logic       b1_result_checked;
  logic       b1_compare;
  logic [7:0] b1_difference;
  logic       b1_difference_valid;

  logic [8:0] previous_lanes;
  logic [7:0] previous_parity;
  logic [7:0] current_parity;
  logic [7:0] b3_previous_parity;
  logic [7:0] b3_current_parity;
  logic       b3_first;
  logic       b3_normal;
  logic       b3_strobe;
  logic [7:0] b3_received;
  logic [7:0] b3_accumulator;
  logic [7:0] b3_result;
  logic       spe_normal;
  logic       b3_result_checked;
  logic [7:0] b3_difference;
  logic       b3_difference_valid;

  // Fold each scrambled word into one byte and pick up the received B1
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b1_word_parity <= '0;
      b1_frame_start <= 1'b0;
      b1_strobe <= 1'b0;
      b1_received <= '0;
    end else begin
      b1_word_parity <= scrambled_word[71:64] ^ scrambled_word[63:56] ^ scrambled_word[55:48]
                      ^ scrambled_word[47:40] ^ scrambled_word[39:32] ^ scrambled_word[31:24]
                      ^ scrambled_word[23:16] ^ scrambled_word[15:8] ^ scrambled_word[7:0];
      b1_frame_start <= row == '0 && word_index == '0;
      b1_strobe <= row == B1_ROW && word_index == '0 && in_frame;
      b1_received <= word[71:64];
    end
  end

  // Mark frames that were in frame from their start
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b1_frame_checked <= 1'b0;
    end else if (row == '0 && word_index == LAST_OVERHEAD_WORD) begin
      b1_frame_checked <= in_frame;
    end
  end

  // Accumulate B1 and close it at the frame start
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b1_accumulator <= '0;
      b1_result <= '0;
      b1_result_checked <= 1'b0;
    end else if (b1_frame_start) begin
      b1_accumulator <= b1_word_parity;
      b1_result <= b1_accumulator;
      b1_result_checked <= b1_frame_checked;
    end else begin
      b1_accumulator <= b1_accumulator ^ b1_word_parity;
    end
  end

  // Compare B1 and count the differing bits
  assign b1_compare = b1_strobe && b1_result_checked;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b1_difference <= '0;
      b1_difference_valid <= 1'b0;
      b1_errors <= '0;
      b1_valid <= 1'b0;
    end else begin
      b1_difference <= b1_result ^ b1_received;
      b1_difference_valid <= b1_compare;
      b1_errors <= 4'(b1_difference[0]) + 4'(b1_difference[1]) + 4'(b1_difference[2]) + 4'(b1_difference[3])
                 + 4'(b1_difference[4]) + 4'(b1_difference[5]) + 4'(b1_difference[6]) + 4'(b1_difference[7]);
      b1_valid <= b1_difference_valid;
    end
  end

  // Pad the word to sixteen lanes, so that a lane number above 8 reads zero
  assign spe_lanes = {spe_word, 56'd0};

  // Split the word at J1 between the previous and the current SPE
  always_comb begin
    previous_lanes = '0;
    previous_parity = '0;
    current_parity = '0;
    for (int lane = 0; lane < 9; lane++) begin
      previous_lanes[8 - lane] = spe_first && 4'(lane) < poh_lane;
      if (spe_mask[8 - lane] && previous_lanes[8 - lane]) begin
        previous_parity = previous_parity ^ spe_word[71 - 8 * lane -: 8];
      end
      if (spe_mask[8 - lane] && !previous_lanes[8 - lane]) begin
        current_parity = current_parity ^ spe_word[71 - 8 * lane -: 8];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b3_previous_parity <= '0;
      b3_current_parity <= '0;
      b3_first <= 1'b0;
      b3_normal <= 1'b0;
      b3_strobe <= 1'b0;
      b3_received <= '0;
    end else begin
      b3_previous_parity <= previous_parity;
      b3_current_parity <= current_parity;
      b3_first <= spe_first;
      b3_normal <= pointer_normal;
      b3_strobe <= poh_valid && poh_row == B3_POH_ROW && pointer_normal;
      b3_received <= spe_lanes[127 - 8 * poh_lane -: 8];
    end
  end

  // Accumulate B3 and close it at J1
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b3_accumulator <= '0;
      b3_result <= '0;
      spe_normal <= 1'b0;
      b3_result_checked <= 1'b0;
    end else if (b3_first) begin
      b3_accumulator <= b3_current_parity;
      b3_result <= b3_accumulator ^ b3_previous_parity;
      spe_normal <= b3_normal;
      b3_result_checked <= spe_normal && b3_normal;
    end else begin
      b3_accumulator <= b3_accumulator ^ b3_current_parity;
      if (!b3_normal) begin
        spe_normal <= 1'b0;
      end
    end
  end

  // Compare B3 and count the differing bits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b3_difference <= '0;
      b3_difference_valid <= 1'b0;
      b3_errors <= '0;
      b3_valid <= 1'b0;
    end else begin
      b3_difference <= b3_result ^ b3_received;
      b3_difference_valid <= b3_strobe && b3_result_checked;
      b3_errors <= 4'(b3_difference[0]) + 4'(b3_difference[1]) + 4'(b3_difference[2]) + 4'(b3_difference[3])
                 + 4'(b3_difference[4]) + 4'(b3_difference[5]) + 4'(b3_difference[6]) + 4'(b3_difference[7]);
      b3_valid <= b3_difference_valid;
    end
  end

endmodule
