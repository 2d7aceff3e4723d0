// Transmit frame-synchronous scrambler

module tx_scrambler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] word_in,
  input  logic        scramble_enable,
  input  logic        scramble_seed,
  output logic [71:0] word_out
);

  localparam logic [6:0] SEED = 7'h7F;

  // State bits that make up one bit of the sequence, or one bit of the state some steps later
  // Every output bit is the parity of at most seven state bits, so each one is a shallow XOR tree.
  function automatic logic [6:0] step_mask(int steps, int bit_index);
    logic [6:0][6:0] masks;
    for (int index = 0; index < 7; index++) begin
      masks[index] = 7'(1 << index);
    end
    for (int step = 0; step < steps; step++) begin
      masks = {masks[5:0], masks[6] ^ masks[5]};
    end
    return masks[bit_index];
  endfunction

  // Tabulate the masks of one word
  function automatic logic [71:0][6:0] sequence_masks();
    logic [71:0][6:0] masks;
    for (int step = 0; step < 72; step++) begin
      masks[step] = step_mask(step, 6);
    end
    return masks;
  endfunction

  function automatic logic [6:0][6:0] advance_masks();
    logic [6:0][6:0] masks;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      masks[bit_index] = step_mask(72, bit_index);
    end
    return masks;
  endfunction

  localparam logic [71:0][6:0] SEQUENCE_MASKS = sequence_masks();
  localparam logic [6:0][6:0]  ADVANCE_MASKS = advance_masks();

  logic [6:0]  state;
  logic [6:0]  word_state;
  logic [71:0] sequence_bits;
  logic [6:0]  advanced_state;

  // Spread the state over one word
  always_comb begin
    for (int step = 0; step < 72; step++) begin
      sequence_bits[71-step] = ^(word_state & SEQUENCE_MASKS[step]);
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      advanced_state[bit_index] = ^(word_state & ADVANCE_MASKS[bit_index]);
    end
  end

  // Restart the generator at the first scrambled word of a frame
  assign word_state = scramble_seed ? SEED : state;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= SEED;
    end else if (scramble_enable) begin
      state <= advanced_state;
    end
  end

  // Add the sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_out <= 72'd0;
    end else if (scramble_enable) begin
      word_out <= word_in ^ sequence_bits;
    end else begin
      word_out <= word_in;
    end
  end

endmodule
