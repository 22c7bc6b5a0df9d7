// Behavioural model of the 2048x39 SRAM macro
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [38:0] memory [2048];

  // Read the old word and write the new one in the same cycle; the output is unknown after a cycle without access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
