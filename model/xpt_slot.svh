// Standard slot timing
class xpt_slot;
  int lines;
  int switch_line;
  int half;
  int open;
  int length;
  int n;
  bit seen;
  int count;
  bit trigger;
  int trigger_count;
  int trigger_open;
  int open_left;
  bit is_open;
  bit closed_now;
  bit was_open_before;

  function new();
    reset();
  endfunction

  function void reset();
    lines = 1125;
    switch_line = 7;
    half = 7870;
    open = 7870;
    length = 15741;
    n = 0;
    seen = 0;
    count = 0;
    trigger = 0;
    trigger_count = 0;
    trigger_open = 0;
    open_left = 0;
    is_open = 0;
    closed_now = 0;
  endfunction

  function void load(int lines_value, int switch_value, int half_value, int open_value, int length_value);
    lines = lines_value;
    switch_line = switch_value;
    half = half_value;
    open = open_value;
    length = length_value;
  endfunction

  function int next_line(int value, int limit);
    return (value >= limit) ? 1 : value + 1;
  endfunction

  // Advance by one cycle with the strobes of the word that enters now
  function void step(bit line_strobe, bit frame_strobe);
    bit was_open;
    was_open = is_open;
    if (open_left > 0)
      open_left--;
    if (trigger && trigger_count < 65535)
      trigger_count++;
    if (line_strobe) begin
      n = frame_strobe ? 1 : next_line(n, lines);
      seen = 1;
      count = 0;

      // Count OPEN from the latest strobe of a line before the switching line, with OPEN as it is then
      if (next_line(n, lines) == switch_line) begin
        trigger = 1;
        trigger_count = 0;
        trigger_open = open;
      end
    end else if (seen && count < 65535) begin
      count++;
    end

    // Open the window, merging it with one that is still open
    if (trigger && trigger_count == trigger_open) begin
      trigger = 0;
      if (length > open_left)
        open_left = length;
    end
    is_open = (open_left > 0);
    closed_now = was_open && !is_open;
  endfunction

  function int line_number_with(int half_value, int lines_value);
    if (!seen)
      return 0;
    return (count < half_value) ? n : next_line(n, lines_value);
  endfunction

  function int line_number();
    return line_number_with(half, lines);
  endfunction
endclass
