// Receive payload extraction

module rx_payload (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [71:0]  spe_word,
  input  logic [8:0]   spe_mask,
  input  logic         spe_first,
  input  logic         poh_valid,
  input  logic [3:0]   poh_lane,
  input  logic         pointer_normal,
  input  logic         in_frame,
  output logic         fifo_write_enable,
  output logic [127:0] fifo_write_data,
  input  logic         fifo_write_ready,
  output logic         rx_overflow
);

  localparam logic [3:0] NO_LANE = 4'd9;
  localparam logic [5:0] FIXED_STUFF = 6'd63;

  // Classification
  logic [3:0]  first_lane;
  logic [3:0]  spe_count;
  logic [3:0]  skip;
  logic        active;
  logic        running;
  logic [5:0]  stuff_left;
  logic [71:0] word_1;
  logic [3:0]  start_1;
  logic [3:0]  count_1;
  logic        restart_1;

  // Pre-alignment
  logic [71:0] group_2;
  logic [3:0]  count_2;
  logic        restart_2;

  // Compaction loop
  // Byte 0 of the buffer is its first byte, in bits 191 to 184.
  logic [3:0]   compaction_fill;
  logic         compaction_pending;
  logic [191:0] compaction_buffer;
  logic [191:0] effective;
  logic [191:0] placed;
  logic [4:0]   fill_sum;

  // Find the first SPE lane
  always_comb begin
    casez (spe_mask)
      9'b1????????: first_lane = 4'd0;
      9'b01???????: first_lane = 4'd1;
      9'b001??????: first_lane = 4'd2;
      9'b0001?????: first_lane = 4'd3;
      9'b00001????: first_lane = 4'd4;
      9'b000001???: first_lane = 4'd5;
      9'b0000001??: first_lane = 4'd6;
      9'b00000001?: first_lane = 4'd7;
      9'b000000001: first_lane = 4'd8;
      default: first_lane = NO_LANE;
    endcase
  end

  assign spe_count = NO_LANE - first_lane;
  assign skip = stuff_left < 6'(spe_count) ? stuff_left[3:0] : spe_count;

  // Stop on loss of frame
  // in_frame comes straight from the descrambler, three words ahead of spe_word, so writing stops up to three words
  // before the lost word. The pointer unit clears spe_mask from the lost word on as well.
  assign active = pointer_normal && in_frame;

  // Classify the payload lanes
  // Payload starts 63 SPE bytes after each path overhead byte and runs to the next one. A row of payload is a whole
  // number of 16-byte groups, so a group never spans two rows and the group count restarts cleanly at every J1.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      stuff_left <= FIXED_STUFF;
      word_1 <= '0;
      start_1 <= '0;
      count_1 <= '0;
      restart_1 <= 1'b1;
    end else begin
      word_1 <= spe_word;
      if (!active) begin
        running <= 1'b0;
        start_1 <= '0;
        count_1 <= '0;
        restart_1 <= 1'b1;
      end else if (poh_valid) begin
        running <= running || spe_first;
        stuff_left <= FIXED_STUFF - 6'(4'd8 - poh_lane);
        start_1 <= first_lane;
        count_1 <= running && stuff_left == 6'd0 ? poh_lane - first_lane : 4'd0;
        restart_1 <= spe_first || !running;
      end else begin
        stuff_left <= stuff_left - 6'(skip);
        start_1 <= first_lane + skip;
        count_1 <= running ? spe_count - skip : 4'd0;
        restart_1 <= !running;
      end
    end
  end

  // Align the first payload byte to byte 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_2 <= '0;
      count_2 <= '0;
      restart_2 <= 1'b1;
    end else begin
      group_2 <= word_1 << {start_1, 3'b000};
      count_2 <= count_1;
      restart_2 <= restart_1;
    end
  end

  // Place the group behind the bytes already held
  // Only the fill count steers this loop. A full group leaves from the buffer registers in the next cycle, and its
  // remainder moves down by a fixed 16 bytes.
  assign placed = {group_2, 120'd0} >> {compaction_fill, 3'b000};
  assign fill_sum = {1'b0, compaction_fill} + {1'b0, count_2};

  always_comb begin
    for (int position = 0; position < 24; position++) begin
      if (compaction_pending && position < 8) begin
        effective[191-8*position -: 8] = compaction_buffer[63-8*position -: 8];
      end else begin
        effective[191-8*position -: 8] = compaction_buffer[191-8*position -: 8];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compaction_fill <= '0;
      compaction_pending <= 1'b0;
      compaction_buffer <= '0;
    end else begin
      compaction_fill <= restart_2 ? 4'd0 : fill_sum[3:0];
      compaction_pending <= fill_sum[4];
      for (int position = 0; position < 24; position++) begin
        if (position < 32'(compaction_fill)) begin
          compaction_buffer[191-8*position -: 8] <= effective[191-8*position -: 8];
        end else begin
          compaction_buffer[191-8*position -: 8] <= placed[191-8*position -: 8];
        end
      end
    end
  end

  // Write the full group
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write_enable <= 1'b0;
      fifo_write_data <= '0;
      rx_overflow <= 1'b0;
    end else begin
      fifo_write_enable <= compaction_pending && fifo_write_ready;
      rx_overflow <= compaction_pending && !fifo_write_ready;
      if (compaction_pending) begin
        fifo_write_data <= compaction_buffer[191:64];
      end
    end
  end

endmodule
