// Status crossing into hclk

module status_crossing (
  input  logic        core_clk,
  input  logic        rst_n_core,
  input  logic        hclk,

  // Core status
  input  logic        clear,
  input  logic [15:0] fade,
  input  logic [15:0] armed,
  input  logic [15:0] deembed_error,
  input  logic [15:0] underflow,
  input  logic [15:0] overflow,

  // Register file status
  output logic [15:0] fade_ahb,
  output logic [15:0] armed_ahb,
  output logic [15:0] deembed_error_ahb,
  output logic [31:0] underflow_ahb
);

  logic [15:0] deembed_error_sticky;
  logic [31:0] underflow_sticky;

  // Hold error pulses until CLEAR
  always_ff @(posedge core_clk) begin
    if (!rst_n_core) begin
      deembed_error_sticky <= '0;
      underflow_sticky <= '0;
    end else if (clear) begin
      deembed_error_sticky <= deembed_error;
      underflow_sticky <= {overflow, underflow};
    end else begin
      deembed_error_sticky <= deembed_error_sticky | deembed_error;
      underflow_sticky <= underflow_sticky | {overflow, underflow};
    end
  end

  // Synchronize every status bit
  sync_2ff #(.WIDTH(32)) u_state_sync (
    .clk (hclk),
    .d   ({armed, fade}),
    .q   ({armed_ahb, fade_ahb})
  );

  sync_2ff #(.WIDTH(48)) u_sticky_sync (
    .clk (hclk),
    .d   ({underflow_sticky, deembed_error_sticky}),
    .q   ({underflow_ahb, deembed_error_ahb})
  );

endmodule
