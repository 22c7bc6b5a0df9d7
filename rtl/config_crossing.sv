// Configuration crossing into core_clk

module config_crossing (
  input  logic         hclk,
  input  logic         rst_n_ahb,
  input  logic         core_clk,
  input  logic         rst_n_core,
  input  logic         scan_en,

  // Commit request from the AHB slave
  input  logic         start,
  input  logic         start_commit,
  input  logic         start_clear,
  output logic         busy,
  output logic         core_in_reset,
  output logic         core_reset,

  // Pending configuration
  input  logic [63:0]  pending_source,
  input  logic [31:0]  pending_slot,
  input  logic [255:0] pending_fade_step,
  input  logic [43:0]  pending_lines,
  input  logic [43:0]  pending_switch_line,
  input  logic [63:0]  pending_half,
  input  logic [63:0]  pending_open,
  input  logic [63:0]  pending_length,

  // Core shadow registers
  output logic [63:0]  shadow_source,
  output logic [31:0]  shadow_slot,
  output logic [255:0] shadow_fade_step,
  output logic [43:0]  shadow_lines,
  output logic [43:0]  shadow_switch_line,
  output logic [63:0]  shadow_half,
  output logic [63:0]  shadow_open,
  output logic [63:0]  shadow_length,
  output logic         clear
);

  logic         hold_commit;
  logic         hold_clear;
  logic [63:0]  hold_source;
  logic [31:0]  hold_slot;
  logic [255:0] hold_fade_step;
  logic [43:0]  hold_lines;
  logic [43:0]  hold_switch_line;
  logic [63:0]  hold_half;
  logic [63:0]  hold_open;
  logic [63:0]  hold_length;

  logic         request;
  logic         release_wait;
  logic         acknowledge_ahb;
  logic         request_core;
  logic         ready;
  logic         acknowledge;
  logic         accept;
  logic         accepted;
  logic         command_commit;
  logic         command_clear;
  logic         load;
  logic         load_enable;
  logic         in_reset;
  logic         reset_flag;
  logic         hold_clk;
  logic         shadow_clk;

  // Copy the pending configuration on a commit
  clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_commit <= start_commit;
    hold_clear <= start_clear;
    hold_source <= pending_source;
    hold_slot <= pending_slot;
    hold_fade_step <= pending_fade_step;
    hold_lines <= pending_lines;
    hold_switch_line <= pending_switch_line;
    hold_half <= pending_half;
    hold_open <= pending_open;
    hold_length <= pending_length;
  end

  // Run the hclk side of the handshake
  always_ff @(posedge hclk) begin
    if (!rst_n_ahb) begin
      request <= 1'b0;
      release_wait <= 1'b0;
    end else if (request) begin
      if (acknowledge_ahb || core_in_reset) begin
        request <= 1'b0;
        release_wait <= 1'b1;
      end
    end else if (release_wait) begin
      if (!acknowledge_ahb) begin
        release_wait <= 1'b0;
      end
    end else if (start) begin
      request <= 1'b1;
    end
  end

  assign busy = request | release_wait | acknowledge_ahb;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // Accept only a request raised after the core reset
  // A request cancelled by a core reset can still show high when the core leaves reset. It is
  // acknowledged without a load, so the hclk side finishes even if it never saw the reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n_core) begin
      ready <= 1'b0;
      acknowledge <= 1'b0;
      accepted <= 1'b0;
    end else begin
      ready <= ready | !request_core;
      acknowledge <= request_core;
      accepted <= accept;
    end
  end

  assign accept = ready & request_core & !acknowledge;

  // Capture the command bits as qualified data
  always_ff @(posedge core_clk) begin
    if (accept) begin
      command_commit <= hold_commit;
      command_clear <= hold_clear;
    end
  end

  assign load = accepted & command_commit;
  assign clear = accepted & command_clear;

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_ahb)
  );

  // Load the shadow registers in one cycle
  assign load_enable = load | !rst_n_core;

  clock_gate u_shadow_gate (
    .clk       (core_clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n_core) begin
      for (int o = 0; o < xpt_pkg::OUTPUTS; o++) begin
        shadow_source[4*o+:4] <= 4'(o);
      end
      shadow_slot <= '0;
      shadow_fade_step <= '0;
      shadow_lines <= {xpt_pkg::SLOTS{xpt_pkg::LINES_RESET}};
      shadow_switch_line <= {xpt_pkg::SLOTS{xpt_pkg::SWITCH_LINE_RESET}};
      shadow_half <= {xpt_pkg::SLOTS{xpt_pkg::HALF_RESET}};
      shadow_open <= {xpt_pkg::SLOTS{xpt_pkg::OPEN_RESET}};
      shadow_length <= {xpt_pkg::SLOTS{xpt_pkg::LENGTH_RESET}};
    end else begin
      shadow_source <= hold_source;
      shadow_slot <= hold_slot;
      shadow_fade_step <= hold_fade_step;
      shadow_lines <= hold_lines;
      shadow_switch_line <= hold_switch_line;
      shadow_half <= hold_half;
      shadow_open <= hold_open;
      shadow_length <= hold_length;
    end
  end

  // Flag a core reset until the next commit
  always_ff @(posedge core_clk) begin
    if (!rst_n_core) begin
      reset_flag <= 1'b1;
    end else if (load) begin
      reset_flag <= 1'b0;
    end
  end

  // Report the core reset state to hclk
  always_ff @(posedge core_clk) begin
    in_reset <= !rst_n_core;
  end

  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk (hclk),
    .d   ({reset_flag, in_reset}),
    .q   ({core_reset, core_in_reset})
  );

endmodule
