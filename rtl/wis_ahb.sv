// AHB-Lite slave front end

module wis_ahb (
  input  logic        hclk,
  input  logic        hclk_rst_n,

  // Bus
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register file
  output logic [9:0]  register_address,
  output logic        write_enable,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  logic transfer;
  logic write_start;
  logic read_start;
  logic read_pending;

  // Accept NONSEQ and SEQ transfers only when the bus is ready
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign write_start = transfer & ahb_hwrite;
  assign read_start = transfer & ~ahb_hwrite;

  // Register the address phase
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      register_address <= '0;
      write_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (transfer) begin
        register_address <= ahb_haddr[11:2];
      end
      write_enable <= write_start;
      read_pending <= read_start;
    end
  end

  // Write data comes straight from the data phase, so a write lands at the edge that ends it
  assign write_data = ahb_hwdata;

  // Insert one wait state on reads
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= ~read_start;
    end
  end

  // Sample read data at the end of the first data-phase cycle
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      ahb_hrdata <= '0;
    end else if (read_pending) begin
      ahb_hrdata <= read_data;
    end
  end

  // Every transfer completes with OKAY, and the size is ignored
  assign ahb_hresp = 1'b0;

  logic unused_size;
  assign unused_size = ^{ahb_hsize, ahb_haddr[1:0], ahb_htrans[0]};

endmodule
