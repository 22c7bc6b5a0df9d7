// Sticky status bits with the times the specification leaves open
class xpt_sticky;
  int width;
  logic [31:0] must;
  logic [31:0] may;
  int event_bit[$];
  longint event_low[$];
  longint event_high[$];
  longint last_high[32];
  bit clearing;
  longint clear_low;
  longint clear_high;

  function new(int bits);
    width = bits;
    reset_known();
  endfunction

  function void reset_known();
    must = '0;
    may = '0;
    event_bit.delete();
    event_low.delete();
    event_high.delete();
    for (int b = 0; b < 32; b++)
      last_high[b] = -1;
    clearing = 0;
  endfunction

  // Leave every bit open until the next CLEAR
  function void reset_unknown();
    reset_known();
    for (int b = 0; b < width; b++)
      may[b] = 1;
  endfunction

  function void set_bit(int b, longint low, longint high);
    event_bit.push_back(b);
    event_low.push_back(low);
    event_high.push_back(high);
    if (high > last_high[b])
      last_high[b] = high;
  endfunction

  // Let a bit be set or not, as the specification allows
  function void maybe_bit(int b, longint high);
    may[b] = 1;
    if (high > last_high[b])
      last_high[b] = high;
  endfunction

  function void clear(longint low, longint high);
    clearing = 1;
    clear_low = low;
    clear_high = high;
  endfunction

  function void step(longint t);
    int k;
    if (clearing && t >= clear_low)
      must = '0;
    k = 0;
    while (k < event_bit.size()) begin
      if (t >= event_low[k])
        may[event_bit[k]] = 1;
      if (t >= event_high[k]) begin
        if (!(clearing && t <= clear_high))
          must[event_bit[k]] = 1;
        event_bit.delete(k);
        event_low.delete(k);
        event_high.delete(k);
      end else begin
        k++;
      end
    end
    if (clearing && t >= clear_high) begin
      for (int b = 0; b < width; b++)
        if (last_high[b] < clear_low)
          may[b] = must[b];
      clearing = 0;
    end
  endfunction
endclass
