// Scan flop models

`timescale 1ns/10ps

// The kit's own flop models switch Q in the time step of the clock edge. Behind a clock gate or a tree
// buffer a flop can then take its neighbour's new value, depending on how a simulator orders events.
// These give Q 100 ps and keep the kit's four-state tables (sg13g2_udp.v, read in place).

`celldefine
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire data;
  wire reset;
  wire state;

  // Select scan data
  ihp_mux2 (data, D, SCD, SCE);

  // Store with asynchronous reset
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);

  // Drive Q after the edge
  buf #0.1 (Q, state);
endmodule
`endcelldefine

`celldefine
module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule
`endcelldefine
