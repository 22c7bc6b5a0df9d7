// Video pipeline of one output

module output_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [319:0] bus_data,
  input  logic [15:0]  bus_valid,
  input  logic [31:0]  bus_sub,
  input  logic [3:0]   pending_source,
  input  logic [1:0]   slot,
  input  logic         fade_enabled,
  input  logic         fade_running,
  input  logic [3:0]   window,
  input  logic [3:0]   window_previous,
  input  logic [43:0]  slot_line,
  output logic [19:0]  stream_data,
  output logic         stream_valid,
  output logic [1:0]   stream_sub,
  input  logic [19:0]  audio_data,
  input  logic         audio_valid,
  input  logic [1:0]   audio_sub,
  output logic [3:0]   active_source,
  output logic         commit_pulse,
  output logic         armed_status,
  output logic [19:0]  out_data,
  output logic         out_valid,
  output logic [1:0]   out_sub
);

  logic [3:0][10:0] line_of_slot;
  logic [15:0]      select;
  logic [19:0]      source_data;
  logic             source_valid;
  logic [1:0]       source_sub;
  logic             pass_valid;
  logic             commit_word;
  logic [5:0]       stream_tag;
  logic [43:0]      line_capture;
  logic [5:0]       tag_stage4;
  logic [5:0]       tag_stage5;
  logic [19:0]      anc_data;
  logic             anc_valid;
  logic [1:0]       anc_sub;
  logic [5:0]       anc_tag;
  logic [19:0]      crc_data;
  logic             crc_valid;
  logic [1:0]       crc_sub;

  // Source select and splice
  crossbar u_crossbar (
    .in_data   (bus_data),
    .in_valid  (bus_valid),
    .in_sub    (bus_sub),
    .select    (select),
    .out_data  (source_data),
    .out_valid (source_valid),
    .out_sub   (source_sub)
  );

  switch_control u_switch (
    .clk             (clk),
    .rst_n           (rst_n),
    .pending_source  (pending_source),
    .slot            (slot),
    .window          (window),
    .window_previous (window_previous),
    .commit_word     (commit_word),
    .fade_enabled    (fade_enabled),
    .fade_running    (fade_running),
    .source_valid    (source_valid),
    .source_sub      (source_sub),
    .select          (select),
    .pass_valid      (pass_valid),
    .active_source   (active_source),
    .commit_pulse    (commit_pulse),
    .armed_status    (armed_status)
  );

  // Stage 3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= source_data;
    stream_sub <= source_sub;
  end

  // Tag the stage 3 word
  assign line_of_slot = slot_line;

  trs_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_luma    (stream_data[19:10]),
    .word_valid   (stream_valid),
    .word_sub     (stream_sub),
    .line_number  (line_of_slot[slot]),
    .word_tag     (stream_tag),
    .commit_word  (commit_word),
    .line_capture (line_capture)
  );

  // Delay the tags alongside the audio path
  always_ff @(posedge clk) begin
    tag_stage4 <= stream_tag;
    tag_stage5 <= tag_stage4;
  end

  // Stage 6 and stage 7
  anc_rebuilder u_anc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_data      (audio_data),
    .in_valid     (audio_valid),
    .in_sub       (audio_sub),
    .in_tag       (tag_stage5),
    .line_capture (line_capture),
    .out_data     (anc_data),
    .out_valid    (anc_valid),
    .out_sub      (anc_sub),
    .out_tag      (anc_tag)
  );

  line_crc u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (anc_data),
    .in_valid  (anc_valid),
    .in_sub    (anc_sub),
    .in_tag    (anc_tag),
    .out_data  (crc_data),
    .out_valid (crc_valid),
    .out_sub   (crc_sub)
  );

  // Stage 8 register, zero while valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_sub <= '0;
    end else begin
      out_valid <= crc_valid;
      out_data <= crc_valid ? crc_data : 20'd0;
      out_sub <= crc_valid ? crc_sub : 2'd0;
    end
  end

endmodule
