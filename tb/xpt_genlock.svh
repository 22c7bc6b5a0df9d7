// Genlock strobes of the four standard slots
class xpt_genlock;
  longint start;
  int period;
  int frame_lines;
  int line_offset[4];
  int frame_phase[4];
  bit enabled;
  logic [3:0] guarded;
  longint stop_from[4];

  function new(longint start_cycle, int line_period, int lines_per_frame);
    start = start_cycle;
    period = line_period;
    frame_lines = lines_per_frame;
    for (int s = 0; s < 4; s++) begin
      line_offset[s] = s;
      frame_phase[s] = (3 * s) % lines_per_frame;
      stop_from[s] = -1;
    end
    enabled = 1;
    guarded = 4'b1111;
  endfunction

  function longint line_of(int s, longint t);
    longint d;
    d = t - start - line_offset[s];
    return (d >= 0) ? d / period : -((-d + period - 1) / period);
  endfunction

  function bit line_strobe(int s, longint t);
    longint d;
    d = t - start - line_offset[s];
    if (stop_from[s] >= 0 && t >= stop_from[s])
      return 0;
    return enabled && d >= 0 && (d % period) == 0;
  endfunction

  function bit frame_strobe(int s, longint t);
    return line_strobe(s, t) && ((line_of(s, t) % frame_lines) == frame_phase[s]);
  endfunction

  function logic [3:0] lines(longint t);
    logic [3:0] value;
    for (int s = 0; s < 4; s++)
      value[s] = line_strobe(s, t);
    return value;
  endfunction

  function logic [3:0] frames(longint t);
    logic [3:0] value;
    for (int s = 0; s < 4; s++)
      value[s] = frame_strobe(s, t);
    return value;
  endfunction

  // Give N of line k of slot s in steady state
  function int line_number_of(int s, longint k, int lines_limit);
    longint first;
    int n;
    first = k - (((k - frame_phase[s]) % frame_lines + frame_lines) % frame_lines);
    n = 1;
    for (longint j = first; j < k; j++)
      n = (n >= lines_limit) ? 1 : n + 1;
    return n;
  endfunction

  // Tell whether a switching window of a guarded slot may meet [low, high] in steady state
  function bit window_near(longint low, longint high, xpt_config c);
    longint first;
    longint last;
    longint open_at;
    int n;
    int next;
    for (int s = 0; s < 4; s++) begin
      if (!guarded[s])
        continue;
      first = (low - start - c.open[s] - c.length[s]) / period - 2;
      last = (high - start) / period + 2;
      for (longint k = first; k <= last; k++) begin
        n = line_number_of(s, k, c.lines[s]);
        next = (n >= c.lines[s]) ? 1 : n + 1;
        if (next != c.switch_line[s])
          continue;
        open_at = start + line_offset[s] + k * period + c.open[s];
        if (open_at <= high && open_at + c.length[s] >= low)
          return 1;
      end
    end
    return 0;
  endfunction

  // Tell whether line k is a switching line of a guarded slot
  function bit switching_line(longint k, xpt_config c);
    for (int s = 0; s < 4; s++)
      if (guarded[s] && line_number_of(s, k, c.lines[s]) == c.switch_line[s])
        return 1;
    return 0;
  endfunction

  // Choose SWITCH_LINE of slot s so that its window spans the start of absolute line a of each frame
  function int switch_line_for(int s, int a, int lines_limit);
    int n;
    n = line_number_of(s, a - 1 + frame_lines * 4, lines_limit);
    return (n >= lines_limit) ? 1 : n + 1;
  endfunction

  // Count the lines of one frame whose next line is the switching line
  function int windows_per_frame(int s, int lines_limit, int switch_value);
    int n;
    int count;
    count = 0;
    for (int k = 0; k < frame_lines; k++) begin
      n = line_number_of(s, frame_lines * 4 + k, lines_limit);
      if (((n >= lines_limit) ? 1 : n + 1) == switch_value)
        count++;
    end
    return count;
  endfunction
endclass
