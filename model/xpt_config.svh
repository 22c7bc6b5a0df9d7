// Crosspoint configuration
class xpt_config;
  int source[OUTPUTS];
  int slot[OUTPUTS];
  int fade_step[OUTPUTS];
  int lines[SLOTS];
  int switch_line[SLOTS];
  int half[SLOTS];
  int open[SLOTS];
  int length[SLOTS];

  function new();
    set_reset();
  endfunction

  // Load the reset values of the register map
  function void set_reset();
    for (int o = 0; o < OUTPUTS; o++) begin
      source[o] = o;
      slot[o] = 0;
      fade_step[o] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      lines[s] = 1125;
      switch_line[s] = 7;
      half[s] = 7870;
      open[s] = 7870;
      length[s] = 15741;
    end
  endfunction

  function xpt_config copy();
    xpt_config c;
    c = new();
    c.source = source;
    c.slot = slot;
    c.fade_step = fade_step;
    c.lines = lines;
    c.switch_line = switch_line;
    c.half = half;
    c.open = open;
    c.length = length;
    return c;
  endfunction
endclass
