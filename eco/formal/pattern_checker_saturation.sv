// Saturation properties of the line test pattern error sum
//
// Bound into the patched RTL for a proof by induction. Each property compares a register with the value that the
// Galibier-WIS interface (Line test pattern, Registers) gives it from its value and inputs one clock before: no
// increment is lost below saturation, the count stops at its maximum, and an increment at the launching edge starts
// the next sum.

// The 22-bit error sum of the rx_clk checker, which is split into a 7-bit add and a 15-bit increment
module pattern_checker_saturation (
  input logic        clock,
  input logic        reset_n,
  input logic        launch,
  input logic [6:0]  word_errors,
  input logic [21:0] sum,
  input logic [21:0] held_errors
);

  logic        past_valid = 1'b0;
  logic        last_reset_n;
  logic        last_launch;
  logic [6:0]  last_word_errors;
  logic [21:0] last_sum;
  logic [22:0] expected_total;

  always_ff @(posedge clock) begin
    past_valid <= 1'b1;
    last_reset_n <= reset_n;
    last_launch <= launch;
    last_word_errors <= word_errors;
    last_sum <= sum;
  end

  assign expected_total = {1'b0, last_sum} + {16'd0, last_word_errors};

  // The proof starts from reset, as the block does
  always_comb begin
    if (!past_valid) begin
      starts_in_reset: assume (!reset_n);
    end
    if (past_valid && reset_n) begin
      word_errors_within_word: assert (word_errors <= 7'd72);
    end
    if (past_valid && last_reset_n && reset_n) begin
      if (last_launch) begin
        sum_restarts_with_word: assert (sum == {15'd0, last_word_errors});
        held_sum_taken: assert (held_errors == last_sum);
      end else if (expected_total[22]) begin
        sum_saturates: assert (sum == 22'h3F_FFFF);
      end else begin
        sum_loses_nothing: assert (sum == expected_total[21:0]);
      end
    end
  end

endmodule

bind rx_pattern_checker pattern_checker_saturation u_saturation (.*);
