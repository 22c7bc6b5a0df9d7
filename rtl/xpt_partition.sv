// Crosspoint partition of four outputs

module xpt_partition (
  input  logic         core_clk,
  input  logic         rst_n,
  // Leave scan_in unconnected until the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [319:0] in_data,
  input  logic [15:0]  in_valid,
  input  logic [31:0]  in_sub,
  output logic [79:0]  out_data,
  output logic [3:0]   out_valid,
  output logic [7:0]   out_sub,
  input  logic [1:0]   abuf_note_valid,
  input  logic [7:0]   abuf_note_input,
  input  logic [7:0]   abuf_note_channel,
  input  logic [7:0]   abuf_note_index,
  output logic         abuf_req_valid,
  output logic [11:0]  abuf_req_addr,
  input  logic         abuf_rsp_valid,
  input  logic [38:0]  abuf_rsp_data,
  input  logic [3:0]   sw_window,
  input  logic [43:0]  sw_line,
  input  logic [15:0]  cfg_source,
  input  logic [7:0]   cfg_slot,
  input  logic [63:0]  cfg_fade_step,
  output logic [3:0]   stat_fade,
  output logic [3:0]   stat_armed,
  output logic [3:0]   stat_underflow,
  output logic [3:0]   stat_overflow
);

  logic         rst_q;
  logic [319:0] bus_data;
  logic [15:0]  bus_valid;
  logic [31:0]  bus_sub;
  logic [3:0]   window;
  logic [3:0]   window_previous;
  logic [43:0]  slot_line;
  logic [15:0]  pending_source;
  logic [7:0]   slot;
  logic [63:0]  fade_step;
  logic [1:0]   note_valid;
  logic [7:0]   note_input;
  logic [7:0]   note_channel;
  logic [7:0]   note_index;
  logic         rsp_valid;
  logic [38:0]  rsp_data;
  logic         req_valid;
  logic [11:0]  req_addr;
  logic [79:0]  stream_data;
  logic [3:0]   stream_valid;
  logic [7:0]   stream_sub;
  logic [79:0]  audio_data;
  logic [3:0]   audio_valid;
  logic [7:0]   audio_sub;
  logic [15:0]  active_source;
  logic [3:0]   commit;
  logic [3:0]   armed_status;
  logic [3:0]   fade_running;
  logic [3:0]   underflow;
  logic [3:0]   overflow;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Register the reset once
  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // Stage 2 bus register
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_data <= in_data;
    bus_sub <= in_sub;
  end

  // Register the switching, configuration and audio buffer inputs
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      window <= '0;
      window_previous <= '0;
      note_valid <= '0;
      rsp_valid <= 1'b0;
    end else begin
      window <= sw_window;
      window_previous <= window;
      note_valid <= abuf_note_valid;
      rsp_valid <= abuf_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_line <= sw_line;
    pending_source <= cfg_source;
    slot <= cfg_slot;
    fade_step <= cfg_fade_step;
    note_input <= abuf_note_input;
    note_channel <= abuf_note_channel;
    note_index <= abuf_note_index;
    rsp_data <= abuf_rsp_data;
  end

  // Outputs 4p to 4p+3
  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_output
    output_pipeline u_output (
      .clk             (core_clk),
      .rst_n           (rst_q),
      .scan_en         (scan_en),
      .bus_data        (bus_data),
      .bus_valid       (bus_valid),
      .bus_sub         (bus_sub),
      .pending_source  (pending_source[4*output_index +: 4]),
      .slot            (slot[2*output_index +: 2]),
      .fade_enabled    (|fade_step[16*output_index +: 16]),
      .fade_running    (fade_running[output_index]),
      .window          (window),
      .window_previous (window_previous),
      .slot_line       (slot_line),
      .stream_data     (stream_data[20*output_index +: 20]),
      .stream_valid    (stream_valid[output_index]),
      .stream_sub      (stream_sub[2*output_index +: 2]),
      .audio_data      (audio_data[20*output_index +: 20]),
      .audio_valid     (audio_valid[output_index]),
      .audio_sub       (audio_sub[2*output_index +: 2]),
      .active_source   (active_source[4*output_index +: 4]),
      .commit_pulse    (commit[output_index]),
      .armed_status    (armed_status[output_index]),
      .out_data        (out_data[20*output_index +: 20]),
      .out_valid       (out_valid[output_index]),
      .out_sub         (out_sub[2*output_index +: 2])
    );
  end

  // Stages 4 and 5
  audio_path u_audio (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .word_data     (stream_data),
    .word_valid    (stream_valid),
    .word_sub      (stream_sub),
    .out_data      (audio_data),
    .out_valid     (audio_valid),
    .out_sub       (audio_sub),
    .commit        (commit),
    .active_source (active_source),
    .fade_step     (fade_step),
    .fade_running  (fade_running),
    .note_valid    (note_valid),
    .note_input    (note_input),
    .note_channel  (note_channel),
    .note_index    (note_index),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .underflow     (underflow),
    .overflow      (overflow)
  );

  // Register the audio buffer request and the status outputs
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      abuf_req_valid <= 1'b0;
      stat_fade <= '0;
      stat_armed <= '0;
      stat_underflow <= '0;
      stat_overflow <= '0;
    end else begin
      abuf_req_valid <= req_valid;
      stat_fade <= fade_running;
      stat_armed <= armed_status;
      stat_underflow <= underflow;
      stat_overflow <= overflow;
    end
  end

  always_ff @(posedge core_clk) begin
    abuf_req_addr <= req_addr;
  end

endmodule
