// Synchroniser

module wis_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Stage 0 is the only flop that sees the foreign signal, and the scan flow finds it by this name.
  logic [WIDTH-1:0] stage [STAGES];

  // Shift through the chain
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= data_in;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
