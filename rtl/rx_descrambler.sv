// Receive descrambler

module rx_descrambler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] aligned_word,
  input  logic [3:0]  aligned_row,
  input  logic [10:0] aligned_word_index,
  input  logic        aligned_in_frame,
  output logic [71:0] word,
  output logic [71:0] scrambled_word,
  output logic [3:0]  row,
  output logic [10:0] word_index,
  output logic        in_frame
);

  // Taps of x^7 + x^6 + 1 over one 72-bit word, each as a mask of the starting state
  function automatic logic [78:0][6:0] sequence_taps();
    logic [78:0][6:0] taps;
    logic [6:0][6:0]  state;
    logic [6:0]       feedback;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      state[bit_index] = 7'b1 << bit_index;
    end
    for (int step = 0; step < 72; step++) begin
      taps[78 - step] = state[6];
      feedback = state[6] ^ state[5];
      for (int bit_index = 6; bit_index > 0; bit_index--) begin
        state[bit_index] = state[bit_index - 1];
      end
      state[0] = feedback;
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      taps[bit_index] = state[bit_index];
    end
    return taps;
  endfunction

  localparam logic [78:0][6:0] TAPS = sequence_taps();
  localparam logic [6:0]       SEED = 7'h7F;
  localparam logic [10:0]      LAST_OVERHEAD_WORD = 11'd63;

  logic [71:0] keystream;
  logic [6:0]  state;
  logic [71:0] keystream_next;
  logic [6:0]  state_next;
  logic [71:0] first_keystream;
  logic [6:0]  first_state;
  logic        overhead;

  // Expand the state into a word of sequence and the state one word on
  always_comb begin
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      keystream_next[bit_index] = ^(state & TAPS[bit_index + 7]);
      first_keystream[bit_index] = ^(SEED & TAPS[bit_index + 7]);
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      state_next[bit_index] = ^(state & TAPS[bit_index]);
      first_state[bit_index] = ^(SEED & TAPS[bit_index]);
    end
  end

  // Restart the sequence at row 0, word 64
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      keystream <= '0;
      state <= '0;
    end else if (aligned_row == '0 && aligned_word_index == LAST_OVERHEAD_WORD) begin
      keystream <= first_keystream;
      state <= first_state;
    end else begin
      keystream <= keystream_next;
      state <= state_next;
    end
  end

  // Leave the section overhead of row 0 as received
  assign overhead = aligned_row == '0 && aligned_word_index <= LAST_OVERHEAD_WORD;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
      scrambled_word <= '0;
      row <= '0;
      word_index <= '0;
      in_frame <= 1'b0;
    end else begin
      word <= overhead ? aligned_word : aligned_word ^ keystream;
      scrambled_word <= aligned_word;
      row <= aligned_row;
      word_index <= aligned_word_index;
      in_frame <= aligned_in_frame;
    end
  end

endmodule
