// Switching-line generator

module switch_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  genlock_frame,
  input  logic [3:0]  genlock_line,
  input  logic [43:0] lines,
  input  logic [43:0] switch_line,
  input  logic [63:0] half,
  input  logic [63:0] open,
  input  logic [63:0] length,
  output logic [3:0]  sw_window,
  output logic [43:0] sw_line
);

  for (genvar s = 0; s < xpt_pkg::SLOTS; s++) begin : g_slot
    logic [10:0] slot_lines;
    logic [10:0] slot_switch;
    logic [15:0] slot_half;
    logic [15:0] slot_open;
    logic [15:0] slot_length;

    logic [10:0] line_count;
    logic        line_seen;
    logic [15:0] line_position;
    logic        qualified;
    logic        open_pending;
    logic [15:0] open_delay;
    logic [15:0] open_remaining;

    logic        strobe;
    logic        frame;
    logic [10:0] lines_before;
    logic [10:0] switch_before;
    logic [10:0] after_one;
    logic        count_wrap;
    logic        count_last;
    logic [10:0] count_step;
    logic [10:0] count_step_twice;
    logic [10:0] count_now;
    logic [10:0] count_after;
    logic [15:0] position_step;
    logic [15:0] position_now;
    logic        below_half;
    logic        seen_now;
    logic [10:0] number_now;
    logic        qualify_frame;
    logic        qualify_step;
    logic        qualify;
    logic        open_zero;
    logic        open_one;
    logic        length_one;
    logic        length_two;
    logic        open_direct;
    logic        open_late;
    logic        open_fire;
    logic        window_now;
    logic        length_nonzero;
    logic [15:0] length_less_one;
    logic        open_start;
    logic        open_longer;
    logic        open_equal;
    logic        open_extend;
    logic [15:0] open_count;

    assign slot_lines = lines[11*s+:11];
    assign slot_switch = switch_line[11*s+:11];
    assign slot_half = half[16*s+:16];
    assign slot_open = open[16*s+:16];
    assign slot_length = length[16*s+:16];
    assign strobe = genlock_line[s];
    assign frame = genlock_frame[s];

    // Find the next two line numbers in parallel
    // next(N) is 1 once N reaches LINES, else N+1. Both steps come from the registered count so that the
    // strobe only selects among them.
    assign lines_before = slot_lines - 11'd1;
    assign after_one = (slot_lines <= 11'd1) ? 11'd1 : 11'd2;
    assign count_wrap = (line_count >= slot_lines);
    assign count_last = (line_count == lines_before);
    assign count_step = count_wrap ? 11'd1 : line_count + 11'd1;
    assign count_step_twice = count_wrap ? after_one : (count_last ? 11'd1 : line_count + 11'd2);

    // Select the line count of the word in the input register
    assign count_now = strobe ? (frame ? 11'd1 : count_step) : line_count;
    assign count_after = strobe ? (frame ? after_one : count_step_twice) : count_step;

    // Step the line number half a line after the strobe
    assign position_step = (&line_position) ? line_position : line_position + 16'd1;
    assign position_now = strobe ? 16'd0 : position_step;
    assign below_half = strobe ? (slot_half != 16'd0) : (position_step < slot_half);
    assign seen_now = line_seen | strobe;
    assign number_now = !seen_now ? 11'd0 : (below_half ? count_now : count_after);

    // Find the line strobe of the line before the switching line
    assign switch_before = slot_switch - 11'd2;
    assign qualify_frame = (after_one == slot_switch);
    assign qualify_step = count_wrap ? qualify_frame : (count_last ? (slot_switch == 11'd1) : (line_count == switch_before));
    assign qualify = strobe & (frame ? qualify_frame : qualify_step);

    // Open the window OPEN cycles after the qualifying strobe, for LENGTH cycles
    // The counters take a qualifying strobe one cycle late, so OPEN values 0 and 1 are opened directly.
    assign open_zero = (slot_open == 16'd0);
    assign open_one = (slot_open == 16'd1);
    assign length_one = length_nonzero;
    assign length_two = (length_less_one != 16'd0);
    assign open_direct = qualify & open_zero & length_one;
    assign open_late = qualified & ((open_zero & length_two) | (open_one & length_one));
    assign open_fire = open_pending & (open_delay == 16'd0);
    assign window_now = open_direct | open_late | (open_fire & length_one) | (open_remaining != 16'd0);

    // Keep the later end where a window opens inside an open one
    // open_remaining counts the open cycles from this one on. A window that opens now needs LENGTH - 1 more, or
    // LENGTH - 2 at the cycle after an OPEN 0 strobe, and replaces the count only where that ends later. A window
    // of length 0 thus leaves the count alone.
    assign open_start = open_fire | (qualified & open_one);
    assign open_longer = (length_less_one > open_remaining);
    assign open_equal = (length_less_one == open_remaining);
    assign open_extend = open_start ? (open_longer | open_equal) : (qualified & open_zero & open_longer);
    assign open_count = open_start ? length_less_one : length_less_one - 16'd1;

    // Update slot state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_count <= 11'd0;
        line_seen <= 1'b0;
        line_position <= 16'd0;
        qualified <= 1'b0;
        open_pending <= 1'b0;
        open_remaining <= 16'd0;
        sw_window[s] <= 1'b0;
        sw_line[11*s+:11] <= 11'd0;
      end else begin
        line_count <= count_now;
        line_seen <= seen_now;
        line_position <= position_now;
        qualified <= qualify;
        if (qualified) begin
          open_pending <= !open_zero & !open_one;
        end else if (open_pending) begin
          open_pending <= (open_delay != 16'd0);
        end
        if (open_extend) begin
          open_remaining <= open_count;
        end else if (open_remaining != 16'd0) begin
          open_remaining <= open_remaining - 16'd1;
        end
        sw_window[s] <= window_now;
        sw_line[11*s+:11] <= number_now;
      end
    end

    // Register LENGTH less one for the window count
    // The copy keeps the subtract out of the compare with open_remaining. It takes a new LENGTH one cycle after the
    // shadow load, which differs only for a load next to a window's opening, where the outcome is free.
    always_ff @(posedge clk) begin
      length_nonzero <= (slot_length != 16'd0);
      length_less_one <= (slot_length != 16'd0) ? slot_length - 16'd1 : 16'd0;
    end

    // Count down to the opening word
    always_ff @(posedge clk) begin
      if (qualified) begin
        open_delay <= slot_open - 16'd2;
      end else if (open_pending) begin
        open_delay <= open_delay - 16'd1;
      end
    end
  end

endmodule
