// Samples written to the audio buffer, by input and channel
class xpt_audio_history;
  longint times[INPUTS * 16][$];
  sample_t values[INPUTS * 16][$];
  int limit_inside;
  int limit_outside;

  function void reset();
    for (int i = 0; i < INPUTS * 16; i++) begin
      times[i].delete();
      values[i].delete();
    end
  endfunction

  function void add(int input_index, int channel, longint now, sample_t value);
    int key;
    key = input_index * 16 + channel;
    times[key].push_back(now);
    values[key].push_back(value);
    if (times[key].size() > 64) begin
      void'(times[key].pop_front());
      void'(values[key].pop_front());
    end
  endfunction

  // Collect the old samples that a lane may pair with a new sample written at new_time
  function void old_choices(int input_index, int channel, longint since, longint new_time, ref sample_t choices[$]);
    int key;
    int latest_sure;
    longint delta;
    longint units_low;
    longint units_high;
    bit used_low;
    bit used_high;
    sample_t zero;
    key = input_index * 16 + channel;
    zero = '0;
    choices.delete();
    latest_sure = -1;
    for (int k = 0; k < times[key].size(); k++) begin
      if (times[key][k] >= since && times[key][k] < new_time - PAIR_FREE)
        latest_sure = k;
    end
    for (int k = 0; k < times[key].size(); k++) begin
      if (times[key][k] < since)
        continue;
      if (k != latest_sure && !(times[key][k] >= new_time - PAIR_FREE && times[key][k] <= new_time + PAIR_FREE))
        continue;

      // Apply the stamp rule for either phase of the stamp counter, over the whole time between the samples
      delta = new_time - times[key][k];

      // Count pairings in the last unit inside the 511-unit limit, and in the 32 units beyond it
      if (k == latest_sure && delta > 510 * 64 && delta <= 511 * 64)
        limit_inside++;
      if (k == latest_sure && delta > 511 * 64 && delta < 544 * 64)
        limit_outside++;
      units_low = (delta >= 0) ? delta / 64 : -((-delta + 63) / 64);
      units_high = (delta % 64 == 0) ? units_low : units_low + 1;
      used_low = units_low >= 0 && units_low <= 511;
      used_high = units_high >= 0 && units_high <= 511;
      if (used_low || used_high)
        choices.push_back(values[key][k]);
      if (!used_low || !used_high)
        choices.push_back(zero);
    end
    if (latest_sure < 0)
      choices.push_back(zero);
  endfunction
endclass
