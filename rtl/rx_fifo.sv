// Receive rate FIFO

module rx_fifo (
  input  logic         write_clock,
  input  logic         write_reset_n,
  input  logic         fifo_write_enable,
  input  logic [127:0] fifo_write_data,
  output logic         fifo_write_ready,
  input  logic         read_clock,
  input  logic         read_reset_n,
  output logic [127:0] pcs_rx_data,
  output logic         pcs_rx_valid
);

  localparam int MACROS = 4;
  localparam logic [8:0] WRITE_LIMIT = 9'd248;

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

  // Write side, rx_clk
  logic       write_flushing;
  logic       write_hold;
  logic [2:0] write_hold_delay;
  logic       write_acknowledge;
  logic       write_accept;
  logic [8:0] write_count;
  logic [8:0] write_level;
  logic       write_commit;
  logic [8:0] committed_count;
  logic [8:0] committed_count_next;
  logic [8:0] write_gray;
  logic [8:0] read_gray_synced;
  logic [8:0] read_copy;
  logic       read_flushing_seen;
  logic       read_acknowledge_seen;

  logic [MACROS-1:0]       macro_write_enable;
  logic [MACROS-1:0][7:0]  macro_write_address;
  logic [MACROS-1:0][31:0] macro_write_data;

  // Read side, pcs_clk
  logic       read_flushing;
  logic       read_hold;
  logic       read_hold_delay;
  logic       read_acknowledge;
  logic       read_issue;
  logic [8:0] read_count;
  logic       read_started;
  logic       read_sampled;
  logic       read_captured;
  logic [8:0] released_count;
  logic [8:0] released_count_next;
  logic [8:0] read_gray;
  logic [8:0] write_gray_synced;
  logic [8:0] write_copy;
  logic       write_flushing_seen;
  logic       write_acknowledge_seen;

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
  assign write_hold = write_flushing || read_flushing_seen;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_flushing <= 1'b1;
    end else if (read_acknowledge_seen) begin
      write_flushing <= 1'b0;
    end
  end

  // Delay the hold behind the ready flag
  // The writer decides a word one cycle after it sees fifo_write_ready, and the word arrives one cycle later, so the
  // pointers are cleared two cycles after ready falls. Every word sent while ready was high is then taken.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_hold_delay <= 3'b111;
      write_acknowledge <= 1'b0;
    end else begin
      write_hold_delay <= {write_hold_delay[1:0], write_hold};
      write_acknowledge <= read_flushing_seen && write_hold_delay[2];
    end
  end

  // Count words at the FIFO input
  assign write_accept = fifo_write_enable && !write_hold_delay[1];

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_count <= '0;
      write_commit <= 1'b0;
    end else begin
      write_count <= write_hold_delay[1] ? 9'd0 : write_count + 9'(write_accept);
      write_commit <= write_accept;
    end
  end

  // Register every macro input beside its macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_write_port
    always_ff @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        macro_write_enable[macro] <= 1'b0;
        macro_write_address[macro] <= '0;
        macro_write_data[macro] <= '0;
      end else begin
        macro_write_enable[macro] <= write_accept;
        macro_write_address[macro] <= write_count[7:0];
        macro_write_data[macro] <= fifo_write_data[127-32*macro -: 32];
      end
    end
  end

  // Publish the write pointer at the edge that writes the macros
  assign committed_count_next = write_hold_delay[1] ? 9'd0 : committed_count + 9'(write_commit);

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      committed_count <= '0;
      write_gray <= '0;
    end else begin
      committed_count <= committed_count_next;
      write_gray <= binary_to_gray(committed_count_next);
    end
  end

  // Compute the write-side level
  // The level counts words from the FIFO input on, so it includes the words still on their way to the macros.
  assign write_level = write_count - read_copy;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      read_copy <= '0;
      fifo_write_ready <= 1'b0;
    end else begin
      read_copy <= write_hold ? 9'd0 : gray_to_binary(read_gray_synced);
      fifo_write_ready <= !write_hold && write_level < WRITE_LIMIT;
    end
  end

  // Flush the read side until the write side acknowledges
  assign read_hold = read_flushing || write_flushing_seen;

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
      read_hold_delay <= 1'b1;
      read_acknowledge <= 1'b0;
    end else begin
      read_hold_delay <= read_hold;
      read_acknowledge <= write_flushing_seen && read_hold_delay;
    end
  end

  // Read whenever the FIFO holds a word
  assign read_issue = !read_hold && write_copy != read_count;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_copy <= '0;
      read_count <= '0;
      read_started <= 1'b0;
      read_sampled <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      write_copy <= read_hold ? 9'd0 : gray_to_binary(write_gray_synced);
      read_count <= read_hold ? 9'd0 : read_count + 9'(read_issue);
      read_started <= read_issue;
      read_sampled <= read_started && !read_hold;
      read_captured <= read_sampled && !read_hold;
    end
  end

  // Register every macro input beside its macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_port
    always_ff @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        macro_read_enable[macro] <= 1'b0;
        macro_read_address[macro] <= '0;
      end else begin
        macro_read_enable[macro] <= read_issue;
        macro_read_address[macro] <= read_count[7:0];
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

  // Publish the read pointer at the edge that reads the macros
  assign released_count_next = read_hold ? 9'd0 : released_count + 9'(read_started);

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      released_count <= '0;
      read_gray <= '0;
    end else begin
      released_count <= released_count_next;
      read_gray <= binary_to_gray(released_count_next);
    end
  end

  // Capture the read data beside each macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_capture
    always_ff @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        captured_data[macro] <= '0;
      end else if (read_sampled) begin
        captured_data[macro] <= macro_read_data[macro];
      end
    end
  end

  // Drive the PCS port
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      pcs_rx_data <= '0;
      pcs_rx_valid <= 1'b0;
    end else begin
      pcs_rx_valid <= read_captured && !read_hold;
      if (read_captured) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          pcs_rx_data[127-32*macro -: 32] <= captured_data[macro];
        end
      end
    end
  end

endmodule
