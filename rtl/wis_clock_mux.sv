// Test clock mux

module wis_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  // Select the test clock in test mode
  sg13g2_mux2_2 u_cell (
    .X  (clock),
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (test_mode)
  );

endmodule
