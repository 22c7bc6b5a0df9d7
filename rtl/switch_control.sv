// Output switch control

module switch_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  pending_source,
  input  logic [1:0]  slot,
  input  logic [3:0]  window,
  input  logic [3:0]  window_previous,
  input  logic        commit_word,
  input  logic        fade_enabled,
  input  logic        fade_running,
  input  logic        source_valid,
  input  logic [1:0]  source_sub,
  output logic [15:0] select,
  output logic        pass_valid,
  output logic [3:0]  active_source,
  output logic        commit_pulse,
  output logic        armed_status
);

  logic [15:0] pending_select;
  logic [15:0] active_select;
  logic        armed;
  logic        waiting;
  logic [1:0]  fade_guard;
  logic [1:0]  next_fade_guard;
  logic        window_open;
  logic        window_closing;
  logic        commit;
  logic [3:0]  next_source;
  logic        waiting_now;
  logic        first_word;

  // Decode the pending source
  always_comb begin
    pending_select = '0;
    pending_select[pending_source] = 1'b1;
  end

  // Pick the window of the output's slot
  assign window_open = window[slot];
  assign window_closing = window_previous[slot] & ~window[slot];

  // Commit after the commit word or at the window end
  assign commit = armed & ((window_open & commit_word) | window_closing);
  assign select = commit ? pending_select : active_select;
  assign next_source = commit ? pending_source : active_source;

  // Hold valid low until the new source's first sub-stream 0 word
  assign waiting_now = waiting | commit;
  assign first_word = source_valid & (source_sub == 2'd0);
  assign pass_valid = source_valid & (~waiting_now | first_word);

  // Hold arming off until the audio path shows the fade that the commit starts
  always_comb begin
    next_fade_guard = fade_guard;
    if (commit & fade_enabled) begin
      next_fade_guard = 2'd3;
    end else if (fade_guard != 2'd0) begin
      next_fade_guard = fade_guard - 2'd1;
    end
  end

  // Load the reset map from the pending source while in reset, because the partition does not know its
  // output numbers and the pending source returns to the reset map in the same reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_select <= pending_select;
      active_source <= pending_source;
      armed <= 1'b0;
      waiting <= 1'b0;
      fade_guard <= 2'd0;
      commit_pulse <= 1'b0;
    end else begin
      active_select <= select;
      active_source <= next_source;
      armed <= (pending_source != next_source) & ~fade_running & (next_fade_guard == 2'd0);
      waiting <= waiting_now & ~first_word;
      fade_guard <= next_fade_guard;
      commit_pulse <= commit;
    end
  end

  assign armed_status = (pending_source != active_source) | waiting;

endmodule
