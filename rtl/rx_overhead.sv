// Receive overhead

module rx_overhead (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [71:0] word,
  input  logic [3:0]  row,
  input  logic [10:0] word_index,
  input  logic        in_frame,
  input  logic [71:0] spe_word,
  input  logic        poh_valid,
  input  logic [3:0]  poh_lane,
  input  logic [3:0]  poh_row,
  input  logic        pointer_normal,
  output logic        ais_l,
  output logic        rdi_l,
  output logic        rdi_p,
  output logic [7:0]  rei_l,
  output logic        rei_l_valid,
  output logic [3:0]  rei_p,
  output logic        rei_p_valid,
  output logic [7:0]  j0_byte,
  output logic        j0_valid,
  output logic [7:0]  j1_byte,
  output logic        j1_valid,
  output logic [7:0]  c2_byte,
  output logic        c2_valid
);

  // J0 and K2 are in column 384 (word 42, lane 6), M1 in column 194 (word 21, lane 5)
  localparam logic [10:0] J0_WORD = 11'd42;
  localparam logic [10:0] K2_WORD = 11'd42;
  localparam logic [10:0] M1_WORD = 11'd21;
  localparam logic [3:0]  J0_ROW = 4'd0;
  localparam logic [3:0]  K2_ROW = 4'd4;
  localparam logic [3:0]  M1_ROW = 4'd8;
  localparam logic [3:0]  J1_POH_ROW = 4'd0;
  localparam logic [3:0]  C2_POH_ROW = 4'd2;
  localparam logic [3:0]  G1_POH_ROW = 4'd3;
  localparam logic [2:0]  PERSISTENCE = 3'd5;
  localparam int          AIS_L = 0;
  localparam int          RDI_L = 1;
  localparam int          RDI_P = 2;

  logic            k2_strobe;
  logic [2:0]      k2_bits;
  logic            poh_strobe;
  logic [3:0]      poh_row_held;
  logic [7:0]      poh_byte;
  logic            g1_strobe;
  logic [2:0]      indication_strobe;
  logic [2:0]      indication_raw;
  logic [2:0]      indication;
  logic [2:0][2:0] indication_frames;
  logic [127:0]    spe_lanes;

  // Capture J0, K2 and M1 while in frame
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      j0_byte <= '0;
      j0_valid <= 1'b0;
      k2_strobe <= 1'b0;
      k2_bits <= '0;
      rei_l <= '0;
      rei_l_valid <= 1'b0;
    end else begin
      j0_valid <= in_frame && row == J0_ROW && word_index == J0_WORD;
      if (in_frame && row == J0_ROW && word_index == J0_WORD) begin
        j0_byte <= word[23:16];
      end
      k2_strobe <= in_frame && row == K2_ROW && word_index == K2_WORD;
      if (in_frame && row == K2_ROW && word_index == K2_WORD) begin
        k2_bits <= word[18:16];
      end
      rei_l_valid <= in_frame && row == M1_ROW && word_index == M1_WORD;
      if (in_frame && row == M1_ROW && word_index == M1_WORD) begin
        rei_l <= word[31:24];
      end
    end
  end

  // Pad the word to sixteen lanes, so that a lane number above 8 reads zero
  assign spe_lanes = {spe_word, 56'd0};

  // Pick the path overhead byte out of its lane
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      poh_strobe <= 1'b0;
      poh_row_held <= '0;
      poh_byte <= '0;
    end else begin
      poh_strobe <= poh_valid && pointer_normal;
      if (poh_valid) begin
        poh_row_held <= poh_row;
        poh_byte <= spe_lanes[127 - 8 * poh_lane -: 8];
      end
    end
  end

  // Hand out J1, C2 and the REI-P count of G1, where counts above 8 mean none
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      j1_byte <= '0;
      j1_valid <= 1'b0;
      c2_byte <= '0;
      c2_valid <= 1'b0;
      rei_p <= '0;
      rei_p_valid <= 1'b0;
    end else begin
      j1_valid <= poh_strobe && poh_row_held == J1_POH_ROW;
      if (poh_strobe && poh_row_held == J1_POH_ROW) begin
        j1_byte <= poh_byte;
      end
      c2_valid <= poh_strobe && poh_row_held == C2_POH_ROW;
      if (poh_strobe && poh_row_held == C2_POH_ROW) begin
        c2_byte <= poh_byte;
      end
      rei_p_valid <= g1_strobe;
      if (g1_strobe) begin
        rei_p <= poh_byte[7:4] > 4'd8 ? 4'd0 : poh_byte[7:4];
      end
    end
  end

  assign g1_strobe = poh_strobe && poh_row_held == G1_POH_ROW;

  // Integrate AIS-L, RDI-L and RDI-P over five frames in either direction
  assign indication_strobe[AIS_L] = k2_strobe;
  assign indication_raw[AIS_L] = k2_bits == 3'b111;
  assign indication_strobe[RDI_L] = k2_strobe;
  assign indication_raw[RDI_L] = k2_bits == 3'b110;
  assign indication_strobe[RDI_P] = g1_strobe;
  assign indication_raw[RDI_P] = poh_byte[3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      indication <= '0;
      indication_frames <= '0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (indication_strobe[index]) begin
          if (indication_raw[index] == indication[index]) begin
            indication_frames[index] <= '0;
          end else if (indication_frames[index] == PERSISTENCE - 3'd1) begin
            indication[index] <= indication_raw[index];
            indication_frames[index] <= '0;
          end else begin
            indication_frames[index] <= indication_frames[index] + 3'd1;
          end
        end
      end
    end
  end

  assign ais_l = indication[AIS_L];
  assign rdi_l = indication[RDI_L];
  assign rdi_p = indication[RDI_P];

endmodule
