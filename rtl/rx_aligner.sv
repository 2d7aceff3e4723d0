// Receive aligner

module rx_aligner (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] line_word,
  input  logic [71:0] previous_word,
  input  logic [8:0]  byte_select,
  input  logic [7:0]  bit_select,
  input  logic [3:0]  window_row,
  input  logic [10:0] window_word_index,
  input  logic        window_in_frame,
  output logic [71:0] aligned_word,
  output logic [3:0]  aligned_row,
  output logic [10:0] aligned_word_index,
  output logic        aligned_in_frame
);

  // The bit shift is held once for each third of the word to keep its fanout local
  localparam int THIRDS = 3;

  logic [143:1]           window;
  logic [78:0]            coarse_word;
  logic [78:0]            coarse_next;
  logic [THIRDS-1:0][7:0] coarse_bit_select;
  logic [71:0]            fine_next;
  logic [3:0]             coarse_row;
  logic [10:0]            coarse_word_index;
  logic                   coarse_in_frame;

  assign window = {previous_word, line_word[71:1]};

  // Shift by whole bytes
  always_comb begin
    coarse_next = '0;
    for (int shift = 0; shift < 9; shift++) begin
      coarse_next = coarse_next | ({79{byte_select[shift]}} & window[143 - 8 * shift -: 79]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      coarse_word <= '0;
      coarse_bit_select <= '0;
      coarse_row <= '0;
      coarse_word_index <= '0;
      coarse_in_frame <= 1'b0;
    end else begin
      coarse_word <= coarse_next;
      coarse_bit_select <= {THIRDS{bit_select}};
      coarse_row <= window_row;
      coarse_word_index <= window_word_index;
      coarse_in_frame <= window_in_frame;
    end
  end

  // Shift by the remaining bits
  always_comb begin
    fine_next = '0;
    for (int third = 0; third < THIRDS; third++) begin
      for (int shift = 0; shift < 8; shift++) begin
        fine_next[71 - 24 * third -: 24] = fine_next[71 - 24 * third -: 24]
          | ({24{coarse_bit_select[third][shift]}} & coarse_word[78 - shift - 24 * third -: 24]);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aligned_word <= '0;
      aligned_row <= '0;
      aligned_word_index <= '0;
      aligned_in_frame <= 1'b0;
    end else begin
      aligned_word <= fine_next;
      aligned_row <= coarse_row;
      aligned_word_index <= coarse_word_index;
      aligned_in_frame <= coarse_in_frame;
    end
  end

endmodule
