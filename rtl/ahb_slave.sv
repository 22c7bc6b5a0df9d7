// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,

  // Register file access
  output logic [9:0]  address,
  output logic        write_enable,
  output logic [31:0] write_data,

  // Commit handshake
  input  logic        busy,
  input  logic        core_in_reset,
  output logic        start,
  output logic        start_commit,
  output logic        start_clear
);

  logic       access;
  logic       access_write;
  logic       error_first;
  logic       error_second;
  logic       command;
  logic       command_commit;
  logic       command_clear;

  logic       address_phase;
  logic       address_bad;
  logic       control_write;
  logic       control_hold;
  logic       command_active;
  logic       command_error;
  logic       command_wait;
  logic       command_go;
  logic       direct_go;

  // Decode the address phase
  assign address_phase = hsel & htrans[1] & hready;
  assign address_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // Hold a CONTROL write for a cycle when the handshake is busy or the core is in reset
  // The write data arrives too late in the cycle to decide HREADYOUT from it, so the command bits are
  // captured first and judged in the next cycle.
  assign control_write = access & access_write & ({address, 2'b00} == xpt_pkg::ADDR_CONTROL);
  assign control_hold = control_write & (busy | core_in_reset);

  // Judge a captured command
  assign command_active = command_commit | command_clear;
  assign command_error = command & command_active & core_in_reset;
  assign command_wait = command & command_active & !core_in_reset & busy;
  assign command_go = command & command_active & !core_in_reset & !busy;

  // Start the handshake at the end of the data phase
  assign direct_go = control_write & !control_hold & (hwdata[0] | hwdata[1]);
  assign start = direct_go | command_go;
  assign start_commit = command ? command_commit : hwdata[0];
  assign start_clear = command ? command_clear : hwdata[1];

  // Drive the response
  // An ERROR captured before the reset releases waits with HRESP low, as any wait state must.
  assign hreadyout = rst_n & !control_hold & !error_first & !command_error & !command_wait;
  assign hresp = (error_first & rst_n) | error_second | command_error;
  assign write_enable = access & access_write;
  assign write_data = hwdata;

  // Step the transfer state
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      error_second <= 1'b0;
      command <= 1'b0;
    end else begin
      error_second <= 1'b0;
      command <= 1'b0;
      if (control_hold || command_wait) begin
        command <= 1'b1;
      end else if (error_first || command_error) begin
        error_second <= 1'b1;
      end
    end
  end

  // Capture the address phase
  // hresetn clears these flops directly, and the synchronized reset does not, because another slave's
  // HREADY can end an address phase to this slave while the synchronized reset still holds. The captured
  // transfer then waits in its data phase until the reset releases. This needs hresetn to rise
  // synchronously to hclk, as AHB-Lite releases it.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access <= 1'b0;
      error_first <= 1'b0;
      address <= '0;
    end else if (address_phase) begin
      access <= !address_bad;
      error_first <= address_bad;
      address <= haddr[11:2];
    end else if (rst_n) begin
      access <= 1'b0;
      error_first <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      access_write <= hwrite;
    end
  end

  // Capture the command bits of a held CONTROL write
  always_ff @(posedge hclk) begin
    if (control_hold) begin
      command_commit <= hwdata[0];
      command_clear <= hwdata[1];
    end
  end

endmodule
