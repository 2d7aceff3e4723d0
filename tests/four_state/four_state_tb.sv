// Four-state reset testbench

`timescale 1ns/10ps

module four_state_tb;

  localparam realtime TxPeriod = 7.233ns;
  localparam realtime RxPeriod = 7.2336ns;
  localparam realtime PcsPeriod = 12.8ns;
  localparam realtime HclkPeriod = 16.0ns;
  localparam int ResetCycles = 16;

  // One frame and five rows, so that B1, B2 and B3 of a whole frame go out
  localparam int RunCycles = 17280 + 5 * 1920;

  // Start the clocks low by declaration, so that time 0 brings no clock edge
  logic          tx_clk = 1'b0;
  logic          rx_clk = 1'b0;
  logic          pcs_clk = 1'b0;
  logic          hclk = 1'b0;
  logic          tx_rst_n;
  logic          rx_rst_n;
  logic          pcs_rst_n;
  logic          hresetn;
  logic          clocks_on;

  wire           pcs_tx_ready;
  wire  [127:0]  pcs_rx_data;
  wire           pcs_rx_valid;
  wire  [71:0]   line_tx_data;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;
  wire  [15:0]   scan_out;

  // Every input is known, so an unknown output can come only from the netlist's own state
  galibier_wis dut (
    .pcs_clk       (pcs_clk),
    .pcs_rst_n     (pcs_rst_n),
    .pcs_tx_data   (132'd0),
    .pcs_tx_valid  (1'b0),
    .pcs_tx_ready  (pcs_tx_ready),
    .pcs_rx_data   (pcs_rx_data),
    .pcs_rx_valid  (pcs_rx_valid),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .line_tx_data  (line_tx_data),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .line_rx_data  (72'd0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Start the clocks at unrelated phases once the resets are asserted
  initial begin
    wait (clocks_on);
    forever #(TxPeriod / 2) tx_clk = ~tx_clk;
  end

  initial begin
    wait (clocks_on);
    #1.7ns;
    forever #(RxPeriod / 2) rx_clk = ~rx_clk;
  end

  initial begin
    wait (clocks_on);
    #3.1ns;
    forever #(PcsPeriod / 2) pcs_clk = ~pcs_clk;
  end

  initial begin
    wait (clocks_on);
    #5.3ns;
    forever #(HclkPeriod / 2) hclk = ~hclk;
  end

  string phase;
  bit    checking;
  int    unknown_samples [string];
  int    data_unknown_samples [string];
  int    tx_cycles;

  // Count an output's unknown samples in each phase, reporting the first
  task automatic check_output(string name, int width, logic [71:0] value);
    string key;
    string bits;
    key = {phase, ": ", name};
    if (checking && $isunknown(value)) begin
      if (!unknown_samples.exists(key)) begin
        unknown_samples[key] = 0;
        bits = $sformatf("%b", value);
        $display("four state: %s is %s at %0t, %s", name, bits.substr(72 - width, 71), $realtime, phase);
      end
      unknown_samples[key]++;
    end
  endtask

  // Count a data output's unknown samples, reported but not judged
  task automatic note_data(string name, logic [127:0] value);
    if (checking && $isunknown(value)) begin
      if (!data_unknown_samples.exists(name)) begin
        data_unknown_samples[name] = 0;
      end
      data_unknown_samples[name]++;
    end
  endtask

  task automatic check_outputs();
    check_output("pcs_tx_ready", 1, 72'(pcs_tx_ready));
    check_output("pcs_rx_valid", 1, 72'(pcs_rx_valid));
    check_output("ahb_hreadyout", 1, 72'(ahb_hreadyout));
    check_output("ahb_hresp", 1, 72'(ahb_hresp));
    check_output("scan_out", 16, 72'(scan_out));
    check_output("line_tx_data", 72, line_tx_data);
  endtask

  // Sample while each clock is low, away from its own edges
  always @(negedge pcs_clk) begin
    check_output("pcs_tx_ready", 1, 72'(pcs_tx_ready));
    check_output("pcs_rx_valid", 1, 72'(pcs_rx_valid));
    note_data("pcs_rx_data", pcs_rx_data);
  end

  always @(negedge hclk) begin
    check_output("ahb_hreadyout", 1, 72'(ahb_hreadyout));
    check_output("ahb_hresp", 1, 72'(ahb_hresp));
    note_data("ahb_hrdata", 128'(ahb_hrdata));
  end

  always @(negedge tx_clk) begin
    check_output("scan_out", 16, 72'(scan_out));
    check_output("line_tx_data", 72, line_tx_data);
    tx_cycles++;
    if (tx_cycles % 5000 == 0) begin
      $display("four state: %0d tx cycles", tx_cycles);
    end
  end

  initial begin
    int failures;

    $timeformat(-9, 1, " ns", 1);
    clocks_on = 1'b0;
    checking = 1'b0;
    tx_cycles = 0;

    // Assert every reset with the clocks stopped
    phase = "reset, clocks stopped";
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    pcs_rst_n = 1'b0;
    hresetn = 1'b0;
    #20ns;
    checking = 1'b1;
    $display("four state: resets asserted, clocks stopped");
    check_outputs();

    // Run the clocks under reset
    phase = "reset, clocks running";
    clocks_on = 1'b1;
    repeat (ResetCycles) @(posedge hclk);
    $display("four state: %0d hclk cycles under reset", ResetCycles);

    // Release the resets one by one, hresetn on its own clock
    phase = "after release";
    #2.9ns tx_rst_n = 1'b1;
    #4.4ns rx_rst_n = 1'b1;
    #3.3ns pcs_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    $display("four state: resets released at %0t", $realtime);

    // Run a frame and five rows
    tx_cycles = 0;
    wait (tx_cycles == RunCycles);

    // Report
    failures = 0;
    foreach (unknown_samples[key]) begin
      $display("four state: %s unknown in %0d samples", key, unknown_samples[key]);
      failures++;
    end
    foreach (data_unknown_samples[name]) begin
      $display("four state: data output %s unknown in %0d samples, not judged", name, data_unknown_samples[name]);
    end
    if (failures != 0) begin
      $error("four state: FAIL, %0d unknown outputs listed above", failures);
    end else begin
      $display("four state: PASS, control outputs and line_tx_data known from reset on, %0d tx cycles after release",
               RunCycles);
    end
    $finish;
  end

endmodule
