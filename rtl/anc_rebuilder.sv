// ANC checksum and line number rewrite

module anc_rebuilder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] in_data,
  input  logic        in_valid,
  input  logic [1:0]  in_sub,
  input  logic [5:0]  in_tag,
  input  logic [43:0] line_capture,
  output logic [19:0] out_data,
  output logic        out_valid,
  output logic [1:0]  out_sub,
  output logic [5:0]  out_tag
);

  // Word tag bits
  localparam int TAG_LN0 = 2;
  localparam int TAG_LN1 = 3;

  // Packet parser states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FLAG_ZERO = 3'd1;
  localparam logic [2:0] FLAG_ONE = 3'd2;
  localparam logic [2:0] PACKET_DID = 3'd3;
  localparam logic [2:0] PACKET_SDID = 3'd4;
  localparam logic [2:0] PACKET_COUNT = 3'd5;
  localparam logic [2:0] PACKET_DATA = 3'd6;

  logic [3:0][10:0] captured_line;
  logic [10:0]      line;
  logic             is_line_word;
  logic [9:0]       line_word;
  logic [19:0]      rebuilt_data;

  // Format the captured line number
  assign captured_line = line_capture;
  assign line = captured_line[in_sub];
  assign is_line_word = in_valid & (in_tag[TAG_LN0] | in_tag[TAG_LN1]);

  assign line_word = in_tag[TAG_LN0] ? {~line[6], line[6:0], 2'b00} : {1'b1, 3'b000, line[10:7], 2'b00};

  // Parse packets in each channel, state per sub-stream
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [3:0][2:0] packet_state;
    logic [3:0][7:0] remaining;
    logic [3:0][8:0] checksum;
    logic [9:0]      word;
    logic [8:0]      sent_bits;
    logic [7:0]      sent_count;
    logic [2:0]      state_now;
    logic [7:0]      remaining_now;
    logic [8:0]      checksum_now;
    logic [8:0]      checksum_sum;
    logic [9:0]      checksum_word;
    logic            is_zero;
    logic            is_ones;
    logic            is_checksum;
    logic            checksum_position;
    logic [2:0]      next_state;
    logic [7:0]      next_remaining;

    assign word = in_data[10*channel +: 10];
    assign sent_bits = is_line_word ? line_word[8:0] : word[8:0];
    assign sent_count = sent_bits[7:0];
    assign state_now = packet_state[in_sub];
    assign remaining_now = remaining[in_sub];
    assign checksum_now = checksum[in_sub];

    // Compare the word as sent; a rewritten line number is never 000 or 3FF
    assign is_zero = ~is_line_word & (word == 10'h000);
    assign is_ones = ~is_line_word & (word == 10'h3ff);
    assign is_checksum = (state_now == PACKET_DATA) & (remaining_now == 8'd0);
    assign checksum_sum = ((state_now == PACKET_DID) ? 9'd0 : checksum_now) + sent_bits;

    // Step the parser
    always_comb begin
      next_state = state_now;
      next_remaining = remaining_now;
      case (state_now)
        IDLE: next_state = is_zero ? FLAG_ZERO : IDLE;
        FLAG_ZERO: next_state = is_ones ? FLAG_ONE : (is_zero ? FLAG_ZERO : IDLE);
        FLAG_ONE: next_state = is_ones ? PACKET_DID : (is_zero ? FLAG_ZERO : IDLE);
        PACKET_DID: next_state = PACKET_SDID;
        PACKET_SDID: next_state = PACKET_COUNT;
        PACKET_COUNT: begin
          next_state = PACKET_DATA;
          next_remaining = sent_count;
        end
        PACKET_DATA: begin
          if (remaining_now == 8'd0) begin
            next_state = IDLE;
          end else begin
            next_remaining = remaining_now - 8'd1;
          end
        end
        default: next_state = IDLE;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        packet_state <= '0;
      end else if (in_valid) begin
        packet_state[in_sub] <= next_state;
      end
    end

    // Keep the count and sum of each sub-stream in a clock-gated bank
    for (genvar sub = 0; sub < 4; sub++) begin : g_bank
      logic       bank_clock;
      logic [7:0] bank_remaining;
      logic [8:0] bank_checksum;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid & (in_sub == 2'(sub)) & (packet_state[sub] >= PACKET_DID)),
        .scan_en   (scan_en),
        .gated_clk (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        bank_remaining <= next_remaining;
        bank_checksum <= checksum_sum;
      end

      assign remaining[sub] = bank_remaining;
      assign checksum[sub] = bank_checksum;
    end

    // Replace the checksum word, or the line number words
    assign checksum_word = {~checksum_now[8], checksum_now};
    assign checksum_position = in_valid & is_checksum;
    assign rebuilt_data[10*channel +: 10] = is_line_word ? line_word : (checksum_position ? checksum_word : word);
  end

  // Stage 6 register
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
    out_tag <= in_tag;
  end

endmodule
