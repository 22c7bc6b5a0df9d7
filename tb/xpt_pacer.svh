// Valid pattern of a stream at a rational word rate
class xpt_pacer;
  int numerator;
  int denominator;
  int burst;
  longint credit;
  int hold;
  bit releasing;
  longint last_cycle;
  bit last_valid;
  int seed;

  function new(int rate_numerator, int rate_denominator, int burst_words, int seed_value);
    numerator = rate_numerator;
    denominator = rate_denominator;
    burst = burst_words;
    credit = rate_denominator - rate_numerator;
    seed = seed_value;
    hold = 1;
    releasing = 0;
    last_cycle = -1;
    last_valid = 0;
  endfunction

  // Decide once per cycle whether a word is sent
  function bit valid(longint t);
    longint due;
    if (t == last_cycle)
      return last_valid;
    last_cycle = t;
    credit += numerator;
    due = credit / denominator;
    last_valid = 0;
    if (burst <= 1) begin
      last_valid = (due > 0);
    end else if (due > 0 && (releasing || due >= hold)) begin
      last_valid = 1;
      releasing = (due > 1);
      if (!releasing)
        hold = 1 + int'($urandom(seed) % burst);
      seed = seed * 1103515245 + 12345;
    end
    if (last_valid)
      credit -= denominator;
    return last_valid;
  endfunction
endclass
