// Muhabura-XPT crosspoint core

module muhabura_xpt (
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  // Stream inputs
  input  logic [319:0] sdi_in_data,
  input  logic [15:0]  sdi_in_valid,
  input  logic [31:0]  sdi_in_sub,

  // Stream outputs
  output logic [319:0] sdi_out_data,
  output logic [15:0]  sdi_out_valid,
  output logic [31:0]  sdi_out_sub,

  // Genlock
  input  logic [3:0]   genlock_frame,
  input  logic [3:0]   genlock_line,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  logic         rst_n_core;
  logic         rst_n_ahb;

  logic [319:0] in_data;
  logic [15:0]  in_valid;
  logic [31:0]  in_sub;
  logic [3:0]   frame_strobe;
  logic [3:0]   line_strobe;

  logic [63:0]  pending_source;
  logic [31:0]  pending_slot;
  logic [255:0] pending_fade_step;
  logic [43:0]  pending_lines;
  logic [43:0]  pending_switch_line;
  logic [63:0]  pending_half;
  logic [63:0]  pending_open;
  logic [63:0]  pending_length;

  logic [63:0]  shadow_source;
  logic [31:0]  shadow_slot;
  logic [255:0] shadow_fade_step;
  logic [43:0]  shadow_lines;
  logic [43:0]  shadow_switch_line;
  logic [63:0]  shadow_half;
  logic [63:0]  shadow_open;
  logic [63:0]  shadow_length;

  logic [9:0]   register_address;
  logic         register_write;
  logic [31:0]  register_data;
  logic         start;
  logic         start_commit;
  logic         start_clear;
  logic         busy;
  logic         core_in_reset;
  logic         core_reset;
  logic         clear;

  logic [3:0]   sw_window;
  logic [43:0]  sw_line;

  logic [1:0]   note_valid;
  logic [7:0]   note_input;
  logic [7:0]   note_channel;
  logic [7:0]   note_index;
  logic [3:0]   request_valid;
  logic [47:0]  request_addr;
  logic [3:0]   response_valid;
  logic [155:0] response_data;
  logic [15:0]  deembed_error;

  logic [15:0]  stat_fade;
  logic [15:0]  stat_armed;
  logic [15:0]  stat_underflow;
  logic [15:0]  stat_overflow;
  logic [15:0]  fade_ahb;
  logic [15:0]  armed_ahb;
  logic [15:0]  deembed_error_ahb;
  logic [31:0]  underflow_ahb;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (rst_n_ahb)
  );

  // Register the stream inputs and genlock strobes
  always_ff @(posedge core_clk) begin
    if (!rst_n_core) begin
      in_valid <= '0;
      frame_strobe <= '0;
      line_strobe <= '0;
    end else begin
      in_valid <= sdi_in_valid;
      frame_strobe <= genlock_frame;
      line_strobe <= genlock_line;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= sdi_in_data;
    in_sub <= sdi_in_sub;
  end

  // AHB-Lite slave and registers
  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (rst_n_ahb),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .address       (register_address),
    .write_enable  (register_write),
    .write_data    (register_data),
    .busy          (busy),
    .core_in_reset (core_in_reset),
    .start         (start),
    .start_commit  (start_commit),
    .start_clear   (start_clear)
  );

  register_file u_register_file (
    .hclk                (hclk),
    .rst_n               (rst_n_ahb),
    .scan_en             (scan_en),
    .address             (register_address),
    .write_enable        (register_write),
    .write_data          (register_data),
    .read_data           (ahb_hrdata),
    .busy                (busy),
    .core_reset          (core_reset),
    .core_in_reset       (core_in_reset),
    .fade                (fade_ahb),
    .armed               (armed_ahb),
    .deembed_error       (deembed_error_ahb),
    .underflow           (underflow_ahb),
    .pending_source      (pending_source),
    .pending_slot        (pending_slot),
    .pending_fade_step   (pending_fade_step),
    .pending_lines       (pending_lines),
    .pending_switch_line (pending_switch_line),
    .pending_half        (pending_half),
    .pending_open        (pending_open),
    .pending_length      (pending_length)
  );

  // Clock-domain crossings
  config_crossing u_config_crossing (
    .hclk                (hclk),
    .rst_n_ahb           (rst_n_ahb),
    .core_clk            (core_clk),
    .rst_n_core          (rst_n_core),
    .scan_en             (scan_en),
    .start               (start),
    .start_commit        (start_commit),
    .start_clear         (start_clear),
    .busy                (busy),
    .core_in_reset       (core_in_reset),
    .core_reset          (core_reset),
    .pending_source      (pending_source),
    .pending_slot        (pending_slot),
    .pending_fade_step   (pending_fade_step),
    .pending_lines       (pending_lines),
    .pending_switch_line (pending_switch_line),
    .pending_half        (pending_half),
    .pending_open        (pending_open),
    .pending_length      (pending_length),
    .shadow_source       (shadow_source),
    .shadow_slot         (shadow_slot),
    .shadow_fade_step    (shadow_fade_step),
    .shadow_lines        (shadow_lines),
    .shadow_switch_line  (shadow_switch_line),
    .shadow_half         (shadow_half),
    .shadow_open         (shadow_open),
    .shadow_length       (shadow_length),
    .clear               (clear)
  );

  status_crossing u_status_crossing (
    .core_clk          (core_clk),
    .rst_n_core        (rst_n_core),
    .hclk              (hclk),
    .clear             (clear),
    .fade              (stat_fade),
    .armed             (stat_armed),
    .deembed_error     (deembed_error),
    .underflow         (stat_underflow),
    .overflow          (stat_overflow),
    .fade_ahb          (fade_ahb),
    .armed_ahb         (armed_ahb),
    .deembed_error_ahb (deembed_error_ahb),
    .underflow_ahb     (underflow_ahb)
  );

  // Switching lines
  switch_generator u_switch_generator (
    .clk           (core_clk),
    .rst_n         (rst_n_core),
    .genlock_frame (frame_strobe),
    .genlock_line  (line_strobe),
    .lines         (shadow_lines),
    .switch_line   (shadow_switch_line),
    .half          (shadow_half),
    .open          (shadow_open),
    .length        (shadow_length),
    .sw_window     (sw_window),
    .sw_line       (sw_line)
  );

  // Audio buffer
  audio_buffer u_audio_buffer (
    .clk           (core_clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_sub        (in_sub),
    .note_valid    (note_valid),
    .note_input    (note_input),
    .note_channel  (note_channel),
    .note_index    (note_index),
    .req_valid     (request_valid),
    .req_addr      (request_addr),
    .rsp_valid     (response_valid),
    .rsp_data      (response_data),
    .deembed_error (deembed_error)
  );

  // Partition 0, outputs 0 to 3
  xpt_partition u_part0 (
    .core_clk          (core_clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (part_scan_out[1:0]),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sub            (in_sub),
    .out_data          (sdi_out_data[79:0]),
    .out_valid         (sdi_out_valid[3:0]),
    .out_sub           (sdi_out_sub[7:0]),
    .abuf_note_valid   (note_valid),
    .abuf_note_input   (note_input),
    .abuf_note_channel (note_channel),
    .abuf_note_index   (note_index),
    .abuf_req_valid    (request_valid[0]),
    .abuf_req_addr     (request_addr[11:0]),
    .abuf_rsp_valid    (response_valid[0]),
    .abuf_rsp_data     (response_data[38:0]),
    .sw_window         (sw_window),
    .sw_line           (sw_line),
    .cfg_source        (shadow_source[15:0]),
    .cfg_slot          (shadow_slot[7:0]),
    .cfg_fade_step     (shadow_fade_step[63:0]),
    .stat_fade         (stat_fade[3:0]),
    .stat_armed        (stat_armed[3:0]),
    .stat_underflow    (stat_underflow[3:0]),
    .stat_overflow     (stat_overflow[3:0])
  );

  // Partition 1, outputs 4 to 7
  xpt_partition u_part1 (
    .core_clk          (core_clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (part_scan_out[3:2]),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sub            (in_sub),
    .out_data          (sdi_out_data[159:80]),
    .out_valid         (sdi_out_valid[7:4]),
    .out_sub           (sdi_out_sub[15:8]),
    .abuf_note_valid   (note_valid),
    .abuf_note_input   (note_input),
    .abuf_note_channel (note_channel),
    .abuf_note_index   (note_index),
    .abuf_req_valid    (request_valid[1]),
    .abuf_req_addr     (request_addr[23:12]),
    .abuf_rsp_valid    (response_valid[1]),
    .abuf_rsp_data     (response_data[77:39]),
    .sw_window         (sw_window),
    .sw_line           (sw_line),
    .cfg_source        (shadow_source[31:16]),
    .cfg_slot          (shadow_slot[15:8]),
    .cfg_fade_step     (shadow_fade_step[127:64]),
    .stat_fade         (stat_fade[7:4]),
    .stat_armed        (stat_armed[7:4]),
    .stat_underflow    (stat_underflow[7:4]),
    .stat_overflow     (stat_overflow[7:4])
  );

  // Partition 2, outputs 8 to 11
  xpt_partition u_part2 (
    .core_clk          (core_clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (part_scan_out[5:4]),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sub            (in_sub),
    .out_data          (sdi_out_data[239:160]),
    .out_valid         (sdi_out_valid[11:8]),
    .out_sub           (sdi_out_sub[23:16]),
    .abuf_note_valid   (note_valid),
    .abuf_note_input   (note_input),
    .abuf_note_channel (note_channel),
    .abuf_note_index   (note_index),
    .abuf_req_valid    (request_valid[2]),
    .abuf_req_addr     (request_addr[35:24]),
    .abuf_rsp_valid    (response_valid[2]),
    .abuf_rsp_data     (response_data[116:78]),
    .sw_window         (sw_window),
    .sw_line           (sw_line),
    .cfg_source        (shadow_source[47:32]),
    .cfg_slot          (shadow_slot[23:16]),
    .cfg_fade_step     (shadow_fade_step[191:128]),
    .stat_fade         (stat_fade[11:8]),
    .stat_armed        (stat_armed[11:8]),
    .stat_underflow    (stat_underflow[11:8]),
    .stat_overflow     (stat_overflow[11:8])
  );

  // Partition 3, outputs 12 to 15
  xpt_partition u_part3 (
    .core_clk          (core_clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (part_scan_out[7:6]),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sub            (in_sub),
    .out_data          (sdi_out_data[319:240]),
    .out_valid         (sdi_out_valid[15:12]),
    .out_sub           (sdi_out_sub[31:24]),
    .abuf_note_valid   (note_valid),
    .abuf_note_input   (note_input),
    .abuf_note_channel (note_channel),
    .abuf_note_index   (note_index),
    .abuf_req_valid    (request_valid[3]),
    .abuf_req_addr     (request_addr[47:36]),
    .abuf_rsp_valid    (response_valid[3]),
    .abuf_rsp_data     (response_data[155:117]),
    .sw_window         (sw_window),
    .sw_line           (sw_line),
    .cfg_source        (shadow_source[63:48]),
    .cfg_slot          (shadow_slot[31:24]),
    .cfg_fade_step     (shadow_fade_step[255:192]),
    .stat_fade         (stat_fade[15:12]),
    .stat_armed        (stat_armed[15:12]),
    .stat_underflow    (stat_underflow[15:12]),
    .stat_overflow     (stat_overflow[15:12])
  );

  // Leave the chains to the scan stitching after synthesis
  assign scan_out = '0;

endmodule
