// Saturation properties of the line test pattern error counter
//
// Bound into the patched RTL for a proof by induction. Each property compares a register with the value that the
// Galibier-WIS interface (Line test pattern, Registers) gives it from its value and inputs one clock before: no
// increment is lost below saturation, the count stops at its maximum, and an increment at the clearing edge is kept.

// The 32-bit WC error counter of the hclk register block
module pattern_regs_saturation (
  input logic        clock,
  input logic        reset_n,
  input logic        clear_errors,
  input logic [21:0] increment,
  input logic [31:0] count
);

  logic        past_valid = 1'b0;
  logic        last_reset_n;
  logic        last_clear;
  logic [21:0] last_increment;
  logic [31:0] last_count;
  logic [32:0] expected_total;

  always_ff @(posedge clock) begin
    past_valid <= 1'b1;
    last_reset_n <= reset_n;
    last_clear <= clear_errors;
    last_increment <= increment;
    last_count <= count;
  end

  assign expected_total = {1'b0, last_count} + {11'd0, last_increment};

  // The proof starts from reset, as the block does
  always_comb begin
    if (!past_valid) begin
      starts_in_reset: assume (!reset_n);
    end
    if (past_valid && last_reset_n && reset_n) begin
      if (last_clear) begin
        counter_keeps_increment_at_clear: assert (count == {10'd0, last_increment});
      end else if (expected_total[32]) begin
        counter_saturates: assert (count == 32'hFFFF_FFFF);
      end else begin
        counter_loses_nothing: assert (count == expected_total[31:0]);
      end
    end
  end

endmodule

bind wis_pattern_regs pattern_regs_saturation u_saturation (.*);
