// TRS and line word tracker

module trs_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  word_luma,
  input  logic        word_valid,
  input  logic [1:0]  word_sub,
  input  logic [10:0] line_number,
  output logic [5:0]  word_tag,
  output logic        commit_word,
  output logic [43:0] line_capture
);

  // Word tag bits
  localparam int TAG_SAV = 0;
  localparam int TAG_EAV = 1;
  localparam int TAG_LN0 = 2;
  localparam int TAG_LN1 = 3;
  localparam int TAG_CR0 = 4;
  localparam int TAG_CR1 = 5;

  // Positions after an EAV XYZ, naming the next word
  localparam logic [2:0] AFTER_NONE = 3'd0;
  localparam logic [2:0] NEXT_LN0 = 3'd1;
  localparam logic [2:0] NEXT_LN1 = 3'd2;
  localparam logic [2:0] NEXT_CR0 = 3'd3;
  localparam logic [2:0] NEXT_CR1 = 3'd4;

  logic [3:0][1:0]  preamble;
  logic [3:0][2:0]  position;
  logic [3:0][10:0] captured_line;
  logic [1:0]       current_preamble;
  logic [2:0]       current_position;
  logic             is_ones;
  logic             is_zero;
  logic             is_xyz;
  logic             horizontal;
  logic [1:0]       next_preamble;
  logic [2:0]       next_position;
  logic [3:0]       active_count;
  logic [3:0]       next_active_count;

  assign current_preamble = preamble[word_sub];
  assign current_position = position[word_sub];
  assign is_ones = word_luma == 10'h3ff;
  assign is_zero = word_luma == 10'h000;
  assign is_xyz = current_preamble == 2'd3;
  assign horizontal = word_luma[6];

  // Match 3FF 000 000 on the Y channel
  always_comb begin
    if (is_ones) begin
      next_preamble = 2'd1;
    end else if (is_zero & ((current_preamble == 2'd1) | (current_preamble == 2'd2))) begin
      next_preamble = current_preamble + 2'd1;
    end else begin
      next_preamble = 2'd0;
    end
  end

  // Step the position through LN0, LN1, CR0 and CR1
  always_comb begin
    if (is_xyz) begin
      next_position = horizontal ? NEXT_LN0 : AFTER_NONE;
    end else if ((current_position == AFTER_NONE) | (current_position == NEXT_CR1)) begin
      next_position = AFTER_NONE;
    end else begin
      next_position = current_position + 3'd1;
    end
  end

  // Tag the word
  assign word_tag[TAG_SAV] = word_valid & is_xyz & ~horizontal;
  assign word_tag[TAG_EAV] = word_valid & is_xyz & horizontal;
  assign word_tag[TAG_LN0] = word_valid & ~is_xyz & (current_position == NEXT_LN0);
  assign word_tag[TAG_LN1] = word_valid & ~is_xyz & (current_position == NEXT_LN1);
  assign word_tag[TAG_CR0] = word_valid & ~is_xyz & (current_position == NEXT_CR0);
  assign word_tag[TAG_CR1] = word_valid & ~is_xyz & (current_position == NEXT_CR1);

  // Number the words of sub-stream 3 after its SAV XYZ, up to the eighth
  always_comb begin
    if (is_xyz) begin
      next_active_count = horizontal ? 4'd0 : 4'd1;
    end else if ((active_count == 4'd0) | active_count[3]) begin
      next_active_count = 4'd0;
    end else begin
      next_active_count = active_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count <= '0;
    end else if (word_valid & (word_sub == 2'd3)) begin
      active_count <= next_active_count;
    end
  end

  // Flag the eighth active word of sub-stream 3 straight from its own state, because it feeds the crossbar select
  assign commit_word = word_valid & (word_sub == 2'd3) & active_count[3] & (preamble[3] != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preamble <= '0;
      position <= '0;
    end else if (word_valid) begin
      preamble[word_sub] <= next_preamble;
      position[word_sub] <= next_position;
    end
  end

  // Capture the slot's line number at each EAV XYZ
  always_ff @(posedge clk) begin
    if (word_tag[TAG_EAV]) begin
      captured_line[word_sub] <= line_number;
    end
  end

  assign line_capture = captured_line;

endmodule
