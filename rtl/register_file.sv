// Register file

module register_file (
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Access from the AHB slave
  input  logic [9:0]   address,
  input  logic         write_enable,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,

  // Status
  input  logic         busy,
  input  logic         core_reset,
  input  logic         core_in_reset,
  input  logic [15:0]  fade,
  input  logic [15:0]  armed,
  input  logic [15:0]  deembed_error,
  input  logic [31:0]  underflow,

  // Pending configuration
  output logic [63:0]  pending_source,
  output logic [31:0]  pending_slot,
  output logic [255:0] pending_fade_step,
  output logic [43:0]  pending_lines,
  output logic [43:0]  pending_switch_line,
  output logic [63:0]  pending_half,
  output logic [63:0]  pending_open,
  output logic [63:0]  pending_length
);

  localparam logic [9:0] WORD_OUTPUT = xpt_pkg::ADDR_OUTPUT[11:2];
  localparam logic [9:0] WORD_SLOT = xpt_pkg::ADDR_SLOT[11:2];
  localparam logic [9:0] WORD_CONTROL = xpt_pkg::ADDR_CONTROL[11:2];
  localparam logic [9:0] WORD_STATUS = xpt_pkg::ADDR_STATUS[11:2];
  localparam logic [9:0] WORD_FADE = xpt_pkg::ADDR_FADE[11:2];
  localparam logic [9:0] WORD_ARMED = xpt_pkg::ADDR_ARMED[11:2];
  localparam logic [9:0] WORD_DEEMBED_ERROR = xpt_pkg::ADDR_DEEMBED_ERROR[11:2];
  localparam logic [9:0] WORD_UNDERFLOW = xpt_pkg::ADDR_UNDERFLOW[11:2];
  localparam logic [9:0] WORD_ID = xpt_pkg::ADDR_ID[11:2];

  logic [15:0] output_select;
  logic [3:0]  frame_select;
  logic [3:0]  half_select;
  logic [3:0]  open_select;
  logic [3:0]  length_select;

  // Output registers
  for (genvar o = 0; o < xpt_pkg::OUTPUTS; o++) begin : g_output
    logic        output_clk;
    logic        output_enable;
    logic [3:0]  source;
    logic [1:0]  slot;
    logic [15:0] fade_step;

    assign output_select[o] = (address == WORD_OUTPUT + 10'(o));
    assign output_enable = (write_enable & output_select[o]) | !rst_n;

    clock_gate u_gate (
      .clk       (hclk),
      .enable    (output_enable),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (!rst_n) begin
        source <= 4'(o);
        slot <= 2'd0;
        fade_step <= 16'd0;
      end else begin
        source <= write_data[3:0];
        slot <= write_data[5:4];
        fade_step <= write_data[31:16];
      end
    end

    assign pending_source[4*o+:4] = source;
    assign pending_slot[2*o+:2] = slot;
    assign pending_fade_step[16*o+:16] = fade_step;
  end

  // Slot registers
  for (genvar s = 0; s < xpt_pkg::SLOTS; s++) begin : g_slot
    logic frame_clk;
    logic half_clk;
    logic open_clk;
    logic length_clk;
    logic frame_enable;
    logic half_enable;
    logic open_enable;
    logic length_enable;
    logic [10:0] lines;
    logic [10:0] switch_line;
    logic [15:0] half;
    logic [15:0] open;
    logic [15:0] length;

    assign frame_select[s] = (address == WORD_SLOT + 10'(4 * s));
    assign half_select[s] = (address == WORD_SLOT + 10'(4 * s + 1));
    assign open_select[s] = (address == WORD_SLOT + 10'(4 * s + 2));
    assign length_select[s] = (address == WORD_SLOT + 10'(4 * s + 3));
    assign frame_enable = (write_enable & frame_select[s]) | !rst_n;
    assign half_enable = (write_enable & half_select[s]) | !rst_n;
    assign open_enable = (write_enable & open_select[s]) | !rst_n;
    assign length_enable = (write_enable & length_select[s]) | !rst_n;

    clock_gate u_frame_gate (
      .clk       (hclk),
      .enable    (frame_enable),
      .scan_en   (scan_en),
      .gated_clk (frame_clk)
    );

    clock_gate u_half_gate (
      .clk       (hclk),
      .enable    (half_enable),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    clock_gate u_open_gate (
      .clk       (hclk),
      .enable    (open_enable),
      .scan_en   (scan_en),
      .gated_clk (open_clk)
    );

    clock_gate u_length_gate (
      .clk       (hclk),
      .enable    (length_enable),
      .scan_en   (scan_en),
      .gated_clk (length_clk)
    );

    always_ff @(posedge frame_clk) begin
      if (!rst_n) begin
        lines <= xpt_pkg::LINES_RESET;
        switch_line <= xpt_pkg::SWITCH_LINE_RESET;
      end else begin
        lines <= write_data[10:0];
        switch_line <= write_data[26:16];
      end
    end

    always_ff @(posedge half_clk) begin
      if (!rst_n) begin
        half <= xpt_pkg::HALF_RESET;
      end else begin
        half <= write_data[15:0];
      end
    end

    always_ff @(posedge open_clk) begin
      if (!rst_n) begin
        open <= xpt_pkg::OPEN_RESET;
      end else begin
        open <= write_data[15:0];
      end
    end

    always_ff @(posedge length_clk) begin
      if (!rst_n) begin
        length <= xpt_pkg::LENGTH_RESET;
      end else begin
        length <= write_data[15:0];
      end
    end

    assign pending_lines[11*s+:11] = lines;
    assign pending_switch_line[11*s+:11] = switch_line;
    assign pending_half[16*s+:16] = half;
    assign pending_open[16*s+:16] = open;
    assign pending_length[16*s+:16] = length;
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    for (int o = 0; o < xpt_pkg::OUTPUTS; o++) begin
      read_data = read_data | ({32{output_select[o]}} & {pending_fade_step[16*o+:16], 10'd0, pending_slot[2*o+:2], pending_source[4*o+:4]});
    end
    for (int s = 0; s < xpt_pkg::SLOTS; s++) begin
      read_data = read_data | ({32{frame_select[s]}} & {5'd0, pending_switch_line[11*s+:11], 5'd0, pending_lines[11*s+:11]});
      read_data = read_data | ({32{half_select[s]}} & {16'd0, pending_half[16*s+:16]});
      read_data = read_data | ({32{open_select[s]}} & {16'd0, pending_open[16*s+:16]});
      read_data = read_data | ({32{length_select[s]}} & {16'd0, pending_length[16*s+:16]});
    end
    if (address == WORD_CONTROL) begin
      read_data = read_data | {31'd0, busy};
    end
    if (address == WORD_STATUS) begin
      read_data = read_data | {29'd0, core_in_reset, core_reset, busy};
    end
    if (address == WORD_FADE) begin
      read_data = read_data | {16'd0, fade};
    end
    if (address == WORD_ARMED) begin
      read_data = read_data | {16'd0, armed};
    end
    if (address == WORD_DEEMBED_ERROR) begin
      read_data = read_data | {16'd0, deembed_error};
    end
    if (address == WORD_UNDERFLOW) begin
      read_data = read_data | underflow;
    end
    if (address == WORD_ID) begin
      read_data = read_data | xpt_pkg::ID_VALUE;
    end
  end

endmodule
