// TX FIFO read latency check

// RTL-only assertion. It binds to the RTL's tx_spe_gearbox and reads its slots, which a netlist does not have, and the
// sign-off testbench may not reach inside the design, so only tb/bench.f lists this file.
bind tx_spe_gearbox tx_read_latency_check u_read_latency_check (
  .clock              (clock),
  .reset_n            (reset_n),
  .fifo_read_request  (fifo_read_request),
  .fifo_read_flushing (fifo_read_flushing),
  .fifo_read_valid    (fifo_read_valid),
  .fifo_read_data     (fifo_read_data),
  .write_slot         (write_slot),
  .slot               (slot)
);

module tx_read_latency_check (
  input logic              clock,
  input logic              reset_n,
  input logic              fifo_read_request,
  input logic              fifo_read_flushing,
  input logic              fifo_read_valid,
  input logic [127:0]      fifo_read_data,
  input logic [1:0]        write_slot,
  input logic [3:0][127:0] slot
);

  // The edge that takes a request is edge 0, and its word must be in a slot after edge 3
  localparam int LAST_EDGE = 3;

  longint edge_number;
  longint words;
  longint requested [$];
  bit loaded;
  logic [1:0] loaded_slot;
  logic [127:0] loaded_word;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      requested.delete();
      loaded = 0;
    end else begin
      edge_number++;

      // Check the slot written at the previous edge
      if (loaded) begin
        assert (slot[loaded_slot] === loaded_word)
          else $error("TX FIFO word %h not in gearbox slot %0d", loaded_word, loaded_slot);
      end
      loaded = 0;

      // Drop the words in flight on a flush, as the FIFO does
      if (fifo_read_flushing) begin
        requested.delete();
      end else begin
        if (fifo_read_valid) begin
          assert (requested.size() > 0) else $error("TX FIFO word reached the gearbox without a read request");
          if (requested.size() > 0) begin
            if (words == 0) $display("TX FIFO read latency check: first word in the gearbox at edge %0d after its request",
                                     edge_number - requested[0]);
            void'(requested.pop_front());
          end
          words++;
          loaded = 1;
          loaded_slot = write_slot;
          loaded_word = fifo_read_data;
        end
        if (fifo_read_request) requested.push_back(edge_number);
      end

      // Expect the oldest request's word by its fourth edge
      if (requested.size() > 0) begin
        assert (edge_number - requested[0] < LAST_EDGE)
          else $error("TX FIFO read request of edge %0d not in the gearbox within four tx_clk cycles", requested[0]);
        if (edge_number - requested[0] >= LAST_EDGE) void'(requested.pop_front());
      end
    end
  end

endmodule
