// Partition audio path

module audio_path
  import xpt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [79:0]  word_data,
  input  logic [3:0]   word_valid,
  input  logic [7:0]   word_sub,
  output logic [79:0]  out_data,
  output logic [3:0]   out_valid,
  output logic [7:0]   out_sub,
  input  logic [3:0]   commit,
  input  logic [15:0]  active_source,
  input  logic [63:0]  fade_step,
  output logic [3:0]   fade_running,
  input  logic [1:0]   note_valid,
  input  logic [7:0]   note_input,
  input  logic [7:0]   note_channel,
  input  logic [7:0]   note_index,
  output logic         req_valid,
  output logic [11:0]  req_addr,
  input  logic         rsp_valid,
  input  logic [38:0]  rsp_data,
  output logic [3:0]   underflow,
  output logic [3:0]   overflow
);

  localparam int LANES = 4 * FADE_GROUPS;

  logic [15:0]         cycle_count;
  logic                timeout_tick;
  logic                age_tick;
  logic [LANES-1:0]    lane_request;
  logic [12*LANES-1:0] lane_address;
  logic [LANES-1:0]    lane_grant;
  logic [LANES-1:0]    lane_response;

  // Tick every 65,536 cycles for the fade time-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  assign timeout_tick = (cycle_count == 16'hFFFF);

  // Tick every 8,192 cycles for the age of the lanes' notes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_tick <= 1'b0;
    end else begin
      age_tick <= (cycle_count[12:0] == 13'h1FFF);
    end
  end

  // One audio output per stream output
  for (genvar k = 0; k < 4; k++) begin : g_output
    audio_output u_output (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .word_data     (word_data[20 * k +: 20]),
      .word_valid    (word_valid[k]),
      .word_sub      (word_sub[2 * k +: 2]),
      .out_data      (out_data[20 * k +: 20]),
      .out_valid     (out_valid[k]),
      .out_sub       (out_sub[2 * k +: 2]),
      .commit        (commit[k]),
      .active_source (active_source[4 * k +: 4]),
      .fade_step     (fade_step[16 * k +: 16]),
      .fade_running  (fade_running[k]),
      .timeout_tick  (timeout_tick),
      .age_tick      (age_tick),
      .note_valid    (note_valid),
      .note_input    (note_input),
      .note_channel  (note_channel),
      .note_index    (note_index),
      .read_request  (lane_request[FADE_GROUPS * k +: FADE_GROUPS]),
      .read_address  (lane_address[12 * FADE_GROUPS * k +: 12 * FADE_GROUPS]),
      .read_grant    (lane_grant[FADE_GROUPS * k +: FADE_GROUPS]),
      .read_response (lane_response[FADE_GROUPS * k +: FADE_GROUPS]),
      .response_data (rsp_data),
      .underflow     (underflow[k]),
      .overflow      (overflow[k])
    );
  end

  // Audio buffer requests of all lanes
  audio_request_arbiter #(
    .LANES (LANES)
  ) u_request_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_request  (lane_request),
    .lane_address  (lane_address),
    .lane_grant    (lane_grant),
    .lane_response (lane_response),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .rsp_valid     (rsp_valid)
  );

endmodule
