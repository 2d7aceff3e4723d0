// Reset synchroniser

module wis_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic       reset_n;
  logic [1:0] stage;

  // Hold the chain out of reset in test mode
  assign reset_n = reset_in_n | test_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Force the output inactive in test mode
  assign reset_out_n = stage[1] | test_mode;

endmodule
