// Muhabura-XPT top-level testbench
`timescale 1ns / 1ps

module xpt_tb;
  import xpt_model_pkg::*;
  import xpt_tb_pkg::*;

  localparam real HCLK_PERIOD = 4.0;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int SLOW_FADE_STEP = 2048;

  // Clocks and resets
  real core_period;
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  // Design ports
  logic [319:0] sdi_in_data;
  logic [15:0]  sdi_in_valid;
  logic [31:0]  sdi_in_sub;
  logic [319:0] sdi_out_data;
  logic [15:0]  sdi_out_valid;
  logic [31:0]  sdi_out_sub;
  logic [3:0]   genlock_frame;
  logic [3:0]   genlock_line;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  longint cycle;

  muhabura_xpt dut (
    .sdi_in_data   (sdi_in_data),
    .sdi_in_valid  (sdi_in_valid),
    .sdi_in_sub    (sdi_in_sub),
    .sdi_out_data  (sdi_out_data),
    .sdi_out_valid (sdi_out_valid),
    .sdi_out_sub   (sdi_out_sub),
    .genlock_frame (genlock_frame),
    .genlock_line  (genlock_line),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  xpt_ahb_master u_ahb (
    .hclk       (hclk),
    .core_cycle (cycle),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .hresp      (ahb_hresp)
  );

  // Drive HREADY from the slave that owns the data phase
  // A default slave, always ready with OKAY, owns every data phase that is not this block's, so HREADY
  // stays high while the block is idle or in reset, as on a shared bus.
  logic ahb_owner;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      ahb_owner <= 1'b0;
    else if (ahb_hready)
      ahb_owner <= ahb_hsel;
  end

  assign ahb_hready = !ahb_owner | ahb_hreadyout;

  `include "xpt_tb_core.svh"
  `include "xpt_tb_host.svh"
  `include "xpt_tb_tests.svh"
endmodule
