// Switch, fade lanes and output FIFO of one output
class xpt_output;
  int index;
  int active;
  int pending;
  int slot;
  int fade_step;
  longint active_since;
  bit waiting;
  longint last_commit;
  longint commit_audio_gap;
  int commits;
  int window_commits;
  // Output stream structure
  xpt_line_tracker tracker;
  xpt_anc_parser parsers[4][2];
  int line_a[4];
  int line_b[4];
  bit covering[4];
  bit audio_packet;
  xpt_sample_set audio_set;
  int audio_set_id;
  bit audio_silence;
  bit audio_maybe_silent;
  int set_count;
  // Fade lanes
  bit fading[FADE_GROUPS];
  int sets_written[FADE_GROUPS];
  longint end_low[FADE_GROUPS];
  longint end_high[FADE_GROUPS];
  longint last_set_low[FADE_GROUPS];
  longint last_set_high[FADE_GROUPS];
  longint fade_commit;
  int fade_old;
  longint fade_old_since;
  int fade_gain_step;
  xpt_sample_set fifo[FADE_GROUPS][$];
  // Events for the status model
  bit underflow_now;
  bit underflow_maybe_now;
  bit overflow_now;
  bit picked_now;
  int overflows;
  int picks;
  int picks_open;
  string problem;
  bit verbose;

  function new(int o);
    index = o;
    set_count = o * 100000000;
    commits = 0;
    window_commits = 0;
    verbose = 0;
    tracker = new();
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 2; c++)
        parsers[s][c] = new();
    reset(0);
  endfunction

  function void reset(longint now);
    active = index;
    pending = index;
    slot = 0;
    fade_step = 0;
    active_since = now;
    waiting = 0;
    last_commit = -1000000;
    tracker.reset();
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 2; c++)
        parsers[s][c].reset();
      line_a[s] = 0;
      line_b[s] = 0;
      covering[s] = 0;
    end
    audio_packet = 0;
    audio_set = null;
    audio_set_id = -1;
    audio_silence = 0;
    audio_maybe_silent = 0;
    for (int g = 0; g < FADE_GROUPS; g++) begin
      fading[g] = 0;
      sets_written[g] = 0;
      end_low[g] = -1;
      end_high[g] = -1;
      fifo[g].delete();
    end
    underflow_now = 0;
    underflow_maybe_now = 0;
    overflow_now = 0;
    overflows = 0;
    picks = 0;
    picks_open = 0;
    problem = "";
  endfunction

  // Give 0 when a lane's fade has ended, 1 while it runs, 2 where the specification leaves it open
  function int lane_state(int g, longint t);
    longint low;
    longint high;
    if (!fading[g])
      return 0;
    if (end_low[g] >= 0)
      return (t < end_low[g]) ? 1 : (t >= end_high[g]) ? 0 : 2;
    low = (last_set_low[g] > fade_commit) ? last_set_low[g] : fade_commit;
    high = (last_set_high[g] > fade_commit) ? last_set_high[g] : fade_commit;
    if (t < low + TIMEOUT_MIN)
      return 1;
    if (t >= high + TIMEOUT_MAX)
      return 0;
    return 2;
  endfunction

  function int fade_state(longint t);
    bit running;
    bit open;
    if (!fading[0] && !fading[1] && !fading[2] && !fading[3])
      return 0;
    running = 0;
    open = 0;
    for (int g = 0; g < FADE_GROUPS; g++) begin
      case (lane_state(g, t))
        1: running = 1;
        2: open = 1;
        default: ;
      endcase
    end
    return running ? 1 : open ? 2 : 0;
  endfunction

  // Drop lanes whose fade has surely ended
  function void retire_lanes(longint t);
    if (!fading[0] && !fading[1] && !fading[2] && !fading[3])
      return;
    for (int g = 0; g < FADE_GROUPS; g++)
      if (fading[g] && lane_state(g, t) == 0)
        fading[g] = 0;
  endfunction

  // Hold the lanes that wait for their timeout to an end seen by cycle t
  function void observe_fade_end(longint t);
    longint low;
    for (int g = 0; g < FADE_GROUPS; g++) begin
      if (!fading[g] || end_low[g] >= 0)
        continue;
      low = (last_set_low[g] > fade_commit) ? last_set_low[g] : fade_commit;
      end_low[g] = low + TIMEOUT_MIN;
      end_high[g] = (t > end_low[g]) ? t : end_low[g];
    end
  endfunction

  // Take a de-embedded packet of the active source
  function void take_packet(xpt_audio_event e, longint t);
    xpt_sample_set set;
    int g;
    int state;
    if (e.input_index != active)
      return;
    g = e.group - 1;
    if (g >= FADE_GROUPS)
      return;
    state = lane_state(g, t);
    if (state == 2) begin
      problem = $sformatf("audio packet on output %0d group %0d while the fade end is open", index, e.group);
      return;
    end
    set = new();
    set.source = active;
    set.group = e.group;
    set.time_cs = t;
    set.write_low = t + 1;
    set.write_high = t + SET_WRITE_MAX;
    set.fresh = e.samples;
    set.fading = (state == 1);
    set.old_source = fade_old;
    set.old_since = fade_old_since;
    set.gain = GAIN_ONE;
    set.resolved = 0;
    if (state == 1) begin
      longint gain;
      gain = longint'(sets_written[g]) * longint'(fade_gain_step);
      set.gain = (gain > GAIN_ONE) ? GAIN_ONE : int'(gain);
      sets_written[g]++;
      last_set_low[g] = set.write_low;
      last_set_high[g] = set.write_high;
      if (set.gain == GAIN_ONE) begin
        end_low[g] = set.write_low;
        end_high[g] = set.write_high + 1;
      end
    end

    // Discard the oldest set when the ring is full
    if (fifo[g].size() >= 16) begin
      void'(fifo[g].pop_front());
      overflow_now = 1;
      overflows++;
    end
    fifo[g].push_back(set);
  endfunction

  // Pick the FIFO set for an audio packet whose DC word enters now
  function void pick_set(int g, longint t);
    int occupancy;
    int open;
    occupancy = 0;
    open = 0;
    foreach (fifo[g][k]) begin
      if (fifo[g][k].write_high < t)
        occupancy++;
      else if (fifo[g][k].write_low <= t + LATENCY)
        open++;
    end

    // An empty FIFO whose oldest set may be written by the DC word gives silence or that set, which stays at the
    // read pointer either way; other writes that may meet the DC word leave the order open
    if (open > 0 && !(occupancy == 0 && open == 1))
      problem = $sformatf("output %0d group %0d: a FIFO write may meet the packet entering at cycle %0d",
                          index, g + 1, t);
    audio_set = null;
    audio_silence = 0;
    audio_maybe_silent = 0;
    set_count++;
    audio_set_id = set_count;
    picked_now = 1;
    picks++;
    if (occupancy == 0 && open == 1) begin
      audio_set = fifo[g][0];
      audio_maybe_silent = 1;
      underflow_maybe_now = 1;
      picks_open++;
    end else if (occupancy == 0) begin
      audio_silence = 1;
      underflow_now = 1;
    end else if (occupancy == 1) begin
      audio_set = fifo[g][0];
    end else begin
      while (occupancy > 2) begin
        void'(fifo[g].pop_front());
        occupancy--;
      end
      audio_set = fifo[g].pop_front();
    end
  endfunction

  function void start_commit(longint t);
    int old;
    old = active;
    if (verbose)
      $display("model: output %0d commits from input %0d to input %0d after the word of cycle %0d", index, active, pending, t);
    active = pending;
    waiting = 1;
    last_commit = t;
    commits++;
    if (fade_step != 0) begin
      for (int g = 0; g < FADE_GROUPS; g++) begin
        fading[g] = 1;
        sets_written[g] = 0;
        end_low[g] = -1;
        end_high[g] = -1;
        last_set_low[g] = t;
        last_set_high[g] = t;

        // A set of the old source that is still to be written restarts the time-out when it is written
        foreach (fifo[g][k])
          if (fifo[g][k].write_high > last_set_high[g])
            last_set_high[g] = fifo[g][k].write_high;
      end
      fade_commit = t;
      fade_old = old;
      fade_old_since = active_since;
      fade_gain_step = fade_step;
    end
    active_since = t;
  endfunction

  // Form the expected word of this cycle from the active source
  function void step(longint t, ref out_word_t rec, ref longint last_packet[INPUTS], input bit window_open,
                     input bit window_closed, input int line_now, input int line_other,
                     ref bit in_valid[INPUTS], ref int in_sub[INPUTS], ref logic [19:0] in_data[INPUTS],
                     ref bit in_commit_word[INPUTS]);
    int fade_now;
    bit armed;
    bit commit;
    bit pass;
    int s;
    logic [9:0] channel_value[2];
    underflow_now = 0;
    underflow_maybe_now = 0;
    picked_now = 0;
    retire_lanes(t);

    // Judge arming and the commit on the word entering now
    fade_now = fade_state(t - 1);
    armed = (pending != active) && (fade_now == 0);
    if (pending != active && fade_now == 2 && (window_open || window_closed))
      problem = $sformatf("output %0d: fade end and switching window of cycle %0d meet", index, t);
    commit = armed && ((window_open && in_commit_word[active]) || window_closed);
    if (commit && window_open)
      window_commits++;

    rec.cycle = t;
    rec.care = 1;
    rec.source = active;
    pass = in_valid[active];
    if (waiting) begin
      if (pass && in_sub[active] == 0)
        waiting = 0;
      else
        pass = 0;
    end
    rec.valid = pass;
    rec.sub = pass ? in_sub[active] : 0;
    rec.data = pass ? in_data[active] : '0;
    rec.position_role = 0;
    rec.covered = 0;
    rec.sav = 0;
    rec.anc_role[0] = ANC_NONE;
    rec.anc_role[1] = ANC_NONE;
    rec.anc_index[0] = -1;
    rec.anc_index[1] = -1;
    rec.audio = 0;
    rec.audio_group = 0;
    rec.audio_set = -1;
    rec.audio_silence = 0;
    rec.audio_maybe_silent = 0;

    if (pass) begin
      s = in_sub[active];

      // Find the line structure roles
      tracker.update(s, rec.data[19:10]);
      if (tracker.eav) begin
        line_a[s] = line_now;
        line_b[s] = line_other;
      end
      rec.line_a = line_a[s];
      rec.line_b = line_b[s];
      if (tracker.word_position >= 1 && tracker.word_position <= 4)
        rec.position_role = tracker.word_position;
      rec.covered = covering[s] && !tracker.sav;
      rec.sav = tracker.sav;
      if (tracker.sav)
        covering[s] = 1;
      if (tracker.word_position == 2)
        covering[s] = 0;

      // Find the ANC roles of both channels
      channel_value[0] = rec.data[9:0];
      channel_value[1] = rec.data[19:10];
      for (int c = 0; c < 2; c++) begin
        parsers[s][c].update(channel_value[c]);
        rec.anc_role[c] = parsers[s][c].role;
        rec.anc_index[c] = parsers[s][c].word_index;
      end

      // Re-embed audio packets of faded groups in the C channel of sub-stream 0
      if (s == 0) begin
        if (parsers[0][0].role == ANC_DC) begin
          audio_packet = parsers[0][0].is_audio() && group_of_did(parsers[0][0].did) <= FADE_GROUPS;
          if (audio_packet)
            pick_set(group_of_did(parsers[0][0].did) - 1, t);
        end else if (parsers[0][0].role == ANC_FLAG || parsers[0][0].role == ANC_NONE) begin
          audio_packet = 0;
        end
        if (audio_packet && (parsers[0][0].role == ANC_UDW || parsers[0][0].role == ANC_CS)) begin
          rec.audio = 1;
          rec.audio_group = group_of_did(parsers[0][0].did);
          rec.audio_set = audio_set_id;
          rec.audio_silence = audio_silence;
          rec.audio_maybe_silent = audio_maybe_silent;
        end
        if (parsers[0][0].role == ANC_CS)
          audio_packet = 0;
      end
    end

    // A packet whose notes may fall on either side of the commit leaves the order open
    if (commit) begin
      commit_audio_gap = t - last_packet[active];
      if (last_packet[pending] >= t - NOTE_DELAY_MAX || last_packet[active] >= t - NOTE_DELAY_MAX)
        problem = $sformatf("output %0d commits at cycle %0d next to an audio packet of input %0d or %0d", index, t,
                            active, pending);
      start_commit(t);
    end
  endfunction

  function bit armed_status();
    return (pending != active) || waiting;
  endfunction
endclass
