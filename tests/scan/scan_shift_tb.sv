// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int LeadZeros = 16;
  localparam int Margin = 64;
  localparam int MaxCycles = 4096;
  localparam realtime ScanPeriod = 40ns;

  logic          scan_clk;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  wire           pcs_tx_ready;
  wire  [127:0]  pcs_rx_data;
  wire           pcs_rx_valid;
  wire  [71:0]   line_tx_data;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  // Functional clocks stay low and every reset stays asserted, so only scan_clk and the test-mode
  // bypass of the resets can move a flop.
  galibier_wis dut (
    .pcs_clk       (1'b0),
    .pcs_rst_n     (1'b0),
    .pcs_tx_data   (132'd0),
    .pcs_tx_valid  (1'b0),
    .pcs_tx_ready  (pcs_tx_ready),
    .pcs_rx_data   (pcs_rx_data),
    .pcs_rx_valid  (pcs_rx_valid),
    .tx_clk        (1'b0),
    .tx_rst_n      (1'b0),
    .line_tx_data  (line_tx_data),
    .rx_clk        (1'b0),
    .rx_rst_n      (1'b0),
    .line_rx_data  (72'd0),
    .hclk          (1'b0),
    .hresetn       (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int expected_length [Chains];
  int longest;
  int pattern_cycles;
  int total_cycles;
  bit sent [Chains][MaxCycles + 1];
  logic received [Chains][MaxCycles + 1];

  initial begin
    int failures;

    // Read the stitched lengths
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "scan shift: no +chain_length_%0d given", chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    pattern_cycles = longest + Margin;
    total_cycles = LeadZeros + 1 + pattern_cycles + longest + Margin;
    if (total_cycles > MaxCycles) begin
      $fatal(1, "scan shift: %0d cycles needed, the bench holds %0d", total_cycles, MaxCycles);
    end
    $display("scan shift: longest chain in the report %0d, %0d shift cycles", longest, total_cycles);

    // Precompute every chain's input
    for (int chain = 0; chain < Chains; chain++) begin
      logic [14:0] state;
      state = 15'h1000 + 15'(chain * 977 + 1);
      for (int cycle = 1; cycle <= total_cycles; cycle++) begin
        if (cycle <= LeadZeros) begin
          sent[chain][cycle] = 1'b0;
        end else if (cycle == LeadZeros + 1) begin
          sent[chain][cycle] = 1'b1;
        end else if (cycle <= LeadZeros + 1 + pattern_cycles) begin
          state = {state[13:0], state[14] ^ state[13]};
          sent[chain][cycle] = state[0];
        end else begin
          sent[chain][cycle] = 1'b0;
        end
      end
    end

    // Enter shift mode
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(ScanPeriod);
    $display("scan shift: test_mode and scan_en high, functional clocks low, resets asserted");

    // Shift, sampling scan_out and driving scan_in while scan_clk is low
    for (int cycle = 1; cycle <= total_cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(ScanPeriod / 2);
      scan_clk = 1'b1;
      #(ScanPeriod / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < Chains; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: %0d of %0d cycles", cycle, total_cycles);
      end
    end

    // Measure each chain and compare every bit
    failures = 0;
    $display("scan shift: chain  report  measured  first known  mismatches");
    for (int chain = 0; chain < Chains; chain++) begin
      int first_known;
      int marker;
      int measured;
      int mismatches;
      bit passed;
      first_known = 0;
      marker = 0;
      for (int cycle = 1; cycle <= total_cycles; cycle++) begin
        if (first_known == 0 && !$isunknown(received[chain][cycle])) begin
          first_known = cycle;
        end
        if (marker == 0 && received[chain][cycle] === 1'b1) begin
          marker = cycle;
        end
      end
      // Take the marker's delay as the length, then compare every later bit at that length
      measured = marker - LeadZeros;
      mismatches = 0;
      if (measured < 1) begin
        measured = -1;
        mismatches = total_cycles;
      end else begin
        for (int cycle = measured; cycle <= total_cycles; cycle++) begin
          if (received[chain][cycle] !== sent[chain][cycle - measured + 1]) begin
            if (mismatches < 4) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       received[chain][cycle], sent[chain][cycle - measured + 1]);
            end
            mismatches++;
          end
        end
      end
      passed = measured == expected_length[chain] && first_known == measured && mismatches == 0;
      $display("scan shift: %5d  %6d  %8d  %11d  %10d  %s", chain, expected_length[chain], measured, first_known,
               mismatches, passed ? "ok" : "FAIL");
      if (!passed) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failures, Chains);
    end else begin
      $display("scan shift: PASS, %0d chains", Chains);
    end
    $finish;
  end

endmodule
