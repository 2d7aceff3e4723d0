// Transmit B2

module tx_b2 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [71:0] word,
  input  logic [5:0]  word_phase,
  input  logic        word_covered,
  input  logic        word_last,
  input  logic [4:0]  insert_word,
  output logic [71:0] insert_bytes
);

  // Each quarter holds 48 bytes, which 18 phases of the 64-word cycle reach
  localparam int QUARTERS = 4;
  localparam int QUARTER_BYTES = 48;
  localparam int QUARTER_SLOTS = 18;
  localparam int INSERT_WORDS = 32;

  // Phase at which the lanes of a slot hit the quarter
  // Lane 3b + r of the word in phase p lands on byte 3a + r with a = 3p + b (mod 64), and 43 is the inverse of 3 modulo 64.
  function automatic logic [5:0] slot_phase(int quarter, int slot);
    return 6'((43 * (16 * quarter - 2 + slot + 64)) % 64);
  endfunction

  logic [QUARTERS-1:0][71:0]              quarter_word;
  logic [QUARTERS-1:0][QUARTER_SLOTS-1:0] quarter_strobe;
  logic [QUARTERS-1:0]                    quarter_last;
  logic                                   result_clock;
  logic [QUARTERS-1:0][383:0]             accumulator;
  logic [QUARTERS-1:0][383:0]             contribution;
  logic [QUARTERS-1:0][383:0]             frame_sum;
  logic [QUARTERS-1:0][383:0]             result;
  logic [1535:0] result_bytes;
  logic [INSERT_WORDS*72-1:0] padded_result;

  // Gate the result clock to the last word of a frame, from the first quarter's copy because every copy holds the same value
  wis_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (quarter_last[0]),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  // Register the word and its strobes once per quarter
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        quarter_word[quarter] <= 72'd0;
        quarter_strobe[quarter] <= '0;
        quarter_last[quarter] <= 1'b0;
      end else begin
        quarter_word[quarter] <= word;
        quarter_last[quarter] <= word_last;
        for (int slot = 0; slot < QUARTER_SLOTS; slot++) begin
          quarter_strobe[quarter][slot] <= word_covered & (word_phase == slot_phase(quarter, slot));
        end
      end
    end

    // Pick each byte's lane from the strobes
    for (genvar offset = 0; offset < QUARTER_BYTES; offset++) begin : g_byte
      localparam int RESIDUE = offset % 3;
      localparam int GROUP_SLOT = offset / 3 + 2;

      assign contribution[quarter][383-8*offset -: 8] =
          ({8{quarter_strobe[quarter][GROUP_SLOT]}} & quarter_word[quarter][71-8*RESIDUE -: 8])
        | ({8{quarter_strobe[quarter][GROUP_SLOT-1]}} & quarter_word[quarter][47-8*RESIDUE -: 8])
        | ({8{quarter_strobe[quarter][GROUP_SLOT-2]}} & quarter_word[quarter][23-8*RESIDUE -: 8]);
    end

    // Accumulate, and start again after the last word
    assign frame_sum[quarter] = accumulator[quarter] ^ contribution[quarter];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        accumulator[quarter] <= '0;
      end else if (quarter_last[quarter]) begin
        accumulator[quarter] <= '0;
      end else begin
        accumulator[quarter] <= frame_sum[quarter];
      end
    end

    // Load the result once per frame
    always_ff @(posedge result_clock or negedge reset_n) begin
      if (!reset_n) begin
        result[quarter] <= '0;
      end else begin
        result[quarter] <= frame_sum[quarter];
      end
    end

    assign result_bytes[1535-384*quarter -: 384] = result[quarter];
  end

  // Select the nine bytes of one inserted word
  // Pad the 192 bytes to 32 words, so that every value of the select reads a defined word.
  assign padded_result = {result_bytes, {(INSERT_WORDS * 72 - 1536){1'b0}}};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      insert_bytes <= 72'd0;
    end else begin
      insert_bytes <= padded_result[INSERT_WORDS*72-1-72*insert_word -: 72];
    end
  end

endmodule
