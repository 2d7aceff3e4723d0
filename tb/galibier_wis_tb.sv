// Galibier-WIS top-level testbench

`timescale 1ns / 1ps

module galibier_wis_tb;
  import wis_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TX_C2 = 12'h010;
  localparam logic [11:0] REG_RX_C2_EXPECTED = 12'h014;
  localparam logic [11:0] REG_INTEGRATION_SET = 12'h018;
  localparam logic [11:0] REG_INTEGRATION_CLEAR = 12'h01C;
  localparam logic [11:0] REG_TX_J0_TRACE = 12'h020;
  localparam logic [11:0] REG_TX_J1_TRACE = 12'h030;
  localparam logic [11:0] REG_RX_J0_EXPECTED = 12'h040;
  localparam logic [11:0] REG_RX_J1_EXPECTED = 12'h050;
  localparam logic [11:0] REG_RX_J0_ACCEPTED = 12'h060;
  localparam logic [11:0] REG_RX_J1_ACCEPTED = 12'h070;
  localparam logic [11:0] REG_RX_PATH = 12'h080;
  localparam logic [11:0] REG_DEFECT_RAW = 12'h084;
  localparam logic [11:0] REG_DEFECT_DECLARED = 12'h088;
  localparam logic [11:0] REG_DEFECT_STICKY = 12'h08C;
  localparam logic [11:0] REG_B1_ERRORS = 12'h0A0;
  localparam logic [11:0] REG_B2_ERRORS = 12'h0A4;
  localparam logic [11:0] REG_B3_ERRORS = 12'h0A8;
  localparam logic [11:0] REG_REI_L = 12'h0AC;
  localparam logic [11:0] REG_REI_P = 12'h0B0;
  localparam logic [11:0] REG_POINTER_INCREMENTS = 12'h0B4;
  localparam logic [11:0] REG_POINTER_DECREMENTS = 12'h0B8;
  localparam logic [11:0] REG_NDF_EVENTS = 12'h0BC;
  localparam logic [11:0] REG_OOF_EVENTS = 12'h0C0;
  localparam logic [11:0] REG_TX_UNDERFLOWS = 12'h0C4;
  localparam logic [11:0] REG_RX_OVERFLOWS = 12'h0C8;

  // Defect bits
  localparam int LOS = 0;
  localparam int LOF = 1;
  localparam int AIS_L = 2;
  localparam int RDI_L = 3;
  localparam int AIS_P = 4;
  localparam int LOP_P = 5;
  localparam int PLM_P = 6;
  localparam int TIM_L = 7;
  localparam int TIM_P = 8;
  localparam int RDI_P = 9;
  localparam int OOF = 10;
  localparam int TX_INACTIVE = 11;

  // Line input sources
  localparam int LINE_LOOPBACK = 0;
  localparam int LINE_GENERATOR = 1;
  localparam int LINE_ZEROS = 2;
  localparam int LINE_RANDOM = 3;

  localparam real NOMINAL_MHZ = 138.24;

  // Ports
  logic tx_clk = 0;
  logic rx_clk = 0;
  logic pcs_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic tx_rst_n = 0;
  logic rx_rst_n = 0;
  logic pcs_rst_n = 0;
  logic hresetn = 0;
  logic [131:0] pcs_tx_data = '0;
  logic pcs_tx_valid = 0;
  logic pcs_tx_ready;
  logic [127:0] pcs_rx_data;
  logic pcs_rx_valid;
  logic [71:0] line_tx_data;
  logic [71:0] line_rx_data = '0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  wire ahb_hready = ahb_hreadyout;

  galibier_wis dut (
    .pcs_clk(pcs_clk),
    .pcs_rst_n(pcs_rst_n),
    .pcs_tx_data(pcs_tx_data),
    .pcs_tx_valid(pcs_tx_valid),
    .pcs_tx_ready(pcs_tx_ready),
    .pcs_rx_data(pcs_rx_data),
    .pcs_rx_valid(pcs_rx_valid),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .line_tx_data(line_tx_data),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .line_rx_data(line_rx_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real tx_period = 7.233;
  real rx_period = 7.2336;
  real pcs_period = 12.8;
  real hclk_period = 16.0;
  real pcs_jitter = 0.0;
  real watchdog_us = 5000.0;
  bit clocks_configured;
  bit rx_clock_enable = 1;
  bit tx_clock_enable = 1;
  bit pcs_clock_enable = 1;
  bit hclk_enable = 1;
  int bench_errors;

  // Models
  wis_pcs_stream pcs_stream;
  wis_tx_checker tx_checker;
  wis_frame_generator generator;
  wis_rx_model rx_model;
  wis_rx_checker rx_checker;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30) $display("BENCH FAIL: %0t %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic real frame_ns();
    return 17280.0 * rx_period;
  endfunction

  function automatic real tx_frame_ns();
    return 17280.0 * tx_period;
  endfunction

  // Clocks
  initial begin : tx_clock_source
    real edge_time;
    wait (clocks_configured);
    #($urandom_range(0, 7000) / 1000.0);
    edge_time = $realtime;
    forever begin
      if (!tx_clock_enable && !tx_clk) begin
        wait (tx_clock_enable);
        edge_time = $realtime;
      end
      edge_time += tx_period / 2.0;
      #(edge_time - $realtime);
      tx_clk = ~tx_clk;
    end
  end

  initial begin : rx_clock_source
    real edge_time;
    wait (clocks_configured);
    #($urandom_range(0, 7000) / 1000.0);
    edge_time = $realtime;
    forever begin
      if (!rx_clock_enable && !rx_clk) begin
        wait (rx_clock_enable);
        edge_time = $realtime;
      end
      edge_time += rx_period / 2.0;
      #(edge_time - $realtime);
      rx_clk = ~rx_clk;
    end
  end

  initial begin : pcs_clock_source
    real edge_time;
    real jitter;
    int step;
    wait (clocks_configured);
    #($urandom_range(0, 12000) / 1000.0);
    edge_time = $realtime;
    forever begin
      if (!pcs_clock_enable && !pcs_clk) begin
        wait (pcs_clock_enable);
        edge_time = $realtime;
      end
      edge_time += pcs_period / 2.0;
      step = $urandom_range(0, 2000);
      jitter = pcs_jitter * (step - 1000) / 1000.0;
      #(edge_time + jitter - $realtime);
      pcs_clk = ~pcs_clk;
    end
  end

  initial begin : hclk_source
    real edge_time;
    wait (clocks_configured);
    #($urandom_range(0, 15000) / 1000.0);
    edge_time = $realtime;
    forever begin
      if (!hclk_enable && !hclk) begin
        wait (hclk_enable);
        edge_time = $realtime;
      end
      edge_time += hclk_period / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
    end
  end

  initial begin : watchdog
    wait (clocks_configured);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog expired at %0t in %s", $realtime, test_name);
    $finish;
  end

  // PCS transmit source
  localparam int VALID_ALWAYS = 0;
  localparam int VALID_RANDOM = 1;
  localparam int VALID_OFF = 2;
  int pcs_valid_mode = VALID_ALWAYS;
  int pcs_valid_percent = 100;
  bit pcs_transfer_pending;
  int pcs_release_cycles;
  bit pcs_in_reset = 1;
  bit receive_payload_checked = 1;
  longint pcs_ready_low_cycles;
  longint pcs_cycles;
  logic [131:0] next_transfer;

  function automatic logic [131:0] random_transfer();
    logic [159:0] bits;
    for (int i = 0; i < 5; i++) bits[32 * i +: 32] = $urandom;
    return bits[131:0];
  endfunction

  always @(negedge pcs_clk) begin
    pcs_cycles++;
    if (pcs_transfer_pending) pcs_stream.push(pcs_tx_data, $realtime - pcs_period / 2.0);

    // Check the ready rule across resets
    if (!pcs_rst_n) begin
      pcs_in_reset = 1;
      pcs_release_cycles = 0;
    end else if (pcs_in_reset) begin
      pcs_release_cycles++;
      if (pcs_release_cycles > 1) pcs_in_reset = 0;
    end
    if (pcs_in_reset && pcs_tx_ready === 1'b1) fail("pcs_tx_ready high while pcs_clk logic is in reset");
    if (pcs_in_reset && pcs_rx_valid === 1'b1) fail("pcs_rx_valid high while pcs_clk logic is in reset");
    if (!pcs_in_reset && $isunknown({pcs_tx_ready, pcs_rx_valid})) fail("pcs_tx_ready or pcs_rx_valid unknown");
    if (pcs_tx_ready !== 1'b1) pcs_ready_low_cycles++;

    // Offer the next transfer
    if (pcs_transfer_pending) pcs_tx_data = random_transfer();
    case (pcs_valid_mode)
      VALID_ALWAYS: pcs_tx_valid = 1;
      VALID_RANDOM: if (pcs_transfer_pending || !pcs_tx_valid) pcs_tx_valid = ($urandom_range(1, 100) <= pcs_valid_percent);
      default: pcs_tx_valid = 0;
    endcase
    pcs_transfer_pending = pcs_tx_valid && (pcs_tx_ready === 1'b1) && pcs_rst_n;

    // Received payload
    if (pcs_rx_valid === 1'b1 && !pcs_in_reset && receive_payload_checked) rx_checker.take(pcs_rx_data);
  end

  // Transmit line monitor and loopback queue
  localparam int LOOP_DEPTH = 131072;
  line_word_t loop_queue [LOOP_DEPTH];
  longint loop_head;
  longint loop_tail;

  always @(negedge tx_clk) begin
    line_word_t item;
    tx_checker.minimum_latency = pcs_period + 2.0 * tx_period;
    item = tx_checker.take(line_tx_data, $realtime);
    if (loop_tail - loop_head < LOOP_DEPTH) begin
      loop_queue[loop_tail % LOOP_DEPTH] = item;
      loop_tail++;
    end
  end

  // Line input stage
  int line_mode = LINE_LOOPBACK;
  int bit_offset;
  int loop_prefill = 24;
  bit loop_started;
  logic [71:0] previous_line_word;
  logic [71:0] inject_masks [int];
  int inject_frames;
  bit inject_now;

  function automatic void add_flip(int row, int column, logic [7:0] bits);
    int position;
    int lane;
    logic [71:0] mask;
    position = row * ROW_WORDS + column / 9;
    lane = column % 9;
    // Read the mask only behind exists(), because a read of a missing key in a conditional
    // expression creates the entry with the simulator's start value
    mask = '0;
    if (inject_masks.exists(position))
      mask = inject_masks[position];
    mask[71 - 8 * lane -: 8] |= bits;
    inject_masks[position] = mask;
  endfunction

  always @(negedge rx_clk) begin
    line_word_t item;
    line_word_t looped;
    bit have_loop;
    logic [143:0] pair;
    have_loop = 0;
    if (line_mode != LINE_LOOPBACK) begin
      loop_head = loop_tail;
      loop_started = 0;
    end
    if (!loop_started && loop_tail - loop_head >= loop_prefill) loop_started = 1;
    if (loop_started) begin
      if (loop_tail == loop_head) begin
        fail("loopback queue ran empty; the receive clock is faster than the transmit clock");
        loop_started = 0;
      end else begin
        looped = loop_queue[loop_head % LOOP_DEPTH];
        loop_head++;
        have_loop = 1;
      end
    end
    case (line_mode)
      LINE_LOOPBACK: begin
        if (have_loop) begin
          item = looped;
        end else begin
          item.data = {$urandom, $urandom, 8'h5A};
          item.row = -1;
        end
      end
      LINE_GENERATOR: item = generator.next_word();
      LINE_ZEROS: begin
        item.data = '0;
        item.row = -1;
      end
      default: begin
        item.data = {$urandom, $urandom, 8'h3C};
        item.row = -1;
      end
    endcase

    // Inject bit errors into whole frames
    if (item.row == 0 && item.word == 0) begin
      inject_now = inject_frames > 0;
      if (inject_frames > 0) inject_frames--;
    end
    if (item.row >= 0 && inject_now && inject_masks.exists(item.row * ROW_WORDS + item.word))
      item.data ^= inject_masks[item.row * ROW_WORDS + item.word];
    rx_model.take(item);

    // Shift to the bit offset
    pair = {previous_line_word, item.data};
    previous_line_word = item.data;
    line_rx_data = pair[143 - bit_offset -: 72];
  end

  // AHB-Lite master
  realtime ahb_last_negedge = -1.0;

  bit ahb_busy;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input bit at_reset_release = 0);
    int waits;
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
    if ($realtime != ahb_last_negedge) @(negedge hclk);
    while (!at_reset_release && ahb_hreadyout !== 1'b1) @(negedge hclk);
    if (at_reset_release) hresetn = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    if (at_reset_release && ahb_hreadyout !== 1'b1) fail("R6: ahb_hreadyout low at the first hclk edge after hresetn release");
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    if (write) ahb_hwdata = write_data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 20) begin
      waits++;
      @(negedge hclk);
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp not OKAY at address %h", address));
    if (write && waits != 0) fail($sformatf("write to %h took %0d wait states", address, waits));
    if (!write && waits != 1) fail($sformatf("read of %h took %0d wait states", address, waits));
    ahb_last_negedge = $realtime;
    ahb_busy = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, '0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Poll a register until its masked value matches, and return the time taken
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input real timeout_frames, output real taken_frames, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      read_register(address, data);
      if ((data & mask) === value) break;
      if ($realtime - start > timeout_frames * frame_ns()) begin
        fail($sformatf("%s: register %h stayed %h for %.1f frames", what, address, data, timeout_frames));
        break;
      end
      #(frame_ns() / 32.0);
    end
    taken_frames = ($realtime - start) / frame_ns();
  endtask

  task automatic wait_frames(real count);
    #(count * frame_ns());
  endtask

  task automatic wait_tx_frames(int count);
    int target;
    target = tx_checker.frames + count;
    while (tx_checker.frames < target) #(100.0);
  endtask

  task automatic wait_payload_synced(real timeout_frames, input string what);
    realtime start;
    start = $realtime;
    while (!rx_checker.synced) begin
      #(frame_ns() / 16.0);
      if ($realtime - start > timeout_frames * frame_ns()) begin
        fail($sformatf("%s: no payload on pcs_rx_data after %.1f frames", what, timeout_frames));
        return;
      end
    end
  endtask

  // Wait for the received payload to be found again after a restart
  task automatic wait_payload_resumed(input int resyncs_before, input real timeout_frames, input string what);
    realtime start;
    start = $realtime;
    while (rx_checker.resyncs <= resyncs_before) begin
      #(frame_ns() / 16.0);
      if ($realtime - start > timeout_frames * frame_ns()) begin
        fail($sformatf("%s: payload did not resume within %.1f frames", what, timeout_frames));
        return;
      end
    end
  endtask


  // Counter snapshots
  longint base_b1;
  longint base_b2;
  longint base_b3;
  longint base_rei_l;
  longint base_rei_p;

  task automatic clear_counters();
    for (int address = REG_B1_ERRORS; address <= REG_RX_OVERFLOWS; address += 4) write_register(12'(address), 32'h0);
    base_b1 = rx_model.b1_errors;
    base_b2 = rx_model.b2_errors;
    base_b3 = rx_model.b3_errors;
    base_rei_l = rx_model.rei_l;
    base_rei_p = rx_model.rei_p;
  endtask

  task automatic check_error_counters(input string what);
    expect_register(REG_B1_ERRORS, 32'(rx_model.b1_errors - base_b1), {what, " B1_ERRORS"});
    expect_register(REG_B2_ERRORS, 32'(rx_model.b2_errors - base_b2), {what, " B2_ERRORS"});
    expect_register(REG_B3_ERRORS, 32'(rx_model.b3_errors - base_b3), {what, " B3_ERRORS"});
    expect_register(REG_REI_L, 32'(rx_model.rei_l - base_rei_l), {what, " REI_L"});
    expect_register(REG_REI_P, 32'(rx_model.rei_p - base_rei_p), {what, " REI_P"});
  endtask

  // Resets
  task automatic reset_all();
    tx_rst_n = 0;
    rx_rst_n = 0;
    pcs_rst_n = 0;
    hresetn = 0;
    #(200.0);
    #($urandom_range(0, 7000) / 1000.0);
    tx_rst_n = 1;
    #($urandom_range(0, 7000) / 1000.0);
    rx_rst_n = 1;
    #($urandom_range(0, 12000) / 1000.0);
    pcs_rst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    ahb_last_negedge = $realtime;
    ahb_busy = 0;
  endtask

  // Figures from the checked frames
  longint rx_measure_cycle;
  longint rx_measure_end_cycle;

  // Count whole receive frames whose payload lies inside one checked segment
  function automatic int whole_receive_frames(input bit include_open, output longint cycles, output longint payload_bits);
    int count;
    longint first;
    longint last;
    longint open_start;
    longint open_end;
    count = 0;
    cycles = 0;
    payload_bits = 0;
    open_start = rx_checker.segment_start;
    open_end = rx_checker.position;
    for (int k = 0; k + 1 < rx_model.frame_payload_start.size(); k++) begin
      if (rx_model.frame_start_cycle[k] < rx_measure_cycle) continue;
      if (rx_model.frame_start_cycle[k + 1] > rx_measure_end_cycle) continue;
      if (rx_model.frame_start_cycle[k + 1] - rx_model.frame_start_cycle[k] != FRAME_WORDS) continue;
      first = rx_model.frame_payload_start[k];
      last = rx_model.frame_payload_start[k + 1];
      if (include_open && rx_checker.synced && open_start <= first && last <= open_end) begin
        count++;
        cycles += FRAME_WORDS;
        payload_bits += 8 * (last - first);
        continue;
      end
      foreach (rx_checker.segment_starts[s]) begin
        if (rx_checker.segment_starts[s] <= first && last <= rx_checker.segment_ends[s]) begin
          count++;
          cycles += FRAME_WORDS;
          payload_bits += 8 * (last - first);
          break;
        end
      end
    end
    return count;
  endfunction

  task automatic report_figures();
    real tx_line;
    real tx_payload;
    real rx_line;
    real rx_payload;
    int rx_frames;
    longint rx_cycles;
    longint rx_payload_bits;
    rx_checker.close_segment();
    rx_frames = whole_receive_frames(0, rx_cycles, rx_payload_bits);
    tx_line = tx_checker.measured_cycles == 0 ? 0.0 :
      NOMINAL_MHZ * 72.0 * FRAME_WORDS * tx_checker.measured_frames / tx_checker.measured_cycles;
    tx_payload = tx_checker.measured_cycles == 0 ? 0.0 :
      NOMINAL_MHZ * tx_checker.measured_payload_bits / tx_checker.measured_cycles;
    rx_line = rx_cycles == 0 ? 0.0 : NOMINAL_MHZ * 72.0 * FRAME_WORDS * rx_frames / rx_cycles;
    rx_payload = rx_cycles == 0 ? 0.0 : NOMINAL_MHZ * rx_payload_bits / rx_cycles;
    note($sformatf("checked %0d whole transmit frames and %0d whole receive frames", tx_checker.measured_frames, rx_frames));
    if (tx_checker.measured_frames < 6) fail($sformatf("only %0d whole transmit frames checked", tx_checker.measured_frames));
    if (rx_frames < 6) fail($sformatf("only %0d whole receive frames checked", rx_frames));
    $display("FIGURE tx_line_mbps %.2f", tx_line);
    $display("FIGURE rx_line_mbps %.2f", rx_line);
    $display("FIGURE tx_payload_mbps %.2f", tx_payload);
    $display("FIGURE rx_payload_mbps %.2f", rx_payload);
  endtask

  // Per-run settings
  task automatic configure_run();
    case (test_name)
      "workload": bit_offset = 40;
      "transmit": begin
        pcs_jitter = 1.6;
        bit_offset = 50;
        watchdog_us = 14000.0;
      end
      "receive": begin
        bit_offset = 58;
        watchdog_us = 9000.0;
      end
      "resets": begin
        bit_offset = 45;
        watchdog_us = 12000.0;
      end
      default: ;
    endcase
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "receive": test_receive();
      "resets": test_resets();
      "transmit": test_transmit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic int sum_m1(int first);
    int total;
    total = 0;
    for (int i = first; i < tx_checker.frame_m1.size(); i++) total += tx_checker.frame_m1[i];
    return total;
  endfunction

  function automatic int sum_rei_p(int first);
    int total;
    total = 0;
    for (int i = first; i < tx_checker.frame_g1.size(); i++) total += tx_checker.frame_g1[i][7:4];
    return total;
  endfunction

  function automatic logic [7:0] last_k2();
    return tx_checker.frame_k2[tx_checker.frame_k2.size() - 1];
  endfunction

  function automatic logic [7:0] last_m1();
    return tx_checker.frame_m1[tx_checker.frame_m1.size() - 1];
  endfunction

  function automatic logic [7:0] last_g1();
    return tx_checker.frame_g1[tx_checker.frame_g1.size() - 1];
  endfunction

  int base_underflows;
  int base_dropped;

  // Framing takes up to three frames when FRAMER_OFFSETS is 36, and DEFECT_RAW shows it at the next receiver status
  localparam real FRAMING_FRAMES = 3.0;

  // Wait past the first fresh receiver status, then for frame, and check the framing time
  task automatic check_framing(input realtime released, input string what);
    real taken;
    while ($realtime - released < 1.1 * frame_ns()) #(frame_ns() / 16.0);
    poll_register(REG_DEFECT_RAW, 1 << OOF, 0, FRAMING_FRAMES + 0.1, taken, {what, ": in frame"});
    taken = ($realtime - released) / frame_ns();
    note($sformatf("%s: in frame at bit offset %0d, %.2f frames after the start", what, bit_offset, taken));
    if (taken > FRAMING_FRAMES + 1.2)
      fail($sformatf("%s: framing took %.2f frames, more than %.0f frames and a status", what, taken, FRAMING_FRAMES));
  endtask

  // Stop and start clocks
  task automatic stop_transmit_clock();
    tx_clock_enable = 0;
    @(negedge tx_clk);
  endtask

  task automatic start_transmit_clock();
    tx_clock_enable = 1;
    @(posedge tx_clk);
  endtask

  task automatic stop_pcs_clock();
    pcs_clock_enable = 0;
    @(negedge pcs_clk);
  endtask

  task automatic start_pcs_clock();
    pcs_clock_enable = 1;
    @(posedge pcs_clk);
  endtask

  // Sample the transmitted K2, M1 and G1
  task automatic sample_transmitter(input int frames, output logic [7:0] k2, output logic [7:0] m1, output logic [7:0] g1);
    bit was_stopped;
    was_stopped = !tx_clock_enable;
    if (was_stopped) start_transmit_clock();
    wait_tx_frames(frames);
    k2 = last_k2();
    m1 = last_m1();
    g1 = last_g1();
    if (was_stopped) stop_transmit_clock();
  endtask

  task automatic start_loopback(input string what, input bit wait_payload = 1);
    realtime released;
    line_mode = LINE_LOOPBACK;
    pcs_valid_mode = VALID_ALWAYS;
    reset_all();
    released = $realtime;
    note("resets released, loopback with pcs_tx_valid held high");
    check_framing(released, what);
    if (wait_payload) begin
      wait_payload_synced(4, what);
      note("payload arrives on pcs_rx_data");
    end
  endtask

  // Start generated frames after a reset
  task automatic start_generator(input int start_pointer, output realtime released);
    line_mode = LINE_RANDOM;
    reset_all();
    released = $realtime;
    @(negedge rx_clk);
    generator.restart(start_pointer);
    line_mode = LINE_GENERATOR;
  endtask

  // Open with NDF in frames 0 and 1, so that a receiver in frame by frame 1 takes the pointer at once
  task automatic start_generator_ndf(input int start_pointer, output realtime released);
    generator.opening_ndf_frames = 2;
    start_generator(start_pointer, released);
  endtask

  // Sustained loopback with the figures, R1 and R3 under full load
  task automatic test_workload();
    logic [31:0] data;
    longint cycles;
    longint bits;
    realtime start;
    start_loopback("workload", 0);
    clear_counters();
    base_underflows = tx_checker.underflows;
    base_dropped = rx_checker.dropped;
    tx_checker.measuring = 1;
    wait_payload_synced(4, "workload");
    rx_measure_cycle = rx_model.cycles;
    rx_measure_end_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    note("payload arrives on pcs_rx_data, measuring whole frames");

    // Measure six whole receive frames
    start = $realtime;
    while (whole_receive_frames(1, cycles, bits) < 6) begin
      #(frame_ns() / 16.0);
      if ($realtime - start > 8.0 * frame_ns()) begin
        fail("six whole receive frames not checked within eight frames");
        break;
      end
    end
    tx_checker.measuring = 0;
    rx_measure_end_cycle = rx_model.cycles;

    // R1: the checker bounds the bits taken but not sent; ready must drop on the FIFO level
    note($sformatf("peak held %0d bits, ready low in %0d of %0d pcs cycles", tx_checker.peak_occupancy,
                   pcs_ready_low_cycles, pcs_cycles));
    if (tx_checker.underflows != 0) fail("R3: transmit underflow with pcs_tx_valid held high");
    if (tx_checker.starts != 1) fail($sformatf("payload started %0d times", tx_checker.starts));
    expect_register(REG_TX_UNDERFLOWS, 0, "workload TX_UNDERFLOWS");
    expect_register(REG_RX_OVERFLOWS, 0, "workload RX_OVERFLOWS");
    expect_register(REG_OOF_EVENTS, 0, "workload OOF_EVENTS");
    check_error_counters("workload");
    expect_register(REG_ID, 32'h5749_5301, "ID");
    expect_register(REG_DEFECT_RAW, 32'h0, "workload DEFECT_RAW");
    expect_register(REG_DEFECT_DECLARED, 32'h0, "workload DEFECT_DECLARED");
    read_register(REG_RX_PATH, data);
    if (data[25:16] != 10'd522 || data[7:0] != 8'h1A) fail($sformatf("RX_PATH %h, expected pointer 522 and C2 1A", data));
    report_figures();
  endtask

  // Three badly errored frames (406 B2, 6 B1 and 3 B3 errors each): REI with the capped pending sum (S1, S2)
  task automatic check_error_burst();
    int first_m1;
    int nonzero;
    int full;
    int total;
    realtime start;
    clear_counters();
    first_m1 = tx_checker.frame_m1.size();
    inject_masks.delete();
    for (int column = 0; column < 192; column++) add_flip(5, column, 8'h03);
    for (int column = 0; column < 16; column++) add_flip(6, column, 8'h04);
    add_flip(6, 20, 8'h1C);
    add_flip(5, 600, 8'hE0);
    inject_frames = 3;
    note("three frames with 406 B2 errors each");
    start = $realtime;
    while (full_m1_frames(first_m1) < 3 && $realtime - start < 7.0 * frame_ns()) #(frame_ns() / 16.0);
    wait_tx_frames(1);
    check_error_counters("B2 burst");
    nonzero = 0;
    full = 0;
    total = 0;
    for (int i = first_m1; i < tx_checker.frame_m1.size(); i++) begin
      if (tx_checker.frame_m1[i] != 0) nonzero++;
      if (tx_checker.frame_m1[i] == 255) full++;
      total += tx_checker.frame_m1[i];
    end
    note($sformatf("B1 %0d, B2 %0d, B3 %0d errors; M1 non-zero in %0d frames, 255 in %0d, total %0d; REI-P total %0d",
                   rx_model.b1_errors - base_b1, rx_model.b2_errors - base_b2, rx_model.b3_errors - base_b3,
                   nonzero, full, total, sum_rei_p(first_m1)));
    if (rx_model.b2_errors - base_b2 != 1218) fail($sformatf("model counted %0d B2 errors, expected 1218", rx_model.b2_errors - base_b2));
    if (rx_model.b3_errors - base_b3 != 9) fail($sformatf("model counted %0d B3 errors, expected 9", rx_model.b3_errors - base_b3));
    if (full != 3) fail($sformatf("M1 was 255 in %0d frames for three badly errored frames", full));
    if (nonzero > 5) fail($sformatf("M1 non-zero in %0d frames, more than two after the burst", nonzero));
    if (total != 765) fail($sformatf("M1 total %0d after the burst, expected three capped counts (765)", total));
    if (last_m1() != 0) fail("M1 not back to zero after the burst");
    if (sum_rei_p(first_m1) != rx_model.b3_errors - base_b3)
      fail($sformatf("G1 REI-P sent %0d in total for %0d B3 errors", sum_rei_p(first_m1), rx_model.b3_errors - base_b3));
  endtask

  // Trace mismatch and sticky bits
  task automatic check_trace_mismatch();
    logic [31:0] data;
    real taken;
    poll_register(REG_DEFECT_RAW, (1 << TIM_L) | (1 << TIM_P), (1 << TIM_L) | (1 << TIM_P), 1.2, taken,
                  "TIM-L and TIM-P with expected traces not yet received");
    check_declared(TIM_L, 1, 2.2, "TIM-L declared");
    check_declared(TIM_P, 1, 1.2, "TIM-P declared");
    write_register(REG_DEFECT_STICKY, (1 << TIM_L) | (1 << TIM_P));
    read_register(REG_DEFECT_STICKY, data);
    if (!data[TIM_L] || !data[TIM_P]) fail("DEFECT_STICKY TIM-L or TIM-P cleared by W1C while the defect is present");
    for (int word = 0; word < 4; word++) write_register(REG_RX_J0_EXPECTED + 12'(4 * word), 32'h0);
    poll_register(REG_DEFECT_RAW, (1 << TIM_L) | (1 << TIM_P), 1 << TIM_P, 1.6, taken, "TIM-L clear, TIM-P kept");
    check_declared(TIM_L, 0, 3.2, "TIM-L cleared");
    write_register(REG_DEFECT_STICKY, 1 << TIM_L);
    read_register(REG_DEFECT_STICKY, data);
    if (data[TIM_L]) fail("DEFECT_STICKY TIM-L still set after W1C with the defect absent");
    if (!data[TIM_P]) fail("DEFECT_STICKY TIM-P cleared by a W1C of TIM-L");
    write_trace(REG_RX_J0_EXPECTED, 8'h20);
  endtask

  // PLM-P from C2 33h against 1Ah, declared at the second status because INTEGRATION_SET is 2
  task automatic check_label_mismatch();
    logic [31:0] data;
    real taken;
    poll_register(REG_DEFECT_RAW, 1 << PLM_P, 1 << PLM_P, 7.0, taken, "PLM-P with C2 33h against 1Ah");
    read_register(REG_DEFECT_DECLARED, data);
    if (data[PLM_P]) fail("PLM-P declared at the first status with the raw defect");
    check_declared(PLM_P, 1, 1.2, "PLM-P declared");
  endtask

  function automatic int full_m1_frames(int first);
    int count;
    count = 0;
    for (int i = first; i < tx_checker.frame_m1.size(); i++) if (tx_checker.frame_m1[i] == 255) count++;
    return count;
  endfunction

  // Defect and pointer reads
  task automatic check_declared(input int bit_number, input bit value, input real timeout, input string what);
    real taken;
    poll_register(REG_DEFECT_DECLARED, 1 << bit_number, 32'(value) << bit_number, timeout, taken, what);
  endtask

  task automatic expect_pointer(input int value, input string what);
    logic [31:0] data;
    read_register(REG_RX_PATH, data);
    if (data[25:16] != 10'(value)) fail($sformatf("%s: pointer reads %0d, expected %0d", what, data[25:16], value));
  endtask

  // Seven NDF enables in a row at the current pointer, where only an eighth enters LOP
  task automatic check_ndf_run();
    logic [31:0] data;
    real taken;
    int resyncs_before;
    bit lost;
    resyncs_before = rx_checker.resyncs;
    write_register(REG_NDF_EVENTS, 0);
    generator.ndf_value = generator.pointer;
    generator.request_ndf = 7;
    note($sformatf("seven NDF enables at pointer %0d", generator.pointer));

    // Watch every receiver status until the last NDF frame has been reported
    lost = 0;
    while (generator.request_ndf > 0) begin
      read_register(REG_DEFECT_RAW, data);
      lost |= data[LOP_P] | data[AIS_P];
      #(frame_ns() / 8.0);
    end
    poll_register(REG_NDF_EVENTS, 32'hFFFF_FFFF, 7, 1.5, taken, "NDF_EVENTS after seven NDF enables");
    read_register(REG_DEFECT_RAW, data);
    lost |= data[LOP_P] | data[AIS_P];
    if (lost) fail("pointer left NORM during seven NDF enables");
    expect_pointer(generator.pointer, "after seven NDF enables");
    if (rx_checker.resyncs != resyncs_before) fail("payload lost its place with NDF at the current pointer");
  endtask

  // Pointer interpreter, line and path defects, traces, slips (R8) and an error burst on generated frames
  task automatic test_receive();
    logic [31:0] data;
    real taken;
    realtime released;
    realtime k2_changed;
    int g1_cleared_frame;
    logic [31:0] data_early;
    longint words_before;
    realtime invalid_start;
    int resyncs_before;
    int first_m1;
    logic [7:0] k2;
    logic [7:0] m1;
    logic [7:0] g1;

    // Zeros first for LOS, then generated frames with J0 and J1 messages that start in frame 2
    for (int k = 0; k < 16; k++) begin
      generator.j0_message[(k + 2) % 16] = trace_byte(8'h20, k);
      generator.j1_message[(k + 2) % 16] = trace_byte(8'h30, k);
    end
    generator.g1 = 8'h08;
    generator.opening_ndf_frames = 2;
    pcs_valid_mode = VALID_OFF;
    line_mode = LINE_ZEROS;
    reset_all();
    released = $realtime;
    stop_transmit_clock();
    repeat (400) @(negedge rx_clk);
    generator.restart(521);
    line_mode = LINE_GENERATOR;
    write_register(REG_INTEGRATION_SET, 2);
    write_register(REG_INTEGRATION_CLEAR, 2);
    write_trace(REG_RX_J0_EXPECTED, 8'h20);
    write_trace(REG_RX_J1_EXPECTED, 8'h30);
    note("generated frames with pointer 521, J1 in row 8 from lane 6, G1 RDI-P, J0 and J1 messages, tx_clk stopped");
    while ($realtime - released < 1.05 * frame_ns()) #(frame_ns() / 16.0);
    read_register(REG_DEFECT_RAW, data);
    if (!data[LOS]) fail("no LOS after 400 all-zero words");
    check_framing(released, "receive");
    read_register(REG_DEFECT_RAW, data);
    if (data[LOS]) fail("LOS still set once the framer went in frame");

    // RDI-L while the pointer settles
    generator.k2 = 8'h06;
    k2_changed = $realtime;
    note("K2 = 06h");
    wait_payload_synced(4, "receive");
    clear_counters();
    poll_register(REG_RX_PATH, 32'h03FF_0000, 32'd521 << 16, 1.2, taken, "pointer 521 taken");

    // Decrement to lane 3 after three steady frames in NORM; the generator holds it back until then
    if (generator.last_adjust_frame < generator.frame) generator.last_adjust_frame = generator.frame;
    generator.request_decrement = 1;
    note("pointer decrement requested");
    poll_register(REG_DEFECT_RAW, 1 << RDI_L, 1 << RDI_L, 7.0, taken, "RDI-L");
    taken = ($realtime - k2_changed) / frame_ns();
    note($sformatf("RDI-L raw %.2f frames after K2 = 06h", taken));
    if (taken < 3.5) fail("RDI-L before five frames of K2 = 110");
    check_declared(RDI_L, 1, 2.2, "RDI-L declared");
    write_register(REG_DEFECT_STICKY, 1 << RDI_L);
    read_register(REG_DEFECT_STICKY, data);
    if (!data[RDI_L]) fail("DEFECT_STICKY RDI-L cleared by W1C while the defect is present");
    poll_register(REG_POINTER_DECREMENTS, 32'hFFFF_FFFF, 1, 1.5, taken, "one decrement");
    expect_pointer(520, "after a decrement");

    // RDI-P from G1 bit 3 since the pointer was taken
    poll_register(REG_DEFECT_RAW, 1 << RDI_P, 1 << RDI_P, 2.5, taken, "RDI-P after G1 bit 3");
    generator.g1 = 8'h00;
    g1_cleared_frame = rx_model.frames;

    // Count received frames for the RDI-P clear, since rx_clk changes speed meanwhile
    fork
      begin
        real unused;
        while (rx_model.frames < g1_cleared_frame + 4) #(frame_ns() / 16.0);
        read_register(REG_DEFECT_RAW, data_early);
        if (!data_early[RDI_P]) fail("RDI-P cleared before five frames without G1 bit 3");
        poll_register(REG_DEFECT_RAW, 1 << RDI_P, 0, 3.0, unused, "RDI-P clear");
        note($sformatf("RDI-P clear %0d received frames after G1 bit 3 returned to 0", rx_model.frames - g1_cleared_frame));
      end
    join_none

    // Increment back to lane 6 four frames after the decrement, with line AIS
    generator.request_increment = 1;
    generator.k2 = 8'h07;
    note("pointer increment, K2 = 07h, G1 without RDI-P");
    poll_register(REG_POINTER_INCREMENTS, 32'hFFFF_FFFF, 1, 4.5, taken, "one increment");
    expect_pointer(521, "after an increment");

    // J1 moves from row 8 into row 0 of the next frame, so one receiver status carries no J1 byte
    // The J1 message is still whole, and the traces must be accepted on time below.
    generator.request_increment = 1;
    note("pointer increment to 522 across the frame boundary");
    poll_register(REG_POINTER_INCREMENTS, 32'hFFFF_FFFF, 2, 4.5, taken, "second increment");
    expect_pointer(522, "after the second increment");
    check_error_counters("generated frames through justifications");
    if (rx_checker.resyncs != 1) fail("payload lost its place during justifications");

    // Seven NDF enables in a row at the current pointer are each taken, and the payload runs on
    check_ndf_run();

    // Errors in every frame while the receive clock runs far off the transmit clock, so that frames slip (R8)
    start_transmit_clock();
    generator.m1 = 8'd7;
    generator.g1 = 8'h20;
    clear_counters();
    base_dropped = rx_checker.dropped;
    resyncs_before = rx_checker.resyncs;
    first_m1 = tx_checker.frame_m1.size();
    inject_masks.delete();
    for (int column = 0; column < 100; column++) add_flip(6, column, 8'h01);
    add_flip(5, 700, 8'h07);
    inject_frames = 1000;
    rx_period = tx_period * 1.4;
    note("100 B2 errors a frame, rx_clk 40% slow");
    wait_frames(3);
    rx_period = tx_period * 0.7;
    note("rx_clk 30% fast");
    wait_frames(4);
    inject_frames = 0;
    generator.m1 = 8'd0;
    generator.g1 = 8'h00;
    rx_period = 7.2336;
    note("rx_clk nominal, no errors");

    // Wait until the pending sums are sent: M1 and REI-P zero in two frames running
    wait_frames(1.5);
    for (int waited = 0; waited < 6; waited++) begin
      wait_tx_frames(1);
      if (last_m1() == 0 && tx_checker.frame_m1[tx_checker.frame_m1.size() - 2] == 0 &&
          last_g1()[7:4] == 0 && tx_checker.frame_g1[tx_checker.frame_g1.size() - 2][7:4] == 0) break;
    end
    note($sformatf("far end saw REI-L %0d and REI-P %0d for %0d B2 and %0d B3 errors in %0d transmit frames",
                   sum_m1(first_m1), sum_rei_p(first_m1), rx_model.b2_errors - base_b2, rx_model.b3_errors - base_b3,
                   tx_checker.frame_m1.size() - first_m1));
    if (sum_m1(first_m1) != rx_model.b2_errors - base_b2) fail("R8: far-end REI-L total differs from the B2 errors");
    if (sum_rei_p(first_m1) != rx_model.b3_errors - base_b3) begin
      string listing;
      listing = "";
      for (int i = first_m1; i < tx_checker.frame_g1.size(); i++) listing = {listing, $sformatf(" %0d", tx_checker.frame_g1[i][7:4])};
      note({"G1 REI-P per transmit frame:", listing});
      listing = "";
      foreach (rx_model.frame_b3_errors[i]) listing = {listing, $sformatf(" %0d", rx_model.frame_b3_errors[i])};
      note({"B3 errors per received frame:", listing});
      fail("R8: far-end REI-P total differs from the B3 errors");
    end
    check_error_counters("slips");
    expect_register(REG_RX_OVERFLOWS, 32'(rx_checker.dropped - base_dropped), "RX_OVERFLOWS against dropped words");
    if (!rx_checker.synced || rx_checker.resyncs != resyncs_before) fail("payload lost its place during the slips");

    // Line AIS has replaced RDI-L, RDI-P has cleared, and the transmitter sends RDI-L
    poll_register(REG_DEFECT_RAW, (1 << AIS_L) | (1 << RDI_L) | (1 << RDI_P), 1 << AIS_L, 1.2, taken,
                  "AIS-L replacing RDI-L, RDI-P clear");
    if (last_k2() != 8'h06) fail("no RDI-L in K2 while the receiver has AIS-L");

    // Hold the PCS side in reset until the traces are accepted, since the payload is not checked meanwhile
    pcs_rst_n = 0;
    stop_pcs_clock();
    note("pcs_clk stopped with pcs_rst_n held");

    // While the traces are received: an error burst, trace mismatch and C2 acceptance
    generator.c2 = 8'h33;
    fork
      check_error_burst();
      check_trace_mismatch();
      check_label_mismatch();
    join
    stop_transmit_clock();
    poll_register(REG_RX_PATH, 32'hFF, 32'h33, 3.0, taken, "C2 33h accepted");
    write_register(REG_RX_C2_EXPECTED, 32'h33);
    poll_register(REG_DEFECT_RAW, 1 << PLM_P, 0, 1.6, taken, "PLM-P clear after RX_C2_EXPECTED follows");

    // Expect the declared PLM-P to clear at the second status without it, as INTEGRATION_CLEAR is 2
    read_register(REG_DEFECT_DECLARED, data);
    if (!data[PLM_P]) fail("PLM-P cleared at the first status without the raw defect");
    check_declared(PLM_P, 0, 1.2, "PLM-P cleared");

    // Three equal messages are accepted through the justifications, and TIM-L and TIM-P clear
    read_register(REG_DEFECT_RAW, data);
    if (!data[TIM_L] || !data[TIM_P]) fail("no TIM-L and TIM-P before the expected traces were accepted");
    poll_register(REG_RX_J1_ACCEPTED + 12, 32'hFFFF_FFFF, {trace_byte(8'h30, 12), trace_byte(8'h30, 13),
                  trace_byte(8'h30, 14), trace_byte(8'h30, 15)}, 52.0 - ($realtime - released) / frame_ns(), taken,
                  "J1 message accepted");
    taken = ($realtime - released) / frame_ns();
    note($sformatf("traces accepted %.2f frames after the start", taken));
    if (taken < 48.5) fail("trace accepted before three whole messages");
    expect_trace(REG_RX_J0_ACCEPTED, 8'h20, "RX_J0_ACCEPTED");
    expect_trace(REG_RX_J1_ACCEPTED, 8'h30, "RX_J1_ACCEPTED");
    poll_register(REG_DEFECT_RAW, (1 << TIM_L) | (1 << TIM_P), 0, 1.2, taken, "TIM-L and TIM-P clear once accepted");

    // Release the PCS side; the RX FIFO was flushed, so the payload restarts with fresh words
    // Words written after the flush may hold bytes that were already in the receive pipeline
    resyncs_before = rx_checker.resyncs;
    rx_checker.expect_restart(rx_model.payload.size() - 256);
    start_pcs_clock();
    pcs_rst_n = 1;
    wait_payload_resumed(resyncs_before, 1.2, "after pcs_rst_n");

    // New data flag forward to pointer 609 (J1 in row 1), with the payload running on
    // The old SPE still reaches its own J1 in row 0 first, so B3 is closed twice in that frame.
    clear_counters();
    resyncs_before = rx_checker.resyncs;
    generator.ndf_value = 609;
    generator.request_ndf = 1;
    note("new data flag to pointer 609");
    poll_register(REG_NDF_EVENTS, 32'hFFFF_FFFF, 1, 2.5, taken, "NDF");
    expect_pointer(609, "after NDF");
    wait_frames(1.1);
    check_error_counters("NDF to pointer 609");
    if (!rx_checker.synced || rx_checker.resyncs != resyncs_before) fail("payload lost its place at the NDF to pointer 609");
    clear_counters();

    // Path AIS; payload writing must stop
    rx_checker.all_ones_allowed = 1;
    generator.ais_path = 1;
    poll_register(REG_DEFECT_RAW, 1 << AIS_P, 1 << AIS_P, 5.0, taken, "AIS-P");
    note($sformatf("AIS-P %.2f frames after all-ones pointers, %0d all-ones words written before", taken,
                   rx_checker.all_ones_words));
    if (taken < 1.5) fail("AIS-P before three all-ones frames");

    // Invalid pointers from AIS lead to LOP, while the transmitter reports RDI-P
    #(2000.0);
    words_before = rx_checker.words;
    generator.ais_path = 0;
    generator.invalid_pointer = 1;
    invalid_start = $realtime;
    note("invalid pointers");
    sample_transmitter(2, k2, m1, g1);
    if (!g1[3]) fail("no RDI-P in G1 while the pointer is in AIS");
    poll_register(REG_DEFECT_RAW, 1 << LOP_P, 1 << LOP_P, 10.5 - ($realtime - invalid_start) / frame_ns(), taken, "LOP-P");
    taken = ($realtime - invalid_start) / frame_ns();
    note($sformatf("LOP-P %.2f frames after invalid pointers", taken));
    if (taken < 6.5) fail("LOP-P before eight invalid pointers");
    expect_register(REG_NDF_EVENTS, 0, "no NDF counted in AIS or LOP");
    sample_transmitter(2, k2, m1, g1);
    if (!g1[3]) fail("no RDI-P in G1 while the pointer is in LOP");
    if (rx_checker.words != words_before) fail("payload written with the pointer in AIS or LOP");
  endtask

  // Receive and AHB resets, stopped rx_clk (R5 receive side, R6, S4, R7)
  task automatic test_resets();
    logic [31:0] data;
    real taken;
    realtime released;
    realtime stopped;
    int first_frame;
    int checked;
    int relocks_before;
    int resyncs_before;
    pcs_valid_mode = VALID_OFF;
    start_generator_ndf(609, released);
    stop_transmit_clock();
    note("generated frames with pointer 609, J1 in row 1, tx_clk stopped");
    check_framing(released, "resets");

    // Send 100 B2 errors in every frame from here on
    inject_masks.delete();
    for (int column = 0; column < 100; column++) add_flip(6, column, 8'h01);
    inject_frames = 1000;
    wait_payload_synced(4, "resets");
    start_transmit_clock();
    while (!tx_checker.locked) @(negedge tx_clk);

    // Receive reset shorter than a pcs_clk period, moving to bit offset 20
    note("rx_rst_n pulse of 5 ns");
    resyncs_before = rx_checker.resyncs;
    rx_checker.expect_restart(rx_model.payload.size());
    relocks_before = tx_checker.relocks;
    rx_rst_n = 0;
    bit_offset = 20;
    #(5.0);
    rx_rst_n = 1;
    released = $realtime;

    // AHB reset with a write in the first cycle after release (R6, S4)
    note("hresetn with a write in the first cycle after release");
    write_register(REG_TX_C2, 32'h33);
    write_register(REG_INTEGRATION_SET, 32'h7);
    @(negedge hclk);
    #(3.0);
    hresetn = 0;
    repeat (3) @(negedge hclk);
    ahb_transfer(1, REG_INTEGRATION_CLEAR, 32'h0000_0123, data, 1);
    expect_register(REG_INTEGRATION_CLEAR, 32'h0000_0123, "R6: write in the first cycle after hresetn");
    expect_register(REG_INTEGRATION_SET, 32'h0000_4E20, "INTEGRATION_SET after hresetn");
    expect_register(REG_TX_C2, 32'h0000_001A, "TX_C2 after hresetn");
    check_framing(released, "after rx_rst_n");
    wait_payload_resumed(resyncs_before, 4.0, "after rx_rst_n");
    wait_tx_frames(1);
    if (tx_checker.frame_c2[tx_checker.frame_c2.size() - 1] != 8'h1A) fail("reset C2 not sent after hresetn");
    if (tx_checker.relocks != relocks_before) fail("the transmitter restarted on rx_rst_n or hresetn");
    if (last_m1() != 100) fail($sformatf("M1 is %0d with 100 B2 errors in every frame", last_m1()));
    resyncs_before = rx_checker.resyncs;

    // Stop rx_clk with errors flowing (R7)
    note("rx_clk stopped");
    rx_clock_enable = 0;
    stopped = $realtime;
    first_frame = tx_checker.frame_time.size();
    poll_register(REG_DEFECT_RAW, 1 << LOS, 1 << LOS, 3.5, taken, "R7: LOS with rx_clk stopped");
    note($sformatf("LOS %.2f frames after rx_clk stopped", taken));
    if (taken < 0.95) fail("LOS before two frame times without receiver status");

    // Check every transmit frame that starts three frame times after rx_clk stopped for RDI-L, RDI-P and zero REI
    checked = 0;
    while (checked == 0) begin
      wait_tx_frames(1);
      checked = 0;
      for (int i = first_frame; i < tx_checker.frame_time.size(); i++) begin
        if (tx_checker.frame_time[i] - tx_frame_ns() < stopped + 3.1 * tx_frame_ns()) continue;
        checked++;
        if (tx_checker.frame_k2[i] != 8'h06) fail($sformatf("R7: K2 %h in frame %0d with rx_clk stopped", tx_checker.frame_k2[i], i));
        if (tx_checker.frame_m1[i] != 0) fail($sformatf("R7: M1 %0d in frame %0d with rx_clk stopped", tx_checker.frame_m1[i], i));
        if (tx_checker.frame_g1[i][7:3] != 5'b00001)
          fail($sformatf("R7: G1 %h in frame %0d with rx_clk stopped, expected RDI-P and zero REI-P", tx_checker.frame_g1[i], i));
      end
    end
    note($sformatf("%0d transmit frames checked with rx_clk stopped", checked));
    if (rx_checker.resyncs != resyncs_before) fail("received payload lost its place before rx_clk stopped");

    // Restart it; the generator pauses with the clock, so the payload must continue
    inject_frames = 0;
    rx_clock_enable = 1;
    note("rx_clk running again");
    poll_register(REG_DEFECT_RAW, (1 << LOS) | (1 << OOF), 0, 4.0, taken, "LOS clear after rx_clk returns");
    wait_tx_frames(2);
    if (last_k2() != 8'h00) fail("RDI-L still sent after rx_clk returned");
    if (rx_checker.resyncs != resyncs_before) fail("received payload lost its place across the stopped rx_clk");

    // The errors are all in the line overhead, so the path overhead from J1 in row 1 on reads clean
    expect_pointer(609, "after rx_clk returned");
    expect_register(REG_B3_ERRORS, 0, "B3_ERRORS with J1 in row 1");
    expect_register(REG_REI_P, 0, "REI_P with J1 in row 1");

    check_overhead_out_of_frame();
  endtask

  // Wait for a row of a generated frame; a knob set then applies from the next frame
  task automatic wait_generator(input int frame, input int row);
    while (generator.frame < frame || (generator.frame == frame && generator.row < row)) #(frame_ns() / 64.0);
  endtask

  // Words from the rx_rst_n release to the first generated word
  // A fixed count gives the receiver the same number of cycles before its first pointer in every seed.
  localparam int OPENING_WORDS = 40;

  // NDF opening after rx_rst_n, then K2 and a J0 message across a short OOF, with only rx_clk and hclk running
  task automatic check_overhead_out_of_frame();
    logic [31:0] data;
    real taken;
    stop_transmit_clock();
    pcs_rst_n = 0;
    stop_pcs_clock();
    inject_frames = 0;
    generator.k2 = 8'h00;

    // One start byte and fifteen equal bytes, so that only the count of bytes tells a cut message from a whole one
    for (int k = 0; k < 16; k++) generator.j0_message[(k + 3) % 16] = (k == 0) ? 8'hD0 : 8'h50;
    write_register(REG_NDF_EVENTS, 0);
    write_register(REG_OOF_EVENTS, 0);

    // Release rx_rst_n and start the frames between clock edges, a set number of words apart
    line_mode = LINE_RANDOM;
    @(negedge rx_clk);
    #(rx_period / 4.0);
    rx_rst_n = 0;
    @(negedge rx_clk);
    #(rx_period / 4.0);
    rx_rst_n = 1;
    repeat (OPENING_WORDS) @(negedge rx_clk);
    #(rx_period / 4.0);
    generator.opening_ndf_frames = 8;
    generator.restart(609);
    line_mode = LINE_GENERATOR;
    note("rx_rst_n, then eight frames with NDF at pointer 609 and only rx_clk and hclk running");

    // The receiver is in frame by frame 2, so it sees six or seven of the NDF enables
    poll_register(REG_DEFECT_RAW, 1 << LOP_P, 1 << LOP_P, 1.5, taken, "LOP-P after rx_rst_n");
    poll_register(REG_DEFECT_RAW, 1 << LOP_P, 0, 3.5, taken, "pointer taken from the NDF opening");
    write_register(REG_DEFECT_STICKY, (1 << LOP_P) | (1 << RDI_L));

    // Cut A1 in frames 5 to 10, so that frames 8 to about 12 are out of frame, and send K2 = 06h in frames 5 to 7
    wait_generator(4, 1);
    generator.corrupt_a1a2 = 1;
    generator.k2 = 8'h06;
    note("A1 cut and K2 = 06h from frame 5");
    wait_generator(7, 1);
    generator.k2 = 8'h00;
    wait_generator(10, 1);
    generator.corrupt_a1a2 = 0;
    note("A1 whole from frame 11");

    // Only three frames of K2 = 06h were read in frame, and the NDF run ended before LOP
    wait_generator(15, 1);
    read_register(REG_DEFECT_STICKY, data);
    if (data[LOP_P]) fail("LOP-P with at most seven NDF enables after rx_rst_n");
    if (data[RDI_L]) fail("RDI-L after three frames of K2 = 06h in frame and an OOF");
    expect_register(REG_OOF_EVENTS, 1, "one OOF from the cut A1 bytes");
    read_register(REG_DEFECT_RAW, data);
    if (data[OOF] || data[LOP_P] || data[RDI_L])
      fail($sformatf("DEFECT_RAW %h after the OOF, expected OOF, LOP-P and RDI-L clear", data));
    read_register(REG_NDF_EVENTS, data);
    note($sformatf("%0d NDF enables taken from the opening", data));
    if (data < 6 || data > 7) fail($sformatf("NDF_EVENTS %0d after an opening of eight NDF frames", data));

    // The J0 message cut by the OOF does not count, so the one from frame 51 is the third whole message
    wait_generator(51, 1);
    read_register(REG_RX_J0_ACCEPTED, data);
    if (data !== 32'h0) fail($sformatf("J0 message accepted by frame 51, with the one cut by the OOF counted (%h)", data));
    poll_register(REG_RX_J0_ACCEPTED, 32'hFFFF_FFFF, 32'hD050_5050, 17.0, taken,
                  "J0 message after three whole messages");
    note($sformatf("J0 message accepted in generated frame %0d", generator.frame));
    for (int word = 1; word < 4; word++)
      expect_register(REG_RX_J0_ACCEPTED + 12'(4 * word), 32'h5050_5050, "RX_J0_ACCEPTED");
  endtask

  bit transmit_done;

  // Trace messages with distinct bytes; byte 0 alone has bit 7 set
  function automatic logic [7:0] trace_byte(input logic [7:0] base, input int index);
    return index == 0 ? (base | 8'h80) : base + 8'(index);
  endfunction

  task automatic write_trace(input logic [11:0] address, input logic [7:0] base);
    for (int word = 0; word < 4; word++) begin
      write_register(address + 12'(4 * word), {trace_byte(base, 4 * word), trace_byte(base, 4 * word + 1),
                                                trace_byte(base, 4 * word + 2), trace_byte(base, 4 * word + 3)});
    end
  endtask

  task automatic expect_trace(input logic [11:0] address, input logic [7:0] base, input string what);
    for (int word = 0; word < 4; word++) begin
      expect_register(address + 12'(4 * word), {trace_byte(base, 4 * word), trace_byte(base, 4 * word + 1),
                                                trace_byte(base, 4 * word + 2), trace_byte(base, 4 * word + 3)}, what);
    end
  endtask

  function automatic bit in_trace(input logic [7:0] value, input logic [7:0] base);
    for (int k = 0; k < 16; k++) if (value === trace_byte(base, k)) return 1;
    return 0;
  endfunction

  // Check that the trace bytes sent from a frame on follow the message in order
  function automatic void check_sent_trace(input logic [7:0] sent [$], input int first, input logic [7:0] base,
                                           input string what);
    int index;
    index = -1;
    for (int k = 0; k < 16; k++) if (sent[first] === trace_byte(base, k)) index = k;
    if (index < 0) begin
      fail($sformatf("%s: byte %h sent, not in the message", what, sent[first]));
      return;
    end
    for (int i = first; i < sent.size(); i++) begin
      if (sent[i] !== trace_byte(base, index)) begin
        fail($sformatf("%s: byte %h sent where message byte %0d (%h) was due", what, sent[i], index, trace_byte(base, index)));
        return;
      end
      index = (index + 1) % 16;
    end
  endfunction

  // Transmit FIFO stress, underflow restart, transmit and PCS resets and collisions, with receive OOF, LOS and LOF
  task automatic test_transmit();
    start_loopback("transmit", 0);
    write_register(REG_INTEGRATION_SET, 2);
    write_register(REG_INTEGRATION_CLEAR, 2);
    clear_counters();
    base_underflows = tx_checker.underflows;
    fork
      begin
        transmit_thread();
        transmit_done = 1;
      end
      receive_defect_thread();
    join
  endtask

  // Stop hclk until 21.5 frames after the start, then check that LOF takes the value between 22.5 and 26 frames
  // after it. The first read waits a frame after hclk runs again, because only a fresh receiver status counts.
  task automatic check_lof_change(input realtime start, input bit value, input string since, input string early);
    logic [31:0] data;
    real taken;
    string what;
    what = value ? "LOF set" : "LOF clear";
    hclk_enable = 0;
    if ($realtime - start < 21.5 * frame_ns()) wait_frames(21.5 - ($realtime - start) / frame_ns());
    hclk_enable = 1;
    wait_frames(1.05);
    read_register(REG_DEFECT_RAW, data);
    if (data[LOF] === value) fail(early);
    poll_register(REG_DEFECT_RAW, 1 << LOF, 32'(value) << LOF, 26.0 - ($realtime - start) / frame_ns(), taken, what);
    taken = ($realtime - start) / frame_ns();
    note($sformatf("%s %.2f frames after %s", what, taken, since));
    if (taken < 22.5) fail(early);
  endtask

  // Assert rx_rst_n in row 4 of a generated frame while LOS and LOF are set, and read DEFECT_RAW in the first hclk
  // cycle after the release. DEFECT_RAW holds the last receiver status, so that read still shows both defects, and the
  // first status sent after the release must show them clear, out of frame and with the pointer in LOP.
  task automatic check_receive_reset(output realtime released);
    logic [31:0] previous;
    logic [31:0] data;
    real taken;

    // Start generated frames, which the framer needs two frames to lock to
    @(negedge rx_clk);
    #(rx_period / 4.0);
    generator.restart(522);
    line_mode = LINE_GENERATOR;
    wait_generator(0, 4);
    read_register(REG_DEFECT_RAW, previous);
    if (!previous[LOS] || !previous[LOF] || !previous[OOF])
      fail($sformatf("DEFECT_RAW %h before rx_rst_n, expected LOS, LOF and OOF", previous));

    // Release just after a rising hclk edge, so that the read below is in the first hclk cycle
    note("rx_rst_n in row 4 of a generated frame with LOS and LOF set");
    rx_rst_n = 0;
    repeat (3) @(posedge hclk);
    #(1.0);
    line_mode = LINE_RANDOM;
    rx_rst_n = 1;
    released = $realtime;
    read_register(REG_DEFECT_RAW, data);
    if (data[LOS] !== 1'b1 || data[LOF] !== 1'b1 || data[OOF] !== 1'b1)
      fail($sformatf("DEFECT_RAW %h in the first hclk cycle after rx_rst_n, before any receiver status", data));

    // Wait for the first status after the release
    poll_register(REG_DEFECT_RAW, 1 << LOF, 0, 1.5, taken, "LOF clear after rx_rst_n");
    read_register(REG_DEFECT_RAW, data);
    note($sformatf("DEFECT_RAW %h %.2f frames after rx_rst_n", data, taken));
    if (data[LOS] || data[LOF] || !data[OOF] || !data[LOP_P])
      fail($sformatf("DEFECT_RAW %h after rx_rst_n, expected OOF and LOP-P with LOS and LOF clear", data));
    read_register(REG_DEFECT_STICKY, data);
    if (!data[LOS] || !data[LOF]) fail($sformatf("DEFECT_STICKY %h lost LOS or LOF on rx_rst_n", data));
  endtask

  task automatic receive_defect_thread();
    real taken;
    realtime slipped;
    realtime oof_seen;
    realtime released;
    realtime in_frame_seen;
    int cut_first;
    logic [31:0] data;
    logic [7:0] k2;
    logic [7:0] m1;
    logic [7:0] g1;

    // A bit slip in frame; the payload is not checked, since the pointer may settle on shifted bytes
    receive_payload_checked = 0;
    bit_offset = 21;
    slipped = $realtime;
    note("bit slip to offset 21");
    poll_register(REG_DEFECT_RAW, 1 << OOF, 1 << OOF, 6.0, taken, "OOF after a bit slip");

    // Send zeros at once, so that the framer cannot find the new offset
    line_mode = LINE_ZEROS;
    oof_seen = $realtime;
    taken = (oof_seen - slipped) / frame_ns();
    note($sformatf("OOF %.2f frames after the bit slip", taken));
    if (taken < 2.9) fail("OOF before four errored frames");
    if (taken > 5.3) fail("OOF later than four errored frames and a status");
    expect_register(REG_OOF_EVENTS, 1, "OOF_EVENTS after the bit slip");

    // Raise LOS, then send random data
    poll_register(REG_DEFECT_RAW, 1 << LOS, 1 << LOS, 1.6, taken, "LOS on all-zero words");
    check_declared(LOS, 1, 2.2, "LOS declared");
    wait_tx_frames(2);
    if (last_k2() != 8'h06) fail("no RDI-L in K2 while the receiver has LOS");
    line_mode = LINE_RANDOM;
    while (!transmit_done) #(frame_ns() / 8.0);

    // Run rx_clk alone for the LOF waits
    stop_transmit_clock();
    stop_pcs_clock();
    note("tx_clk, pcs_clk and hclk stopped for the LOF wait");
    check_lof_change(oof_seen, 1, "OOF was seen", "LOF before 24 frames of OOF");
    read_register(REG_DEFECT_RAW, data);
    if (!data[LOS]) fail("LOS cleared without the framer going in frame");

    // Clear LOS and LOF with rx_rst_n, then count LOF again from the release with random data
    check_receive_reset(released);
    check_lof_change(released, 1, "rx_rst_n was released", "LOF before 24 frames out of frame after rx_rst_n");

    // Send generated frames and check RDI-L while LOF is still set
    @(negedge rx_clk);
    #(rx_period / 4.0);
    generator.restart(522);
    line_mode = LINE_GENERATOR;
    released = $realtime;
    note("generated frames with LOF set");
    sample_transmitter(2, k2, m1, g1);
    if (k2 != 8'h06) fail("no RDI-L in K2 while the receiver has LOF");

    // Cut A1 in four frames from frame 3, once the framer is in frame, for a short OOF with LOF set
    write_register(REG_OOF_EVENTS, 0);
    wait_generator(2, 1);
    cut_first = generator.frame + 1;
    generator.corrupt_a1a2 = 1;
    note($sformatf("A1 cut in frames %0d to %0d", cut_first, cut_first + 3));
    check_framing(released, "generated frames");
    read_register(REG_DEFECT_RAW, data);
    if (!data[LOF]) fail("LOF cleared as the framer went in frame");
    wait_generator(cut_first + 3, 1);
    generator.corrupt_a1a2 = 0;
    poll_register(REG_DEFECT_RAW, 1 << OOF, 1 << OOF, 2.0, taken, "OOF from the cut A1 bytes");
    read_register(REG_DEFECT_RAW, data);
    if (!data[LOF]) fail("LOF cleared during a short OOF");
    expect_register(REG_OOF_EVENTS, 1, "one OOF from the cut A1 bytes");

    // Check that LOF clears 24 frames after the short OOF ends, not 24 frames after the first framing
    poll_register(REG_DEFECT_RAW, 1 << OOF, 0, 4.5, taken, "in frame after the cut A1 bytes");
    in_frame_seen = $realtime;
    note("in frame again after the short OOF");
    check_lof_change(in_frame_seen, 0, "in frame was seen again", "LOF clear before 24 frames in frame");

    // Raise LOS again, then clear it with a receive reset while random data keeps the framer out of frame
    line_mode = LINE_ZEROS;
    poll_register(REG_DEFECT_RAW, 1 << LOS, 1 << LOS, 1.6, taken, "LOS on all-zero words after LOF cleared");
    line_mode = LINE_RANDOM;
    rx_rst_n = 0;
    #(30.0);
    rx_rst_n = 1;
    poll_register(REG_DEFECT_RAW, (1 << LOS) | (1 << LOF), 0, 2.5, taken, "LOS and LOF clear after rx_rst_n");
  endtask

  task automatic wait_stream_synced(input real timeout_frames, input string what);
    realtime start;
    start = $realtime;
    while (tx_checker.restart_pending || !tx_checker.stream_synced) begin
      #(1000.0);
      if ($realtime - start > timeout_frames * frame_ns()) begin
        fail(what);
        return;
      end
    end
  endtask

  task automatic transmit_thread();
    logic [31:0] data;
    logic [31:0] previous;
    realtime released;
    realtime written;
    real taken;
    int underflows_before;
    int relocks_before;
    int reads;
    longint seen;
    int counted;
    int clears;
    int trace_first;

    // Write the transmit traces
    write_trace(REG_TX_J0_TRACE, 8'h40);
    write_trace(REG_TX_J1_TRACE, 8'h60);
    trace_first = tx_checker.frame_j0.size() + 2;

    // Forced underflows with reads of TX_UNDERFLOWS at its increments (R3, R4), and TX_C2 written during frames
    fork
      for (int pause = 0; pause < 3; pause++) begin
        pcs_valid_mode = VALID_OFF;
        #(8000.0 + 9000.0 * pause);
        pcs_valid_mode = VALID_ALWAYS;
        underflows_before = tx_checker.underflows;
        previous = 0;
        for (reads = 0; reads < 600; reads++) begin
          read_register(REG_TX_UNDERFLOWS, data);
          if (data < previous) fail($sformatf("TX_UNDERFLOWS went back from %0d to %0d", previous, data));
          previous = data;
        end
        if (tx_checker.underflows != underflows_before) fail("R3: underflow again after a restart with valid held high");
      end
      for (int i = 0; i < 4; i++) begin
        #($urandom_range(1000, 40000) * 1.0);
        write_register(REG_TX_C2, 32'h40 + i);
      end
    join
    written = $realtime;
    if (tx_checker.underflows - base_underflows < 3) fail("PCS pauses caused no transmit underflows");
    while (tx_checker.frame_c2[tx_checker.frame_c2.size() - 1] != 8'h43 && $realtime - written < 3.5 * frame_ns())
      #(1000.0);
    if (tx_checker.frame_c2[tx_checker.frame_c2.size() - 1] != 8'h43) fail("last TX_C2 write not sent");
    foreach (tx_checker.frame_c2[i]) begin
      if (!(tx_checker.frame_c2[i] inside {8'h1A, 8'h40, 8'h41, 8'h42, 8'h43}))
        fail($sformatf("C2 %h sent, never written", tx_checker.frame_c2[i]));
    end
    note($sformatf("%0d underflows, %0d payload starts", tx_checker.underflows - base_underflows, tx_checker.starts));
    expect_register(REG_TX_UNDERFLOWS, 32'(tx_checker.underflows - base_underflows), "R4: TX_UNDERFLOWS over AHB");

    // Random valid on a jittered pcs_clk, with clears of TX_UNDERFLOWS at random phases
    write_register(REG_TX_UNDERFLOWS, 0);
    underflows_before = tx_checker.underflows;
    pcs_valid_mode = VALID_RANDOM;
    pcs_valid_percent = 90;
    seen = 0;
    clears = 0;
    repeat (60) begin
      read_register(REG_TX_UNDERFLOWS, data);
      write_register(REG_TX_UNDERFLOWS, 0);
      seen += data;
      clears++;
      repeat ($urandom_range(0, 150)) @(negedge hclk);
    end
    pcs_valid_mode = VALID_ALWAYS;
    wait_frames(1.1);
    read_register(REG_TX_UNDERFLOWS, data);
    seen += data;
    counted = tx_checker.underflows - underflows_before;
    note($sformatf("%0d underflows with random valid, %0d read across %0d clears", counted, seen, clears));
    if (seen > counted) fail("TX_UNDERFLOWS counted an underflow twice across clears");
    if (counted - seen > clears) fail("TX_UNDERFLOWS lost more than the increments between a read and its clear");

    check_sent_trace(tx_checker.frame_j0, trace_first, 8'h40, "J0 trace");
    check_sent_trace(tx_checker.frame_j1, trace_first, 8'h60, "J1 trace");

    // PCS reset shorter than a tx_clk period (R5)
    note("pcs_rst_n pulse of 4 ns");
    @(posedge pcs_clk);
    #(3.0);
    tx_checker.expect_stream_restart(pcs_stream.total_bits());
    pcs_rst_n = 0;
    #(4.0);
    pcs_rst_n = 1;
    #(20000.0);
    wait_stream_synced(1.2, "R5: transmit payload did not restart after pcs_rst_n");

    // Transmit reset shorter than a pcs_clk period (R5)
    note("tx_rst_n pulse of 3 ns");
    tx_checker.expect_restart(pcs_stream.total_bits() - 264);
    relocks_before = tx_checker.relocks;
    tx_rst_n = 0;
    #(3.0);
    tx_rst_n = 1;
    released = $realtime;
    while (tx_checker.relocks <= relocks_before) @(negedge tx_clk);
    taken = (tx_checker.relock_time - released) / tx_period - 21.0;
    note($sformatf("transmit frame restarted %.1f cycles after the release", taken));
    if (taken > 16.0) fail("transmit frame did not restart at row 0, word 0 after tx_rst_n");

    // The transmitter takes the written configuration before its first overhead bytes after the reset
    trace_first = tx_checker.frame_j0.size();
    while (tx_checker.row < 3) @(negedge tx_clk);
    if (tx_checker.current_c2 != 8'h43) fail($sformatf("C2 %h sent first after tx_rst_n, 43h written", tx_checker.current_c2));
    if (!in_trace(tx_checker.current_j0, 8'h40)) fail($sformatf("J0 %h sent first after tx_rst_n", tx_checker.current_j0));
    if (!in_trace(tx_checker.current_j1, 8'h60)) fail($sformatf("J1 %h sent first after tx_rst_n", tx_checker.current_j1));
    wait_stream_synced(1.2, "R5: transmit payload did not restart after tx_rst_n");
    if (tx_checker.frame_j0.size() > trace_first) begin
      check_sent_trace(tx_checker.frame_j0, trace_first, 8'h40, "J0 trace after tx_rst_n");
      check_sent_trace(tx_checker.frame_j1, trace_first, 8'h60, "J1 trace after tx_rst_n");
    end

    // Transmit reset held for two and a half frames
    note("tx_rst_n held");
    tx_checker.expect_restart(pcs_stream.total_bits() - 264);
    tx_rst_n = 0;
    poll_register(REG_DEFECT_RAW, 1 << TX_INACTIVE, 1 << TX_INACTIVE, 3.5, taken, "TX_INACTIVE with tx_rst_n held");
    tx_rst_n = 1;
    poll_register(REG_DEFECT_RAW, 1 << TX_INACTIVE, 0, 2.5, taken, "TX_INACTIVE clear");
    wait_stream_synced(1.2, "transmit payload did not restart after a long tx_rst_n");
  endtask

  // Run selection
  initial begin
    real period_argument;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      if (period_argument > 7.1 && period_argument < 7.4) tx_period = period_argument;
    end
    void'($urandom(seed));
    pcs_stream = new();
    tx_checker = new(pcs_stream);
    generator = new();
    rx_model = new();
    rx_checker = new(rx_model.payload);
    build_scrambler();
    configure_run();
    clocks_configured = 1;
    note($sformatf("seed %0d, tx %.4f ns, rx %.4f ns, pcs %.2f ns, hclk %.2f ns", seed, tx_period, rx_period, pcs_period, hclk_period));
    run_test();
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = bench_errors + tx_checker.errors + rx_checker.errors;
    note($sformatf("transmit frames %0d, payload starts %0d, underflows %0d, received words %0d, resyncs %0d, dropped %0d",
                   tx_checker.frames, tx_checker.starts, tx_checker.underflows, rx_checker.words, rx_checker.resyncs,
                   rx_checker.dropped));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total, test_name);
    end
    $finish;
  endtask

endmodule
