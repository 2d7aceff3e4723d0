// Transmit SPE gearbox

module tx_spe_gearbox (
  input  logic         clock,
  input  logic         reset_n,
  output logic         fifo_read_request,
  input  logic [127:0] fifo_read_data,
  input  logic         fifo_read_valid,
  input  logic [8:0]   fifo_read_level,
  input  logic         fifo_read_flushing,
  input  logic         payload_request,
  input  logic [3:0]   payload_count,
  output logic [71:0]  payload_bytes,
  output logic         payload_available,
  output logic         payload_underflow
);

  localparam int SLOTS = 4;
  localparam logic [8:0] START_LEVEL = 9'd16;
  localparam logic [6:0] START_BYTES = 7'd48;
  localparam logic [3:0] FIRST_WORD_COUNT = 4'd8;

  // Byte buffer and its pointers
  logic [SLOTS-1:0][127:0] slot;
  logic [1:0]   write_slot;
  logic [5:0]   read_pointer;
  logic [5:0]   read_pointer_next;
  logic [6:0]   available;
  logic [6:0]   available_next;
  logic [2:0]   reserved;
  logic         started;
  logic         last_request;

  // Payload decision
  logic         enough;
  logic         start_now;
  logic         take;
  logic         underflow;
  logic [3:0]   consumed;
  logic         freed;
  logic         level_ok;

  // Byte selection
  logic [5:0]   select_pointer;
  logic         select_take;
  logic         select_underflow;
  logic [127:0] first_word;
  logic [127:0] second_word;
  logic [255:0] window;
  logic [71:0]  selected_bytes;

  // Request a word while a slot is free and the FIFO holds one not yet requested
  assign level_ok = (fifo_read_level > 9'd1) | ((fifo_read_level == 9'd1) & ~last_request);
  assign fifo_read_request = ~fifo_read_flushing & (reserved < 3'(SLOTS)) & level_ok;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_request <= 1'b0;
    end else begin
      last_request <= fifo_read_request;
    end
  end

  // Decide whether this word gets payload
  // Payload starts only on the first payload word of a row, which is the only one that asks for 8 bytes.
  assign enough = available >= {3'd0, payload_count};
  assign start_now = payload_request
                   & ~started
                   & (payload_count == FIRST_WORD_COUNT)
                   & (fifo_read_level >= START_LEVEL)
                   & (available >= START_BYTES);
  assign take = payload_request & (started | start_now) & enough;
  assign underflow = payload_request & started & ~enough;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else if (underflow) begin
      started <= 1'b0;
    end else if (start_now) begin
      started <= 1'b1;
    end
  end

  // Advance the byte pointer
  assign consumed = take ? payload_count : 4'd0;
  assign read_pointer_next = read_pointer + {2'd0, consumed};
  assign freed = read_pointer_next[5:4] != read_pointer[5:4];
  assign available_next = available + {2'd0, fifo_read_valid, 4'd0} - {3'd0, consumed};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= 6'd0;
      available <= 7'd0;
      reserved <= 3'd0;
      write_slot <= 2'd0;
    end else if (fifo_read_flushing) begin
      read_pointer <= 6'd0;
      available <= 7'd0;
      reserved <= 3'd0;
      write_slot <= 2'd0;
    end else begin
      read_pointer <= read_pointer_next;
      available <= available_next;
      reserved <= reserved + {2'd0, fifo_read_request} - {2'd0, freed};
      write_slot <= write_slot + {1'b0, fifo_read_valid};
    end
  end

  // Fill the slots in request order
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        slot[index] <= '0;
      end else if (fifo_read_valid && (write_slot == 2'(index))) begin
        slot[index] <= fifo_read_data;
      end
    end
  end

  // Hold the decision for the byte selection
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_pointer <= 6'd0;
      select_take <= 1'b0;
      select_underflow <= 1'b0;
    end else begin
      select_pointer <= read_pointer;
      select_take <= take;
      select_underflow <= underflow;
    end
  end

  // Select the two slots that hold the next nine bytes
  // Bytes taken in the decision cycle stay in their slot for this cycle, because a freed slot is refilled at the earliest three cycles later.
  always_comb begin
    case (select_pointer[5:4])
      2'd0: begin
        first_word = slot[0];
        second_word = slot[1];
      end
      2'd1: begin
        first_word = slot[1];
        second_word = slot[2];
      end
      2'd2: begin
        first_word = slot[2];
        second_word = slot[3];
      end
      default: begin
        first_word = slot[3];
        second_word = slot[0];
      end
    endcase
  end

  // Move the first byte to lane 0
  assign window = {first_word, second_word};

  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      selected_bytes[71-8*lane -: 8] = window[255-8*(32'(select_pointer[3:0])+lane) -: 8];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      payload_bytes <= 72'd0;
      payload_available <= 1'b0;
      payload_underflow <= 1'b0;
    end else begin
      payload_bytes <= selected_bytes;
      payload_available <= select_take;
      payload_underflow <= select_underflow;
    end
  end

endmodule
