// Transmit PCS gearbox

module tx_pcs_gearbox (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [131:0] pcs_tx_data,
  input  logic         pcs_tx_valid,
  output logic         pcs_tx_ready,
  output logic         fifo_write_enable,
  output logic [127:0] fifo_write_data,
  input  logic [8:0]   fifo_write_level,
  input  logic         fifo_write_ready
);

  // Leave room for the words in flight
  localparam logic [8:0] LEVEL_LIMIT = 9'd248;

  logic         accept;
  logic         ready_next;
  logic [4:0]   transfer_count;
  logic [131:0] input_data;
  logic         input_valid;
  logic [5:0]   residue_nibbles;
  logic [127:0] residue;
  logic [127:0] residue_mask;
  logic [131:0] rotate_by_1;
  logic [131:0] rotate_by_2;
  logic [131:0] rotate_by_4;
  logic [131:0] rotate_by_8;
  logic [131:0] rotate_by_16;
  logic [131:0] rotated;
  logic         residue_full;

  // Accept a transfer
  assign accept = pcs_tx_valid & pcs_tx_ready;

  // Drop ready after every 32nd transfer, near full and while the FIFO flushes
  assign ready_next = fifo_write_ready
                    & (fifo_write_level < LEVEL_LIMIT)
                    & ~(accept & (transfer_count == 5'd31));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pcs_tx_ready <= 1'b0;
      transfer_count <= 5'd0;
    end else begin
      pcs_tx_ready <= ready_next;
      if (!fifo_write_ready) begin
        transfer_count <= 5'd0;
      end else if (accept) begin
        transfer_count <= transfer_count + 5'd1;
      end
    end
  end

  // Register the transfer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_data <= '0;
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept & fifo_write_ready;
      if (accept) begin
        input_data <= pcs_tx_data;
      end
    end
  end

  // Rotate the transfer right by one nibble more than the residue holds
  // The 33-nibble rotation leaves the new residue in the leading nibbles and the rest of the word behind it.
  assign rotate_by_1 = {input_data[3:0], input_data[131:4]};
  assign rotate_by_2 = residue_nibbles[0] ? {rotate_by_1[3:0], rotate_by_1[131:4]} : rotate_by_1;
  assign rotate_by_4 = residue_nibbles[1] ? {rotate_by_2[7:0], rotate_by_2[131:8]} : rotate_by_2;
  assign rotate_by_8 = residue_nibbles[2] ? {rotate_by_4[15:0], rotate_by_4[131:16]} : rotate_by_4;
  assign rotate_by_16 = residue_nibbles[3] ? {rotate_by_8[31:0], rotate_by_8[131:32]} : rotate_by_8;
  assign rotated = residue_nibbles[4] ? {rotate_by_16[63:0], rotate_by_16[131:64]} : rotate_by_16;

  // Mark the nibbles that the residue fills
  always_comb begin
    for (int nibble = 0; nibble < 32; nibble++) begin
      residue_mask[127-4*nibble -: 4] = {4{6'(nibble) < residue_nibbles}};
    end
  end

  // Merge the residue with the new transfer
  assign residue_full = residue_nibbles[5];
  assign fifo_write_enable = fifo_write_ready & (input_valid | residue_full);
  assign fifo_write_data = (residue & residue_mask) | (rotated[127:0] & ~residue_mask);

  // Keep what is left over
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      residue <= '0;
      residue_nibbles <= 6'd0;
    end else begin
      if (!fifo_write_ready) begin
        residue_nibbles <= 6'd0;
      end else if (input_valid) begin
        residue <= rotated[131:4];
        residue_nibbles <= residue_nibbles + 6'd1;
      end else if (residue_full) begin
        residue_nibbles <= 6'd0;
      end
    end
  end

endmodule
