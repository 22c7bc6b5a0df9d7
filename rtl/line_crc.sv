// Line CRC rewrite

module line_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] in_data,
  input  logic        in_valid,
  input  logic [1:0]  in_sub,
  input  logic [5:0]  in_tag,
  output logic [19:0] out_data,
  output logic        out_valid,
  output logic [1:0]  out_sub
);

  // Word tag bits
  localparam int TAG_SAV = 0;
  localparam int TAG_EAV = 1;
  localparam int TAG_LN1 = 3;
  localparam int TAG_CR0 = 4;
  localparam int TAG_CR1 = 5;

  logic [3:0]       covering;
  logic             is_sav;
  logic             is_eav;
  logic             is_cr0;
  logic             is_cr1;
  logic             covered;
  logic             clear;
  logic [3:0][35:0] crc;
  logic [35:0]      crc_selected;
  logic [35:0]      next_crc;
  logic [19:0]      rebuilt_data;

  // Update CRC-18 (x^18 + x^5 + x^4 + 1) by one word, least significant bit first. The register shifts
  // toward bit 0, so C[0] is the coefficient that a serial receiver sees first, as in the ST 292 line CRC.
  function automatic logic [17:0] crc_update(input logic [17:0] state, input logic [9:0] word);
    logic [17:0] next;
    logic        feedback;
    next = state;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      feedback = word[bit_index] ^ next[0];
      next = {feedback, next[17:1]};
      next[13] = next[13] ^ feedback;
      next[12] = next[12] ^ feedback;
    end
    return next;
  endfunction

  assign is_sav = in_valid & in_tag[TAG_SAV];
  assign is_eav = in_valid & in_tag[TAG_EAV];
  assign is_cr0 = in_valid & in_tag[TAG_CR0];
  assign is_cr1 = in_valid & in_tag[TAG_CR1];

  // Cover words from an SAV XYZ through LN1; an EAV with no SAV before it restarts from zero
  assign covered = in_valid & covering[in_sub] & ~in_tag[TAG_SAV];
  assign clear = is_sav | (is_eav & ~covering[in_sub]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      covering <= '0;
    end else if (is_sav) begin
      covering[in_sub] <= 1'b1;
    end else if (covered & in_tag[TAG_LN1]) begin
      covering[in_sub] <= 1'b0;
    end
  end

  // Update both channels of the word's sub-stream
  assign crc_selected = crc[in_sub];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [17:0] crc_now;
    logic [9:0]  word;
    logic [9:0]  crc_low;
    logic [9:0]  crc_high;

    assign word = in_data[10*channel +: 10];
    assign crc_now = crc_selected[18*channel +: 18];
    assign next_crc[18*channel +: 18] = clear ? 18'd0 : crc_update(crc_now, word);

    // Insert CR0 and CR1
    assign crc_low = {~crc_now[8], crc_now[8:0]};
    assign crc_high = {~crc_now[17], crc_now[17:9]};
    assign rebuilt_data[10*channel +: 10] = is_cr0 ? crc_low : (is_cr1 ? crc_high : word);
  end

  // Keep the CRCs of each sub-stream in a clock-gated bank
  for (genvar sub = 0; sub < 4; sub++) begin : g_bank
    logic        bank_clock;
    logic [35:0] bank;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((in_sub == 2'(sub)) & (clear | covered)),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank <= next_crc;
    end

    assign crc[sub] = bank;
  end

  // Stage 7 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= rebuilt_data;
    out_sub <= in_sub;
  end

endmodule
