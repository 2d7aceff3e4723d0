// Transmit rate FIFO

module tx_fifo (
  input  logic         write_clock,
  input  logic         write_reset_n,
  input  logic         fifo_write_enable,
  input  logic [127:0] fifo_write_data,
  output logic [8:0]   fifo_write_level,
  output logic         fifo_write_ready,
  input  logic         read_clock,
  input  logic         read_reset_n,
  input  logic         fifo_read_request,
  output logic [127:0] fifo_read_data,
  output logic         fifo_read_valid,
  output logic [8:0]   fifo_read_level,
  output logic         fifo_read_flushing
);

  localparam int MACROS = 4;

  function automatic logic [8:0] gray_to_binary(logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [8:0] binary_to_gray(logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Write side, pcs_clk
  logic       write_flushing;
  logic       write_hold;
  logic       write_accept;
  logic [8:0] write_count;
  logic [8:0] write_count_next;
  logic       write_commit;
  logic [8:0] committed_count;
  logic [8:0] committed_count_next;
  logic [8:0] write_gray;
  logic [8:0] read_gray_synced;
  logic [8:0] read_copy;
  logic       read_flushing_seen;
  logic       read_acknowledge_seen;
  logic       write_acknowledge_stage;
  logic       write_acknowledge;

  logic [MACROS-1:0]       macro_write_enable;
  logic [MACROS-1:0][7:0]  macro_write_address;
  logic [MACROS-1:0][31:0] macro_write_data;

  // Read side, tx_clk
  logic       read_flushing;
  logic       read_hold;
  logic       request_accept;
  logic       read_issue;
  logic       read_sampled;
  logic [8:0] read_pointer;
  logic [8:0] released_count;
  logic [8:0] released_count_next;
  logic [8:0] read_gray;
  logic [8:0] write_gray_synced;
  logic [8:0] write_copy;
  logic       write_flushing_seen;
  logic       write_acknowledge_seen;
  logic       read_acknowledge_stage;
  logic       read_acknowledge;

  logic [MACROS-1:0]       macro_read_enable;
  logic [MACROS-1:0][7:0]  macro_read_address;
  logic [MACROS-1:0][31:0] macro_read_data;
  logic [MACROS-1:0][31:0] captured_data;

  // Synchronise the other side's flush and acknowledge
  wis_sync u_read_flushing_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_flushing),
    .data_out (read_flushing_seen)
  );

  wis_sync u_read_acknowledge_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_acknowledge),
    .data_out (read_acknowledge_seen)
  );

  wis_sync u_write_flushing_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_flushing),
    .data_out (write_flushing_seen)
  );

  wis_sync u_write_acknowledge_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_acknowledge),
    .data_out (write_acknowledge_seen)
  );

  // Synchronise the Gray pointers
  // A reset tears the pointer of its own side. The pointers take one stage more than the flush flags, so the other
  // side is holding before a torn value can come out of its synchroniser.
  wis_sync #(.WIDTH(9), .STAGES(3)) u_read_gray_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  wis_sync #(.WIDTH(9), .STAGES(3)) u_write_gray_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Flush the write side until the read side acknowledges
  assign write_hold = write_flushing | read_flushing_seen;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_flushing <= 1'b1;
    end else if (read_acknowledge_seen) begin
      write_flushing <= 1'b0;
    end
  end

  // Acknowledge a read-side flush one cycle after the write pointers are zero
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_acknowledge_stage <= 1'b0;
      write_acknowledge <= 1'b0;
    end else begin
      write_acknowledge_stage <= read_flushing_seen;
      write_acknowledge <= write_acknowledge_stage;
    end
  end

  // Count words at the FIFO input
  assign write_accept = fifo_write_enable & ~write_hold;
  assign write_count_next = write_count + {8'd0, write_accept};

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_count <= 9'd0;
      write_commit <= 1'b0;
    end else begin
      write_count <= write_hold ? 9'd0 : write_count_next;
      write_commit <= write_accept;
    end
  end

  // Register every macro input beside its macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_write_port
    always_ff @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        macro_write_enable[macro] <= 1'b0;
        macro_write_address[macro] <= 8'd0;
        macro_write_data[macro] <= 32'd0;
      end else begin
        macro_write_enable[macro] <= write_accept;
        macro_write_address[macro] <= write_count[7:0];
        macro_write_data[macro] <= fifo_write_data[127-32*macro -: 32];
      end
    end
  end

  // Publish the write pointer at the edge that writes the macros
  assign committed_count_next = committed_count + {8'd0, write_commit};

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      committed_count <= 9'd0;
      write_gray <= 9'd0;
    end else begin
      committed_count <= write_hold ? 9'd0 : committed_count_next;
      write_gray <= write_hold ? 9'd0 : binary_to_gray(committed_count_next);
    end
  end

  // Compute the write-side level
  // The copy and the level are both cleared while flushing, so a pointer that the other side's reset tore is never seen.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      read_copy <= 9'd0;
      fifo_write_level <= 9'd0;
    end else begin
      read_copy <= write_hold ? 9'd0 : gray_to_binary(read_gray_synced);
      fifo_write_level <= write_hold ? 9'd0 : write_count_next - read_copy;
    end
  end

  assign fifo_write_ready = ~write_hold;

  // Flush the read side until the write side acknowledges
  assign read_hold = read_flushing | write_flushing_seen;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_flushing <= 1'b1;
    end else if (write_acknowledge_seen) begin
      read_flushing <= 1'b0;
    end
  end

  // Acknowledge a write-side flush one cycle after the read pointers are zero
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_acknowledge_stage <= 1'b0;
      read_acknowledge <= 1'b0;
    end else begin
      read_acknowledge_stage <= write_flushing_seen;
      read_acknowledge <= read_acknowledge_stage;
    end
  end

  // Take a read request
  assign request_accept = fifo_read_request & ~read_hold;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_issue <= 1'b0;
      read_sampled <= 1'b0;
      fifo_read_valid <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      read_issue <= request_accept;
      read_sampled <= read_issue & ~read_hold;
      fifo_read_valid <= read_sampled & ~read_hold;
      read_pointer <= read_hold ? 9'd0 : read_pointer + {8'd0, request_accept};
    end
  end

  // Register every macro input beside its macro
  // Each address copy already holds the next entry, so only the enable depends on this cycle's request.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_port
    always_ff @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        macro_read_enable[macro] <= 1'b0;
        macro_read_address[macro] <= 8'd0;
      end else begin
        macro_read_enable[macro] <= request_accept;
        if (read_hold) begin
          macro_read_address[macro] <= 8'd0;
        end else if (macro_read_enable[macro]) begin
          macro_read_address[macro] <= macro_read_address[macro] + 8'd1;
        end
      end
    end
  end

  // Store the words
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    wis_sram_2p u_sram (
      .write_clock   (write_clock),
      .write_enable  (macro_write_enable[macro]),
      .write_address (macro_write_address[macro]),
      .write_data    (macro_write_data[macro]),
      .read_clock    (read_clock),
      .read_enable   (macro_read_enable[macro]),
      .read_address  (macro_read_address[macro]),
      .read_data     (macro_read_data[macro])
    );
  end

  // Capture the read data beside each macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_capture
    always_ff @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        captured_data[macro] <= 32'd0;
      end else begin
        captured_data[macro] <= macro_read_data[macro];
      end
    end

    assign fifo_read_data[127-32*macro -: 32] = captured_data[macro];
  end

  // Publish the read pointer at the edge that reads the macros
  assign released_count_next = released_count + {8'd0, read_issue};

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      released_count <= 9'd0;
      read_gray <= 9'd0;
    end else begin
      released_count <= read_hold ? 9'd0 : released_count_next;
      read_gray <= read_hold ? 9'd0 : binary_to_gray(released_count_next);
    end
  end

  // Compute the read-side level
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_copy <= 9'd0;
      fifo_read_level <= 9'd0;
    end else begin
      write_copy <= read_hold ? 9'd0 : gray_to_binary(write_gray_synced);
      fifo_read_level <= read_hold ? 9'd0 : write_copy - read_pointer;
    end
  end

  assign fifo_read_flushing = read_hold;

endmodule
