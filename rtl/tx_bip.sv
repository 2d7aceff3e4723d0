// Transmit B1 and B3

module tx_bip (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] spe_word,
  input  logic        spe_valid,
  input  logic        spe_last,
  input  logic [71:0] line_word,
  input  logic        line_last,
  output logic [7:0]  b1,
  output logic [7:0]  b3
);

  function automatic logic [7:0] fold_lanes(logic [71:0] word);
    logic [7:0] parity;
    parity = 8'd0;
    for (int lane = 0; lane < 9; lane++) begin
      parity ^= word[71-8*lane -: 8];
    end
    return parity;
  endfunction

  logic [7:0] spe_fold;
  logic       spe_fold_last;
  logic [7:0] spe_sum;
  logic [7:0] line_fold;
  logic       line_fold_last;
  logic [7:0] line_sum;

  // Fold each word to one byte
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      spe_fold <= 8'd0;
      spe_fold_last <= 1'b0;
      line_fold <= 8'd0;
      line_fold_last <= 1'b0;
    end else begin
      spe_fold <= spe_valid ? fold_lanes(spe_word) : 8'd0;
      spe_fold_last <= spe_last;
      line_fold <= fold_lanes(line_word);
      line_fold_last <= line_last;
    end
  end

  // Sum the SPE before scrambling
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      spe_sum <= 8'd0;
      b3 <= 8'd0;
    end else if (spe_fold_last) begin
      spe_sum <= 8'd0;
      b3 <= spe_sum ^ spe_fold;
    end else begin
      spe_sum <= spe_sum ^ spe_fold;
    end
  end

  // Sum the frame after scrambling
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_sum <= 8'd0;
      b1 <= 8'd0;
    end else if (line_fold_last) begin
      line_sum <= 8'd0;
      b1 <= line_sum ^ line_fold;
    end else begin
      line_sum <= line_sum ^ line_fold;
    end
  end

endmodule
