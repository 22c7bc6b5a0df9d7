// Cycle model of the core domain
class xpt_model;
  localparam int HISTORY = 256;

  xpt_config shadow;
  xpt_slot slots[SLOTS];
  xpt_line_tracker in_trackers[INPUTS];
  xpt_deembedder deembedders[INPUTS];
  xpt_audio_history history;
  xpt_output outputs[OUTPUTS];
  xpt_output_check checks[OUTPUTS];
  out_word_t ring[OUTPUTS][16];
  xpt_sample_set set_table[int];
  int set_ids[$];

  // Commits on their way through the handshake
  xpt_config load_config[$];
  longint load_low[$];
  longint load_high[$];
  bit load_commit[$];

  // Core reset
  bit started;
  int release_count;
  longint care_from;

  // Status
  xpt_sticky deembed_error;
  xpt_sticky fifo_error;
  bit core_reset_must;
  bit core_reset_may;
  bit core_reset_clearing;
  longint core_reset_clear_high;
  real status_time[HISTORY];
  logic [15:0] fade_must[HISTORY];
  logic [15:0] fade_may[HISTORY];
  logic [15:0] armed_must[HISTORY];
  logic [15:0] armed_may[HISTORY];
  logic [2:0] state_must[HISTORY];
  logic [2:0] state_may[HISTORY];
  logic [15:0] deembed_must[HISTORY];
  logic [15:0] deembed_may[HISTORY];
  logic [31:0] fifo_must[HISTORY];
  logic [31:0] fifo_may[HISTORY];
  longint status_count;

  // Words of this cycle by input
  bit in_valid[INPUTS];
  int in_sub[INPUTS];
  logic [19:0] in_data[INPUTS];
  bit in_commit_word[INPUTS];
  longint last_packet[INPUTS];

  string problems[$];
  bit verbose;
  longint words_matched;
  longint words_lost;
  bit routes[INPUTS][OUTPUTS];
  longint packets_seen;
  longint packets_dropped;
  longint sets_picked;
  longint underflows;

  function new();
    shadow = new();
    history = new();
    for (int s = 0; s < SLOTS; s++)
      slots[s] = new();
    for (int i = 0; i < INPUTS; i++) begin
      in_trackers[i] = new();
      deembedders[i] = new(i);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      outputs[o] = new(o);
      checks[o] = new(o);
    end
    for (int o = 0; o < OUTPUTS; o++)
      for (int k = 0; k < 16; k++)
        ring[o][k].cycle = -1;
    deembed_error = new(16);
    fifo_error = new(32);
    started = 0;
    release_count = 0;
    care_from = 0;
    core_reset_must = 1;
    core_reset_may = 1;
    core_reset_clearing = 0;
    status_count = 0;
    packets_seen = 0;
    packets_dropped = 0;
    sets_picked = 0;
    underflows = 0;
    words_matched = 0;
    words_lost = 0;
    verbose = 0;
    for (int i = 0; i < INPUTS; i++) begin
      last_packet[i] = -1000000;
      for (int o = 0; o < OUTPUTS; o++)
        routes[i][o] = 0;
    end
  endfunction

  // Return the core to its reset state at the first edge that sees core_rst_n low
  function void enter_reset(longint t, bit power_on);
    shadow.set_reset();
    for (int s = 0; s < SLOTS; s++)
      slots[s].reset();
    for (int i = 0; i < INPUTS; i++) begin
      in_trackers[i].reset();
      deembedders[i].reset();
    end
    history.reset();
    for (int i = 0; i < INPUTS; i++)
      last_packet[i] = -1000000;
    for (int o = 0; o < OUTPUTS; o++) begin
      outputs[o].reset(t);
      checks[o].reset();
    end
    load_config.delete();
    load_low.delete();
    load_high.delete();
    load_commit.delete();
    if (power_on) begin
      deembed_error.reset_known();
      fifo_error.reset_known();
    end else begin
      deembed_error.reset_unknown();
      fifo_error.reset_unknown();
    end
    core_reset_must = 1;
    core_reset_may = 1;
    core_reset_clearing = 0;

    // Let the words in flight go either way for three cycles, then expect valid low
    for (int o = 0; o < OUTPUTS; o++) begin
      for (longint c = t - LATENCY; c < t; c++) begin
        if (c < 0 || ring[o][int'(c) & 15].cycle != c)
          continue;
        if (c + LATENCY < t + 3)
          ring[o][int'(c) & 15].care = 0;
        else
          quiet_record(ring[o][int'(c) & 15], c);
      end
    end
    if (power_on)
      care_from = t + 3;
  endfunction

  function void quiet_record(ref out_word_t rec, input longint c);
    rec.cycle = c;
    rec.care = (c + LATENCY >= care_from);
    rec.valid = 0;
    rec.sub = 0;
    rec.data = '0;
    rec.source = -1;
    rec.position_role = 0;
    rec.audio = 0;
    rec.anc_role[0] = ANC_NONE;
    rec.anc_role[1] = ANC_NONE;
  endfunction

  // Accept a COMMIT or CLEAR whose data phase ended in core cycle t
  function void commit(longint t, xpt_config pending, bit do_commit, bit do_clear, int hclk_in_core);
    longint low;
    longint high;
    low = t + 2;
    high = t + 8 + 3 * hclk_in_core + 3;
    if (do_commit) begin
      load_config.push_back(pending.copy());
      load_low.push_back(low);
      load_high.push_back(high);
      load_commit.push_back(1);
      core_reset_clearing = 1;
      core_reset_clear_high = high;
    end
    if (do_clear) begin
      deembed_error.clear(low, high);
      fifo_error.clear(low, high);
    end
  endfunction

  // Leave the status that the register file may hold open after an AHB reset
  function void host_reset();
    deembed_error.reset_unknown();
    fifo_error.reset_unknown();
    core_reset_must = 0;
    core_reset_may = 1;
  endfunction

  function bit core_in_reset();
    return !started || release_count < 3;
  endfunction

  // Advance one core cycle with the inputs sampled at this edge
  function void step(longint t, real now, bit rst_n, logic [319:0] data, logic [15:0] valid, logic [31:0] sub,
                     logic [3:0] frame_strobe, logic [3:0] line_strobe);
    xpt_audio_event e;
    bit uncertain;
    xpt_config next_config;
    if (!rst_n) begin
      if (!started || release_count > 0)
        enter_reset(t, !started);
      started = 1;
      release_count = 0;
    end else if (release_count < 3) begin
      release_count++;
    end

    if (core_in_reset()) begin
      for (int o = 0; o < OUTPUTS; o++)
        quiet_record(ring[o][int'(t) & 15], t);
      sample_status(t, now);
      return;
    end

    // Load the shadows at the latest cycle the handshake allows
    while (load_high.size() > 0 && load_high[0] <= t) begin
      apply_config(load_config[0]);
      void'(load_config.pop_front());
      void'(load_low.pop_front());
      void'(load_high.pop_front());
      void'(load_commit.pop_front());
    end
    uncertain = (load_low.size() > 0 && load_low[0] <= t);
    next_config = uncertain ? load_config[0] : null;

    for (int s = 0; s < SLOTS; s++) begin
      slots[s].step(line_strobe[s], frame_strobe[s]);
      if (verbose && slots[s].is_open && !slots[s].was_open_before)
        $display("model: slot %0d window opens at cycle %0d, line %0d", s, t, slots[s].n);
      slots[s].was_open_before = slots[s].is_open;
    end

    // Track every input and de-embed its audio
    for (int i = 0; i < INPUTS; i++) begin
      in_valid[i] = valid[i];
      in_sub[i] = sub[2 * i +: 2];
      in_data[i] = data[20 * i +: 20];
      in_commit_word[i] = 0;
      if (!valid[i])
        continue;
      in_trackers[i].update(in_sub[i], in_data[i][19:10]);
      in_commit_word[i] = (in_sub[i] == 3) && (in_trackers[i].active_word == 8);
      if (in_sub[i] == 0) begin
        e = deembedders[i].step(in_data[i][9:0], t);
        if (e != null)
          take_event(e, t);
      end
    end

    for (int o = 0; o < OUTPUTS; o++) begin
      int line_now;
      int line_other;
      int slot_now;
      int slot_other;
      slot_now = shadow.slot[o];
      line_now = slots[slot_now].line_number();
      line_other = line_now;
      if (next_config != null) begin
        slot_other = next_config.slot[o];
        line_other = slots[slot_other].line_number_with(next_config.half[slot_other], next_config.lines[slot_other]);
      end
      outputs[o].step(t, ring[o][int'(t) & 15], last_packet, slots[slot_now].is_open, slots[slot_now].closed_now, line_now, line_other,
                      in_valid, in_sub, in_data, in_commit_word);
      if (outputs[o].picked_now && outputs[o].audio_set != null) begin
        if (!outputs[o].audio_set.resolved)
          resolve_set(outputs[o].audio_set);
        keep_set(outputs[o].audio_set_id, outputs[o].audio_set);
      end
      if (outputs[o].underflow_now) begin
        fifo_error.set_bit(o, t, t + EVENT_DELAY_MAX);
        underflows++;
      end
      if (outputs[o].underflow_maybe_now)
        fifo_error.maybe_bit(o, t + EVENT_DELAY_MAX);
      // Take the overflow that a packet of this cycle recorded before the output stepped
      if (outputs[o].overflow_now)
        fifo_error.set_bit(16 + o, t, t + SET_WRITE_MAX + EVENT_DELAY_MAX);
      outputs[o].overflow_now = 0;
      if (outputs[o].problem != "") begin
        problems.push_back(outputs[o].problem);
        outputs[o].problem = "";
      end
    end
    sample_status(t, now);
  endfunction

  function void apply_config(xpt_config c);
    shadow = c.copy();
    for (int s = 0; s < SLOTS; s++)
      slots[s].load(c.lines[s], c.switch_line[s], c.half[s], c.open[s], c.length[s]);
    for (int o = 0; o < OUTPUTS; o++) begin
      outputs[o].pending = c.source[o];
      outputs[o].slot = c.slot[o];
      outputs[o].fade_step = c.fade_step[o];
    end
  endfunction

  function void take_event(xpt_audio_event e, longint t);
    packets_seen++;
    last_packet[e.input_index] = t;
    if (e.error_certain)
      deembed_error.set_bit(e.input_index, t, t + EVENT_DELAY_MAX);
    else if (e.error_possible)
      deembed_error.maybe_bit(e.input_index, t + EVENT_DELAY_MAX);
    if (!e.passed) begin
      packets_dropped++;
      return;
    end
    for (int c = 0; c < 4; c++)
      history.add(e.input_index, 4 * (e.group - 1) + c, t, e.samples[c]);
    for (int o = 0; o < OUTPUTS; o++)
      outputs[o].take_packet(e, t);
  endfunction

  // Work out the allowed samples of a set once its pairing is known
  function void resolve_set(xpt_sample_set set);
    sample_t olds[$];
    sample_t value;
    bit known;
    sample_t zero;
    zero = '0;
    sets_picked++;
    for (int c = 0; c < 4; c++) begin
      set.choices[c].delete();
      if (!set.fading) begin
        set.choices[c].push_back(fade_sample(zero, set.fresh[c], GAIN_ONE));
        continue;
      end
      history.old_choices(set.old_source, 4 * (set.group - 1) + c, set.old_since, set.time_cs, olds);
      foreach (olds[k]) begin
        value = fade_sample(olds[k], set.fresh[c], set.gain);
        known = 0;
        foreach (set.choices[c][j])
          if (set.choices[c][j] == value)
            known = 1;
        if (!known)
          set.choices[c].push_back(value);
      end
    end
    set.resolved = 1;
  endfunction

  function void sample_status(longint t, real now);
    int h;
    int state;
    bit uncertain;
    h = int'(status_count % HISTORY);
    status_count++;
    deembed_error.step(t);
    fifo_error.step(t);
    if (core_in_reset()) begin
      core_reset_must = 1;
      core_reset_may = 1;
      core_reset_clearing = 0;
    end else if (core_reset_clearing) begin
      core_reset_must = 0;
      if (t >= core_reset_clear_high) begin
        core_reset_may = 0;
        core_reset_clearing = 0;
      end
    end
    status_time[h] = now;
    uncertain = (load_low.size() > 0 && load_low[0] <= t);
    for (int o = 0; o < OUTPUTS; o++) begin
      state = core_in_reset() ? 0 : outputs[o].fade_state(t);
      fade_must[h][o] = (state == 1);
      fade_may[h][o] = (state != 0);
      armed_must[h][o] = !core_in_reset() && outputs[o].armed_status();
      armed_may[h][o] = armed_must[h][o];
      if (uncertain && load_config[0].source[o] != outputs[o].pending) begin
        armed_must[h][o] = 0;
        armed_may[h][o] = 1;
      end
    end
    state_must[h] = {core_in_reset(), core_reset_must, 1'b0};
    state_may[h] = {core_in_reset(), core_reset_may, 1'b0};
    deembed_must[h] = deembed_error.must[15:0];
    deembed_may[h] = deembed_error.may[15:0];
    fifo_must[h] = fifo_error.must;
    fifo_may[h] = fifo_error.may;
  endfunction

  // Combine the status over the core cycles whose time lies in [from, to]
  function void status_window(real from, real to, output logic [31:0] must[5], output logic [31:0] may[5]);
    longint first;
    bit any;
    for (int r = 0; r < 5; r++) begin
      must[r] = '1;
      may[r] = '0;
    end
    any = 0;
    first = (status_count > HISTORY) ? status_count - HISTORY : 0;
    for (longint k = first; k < status_count; k++) begin
      int h;
      h = int'(k % HISTORY);
      if (status_time[h] < from || status_time[h] > to)
        continue;
      any = 1;
      must[0] &= {16'h0, fade_must[h]};
      may[0] |= {16'h0, fade_may[h]};
      must[1] &= {16'h0, armed_must[h]};
      may[1] |= {16'h0, armed_may[h]};
      must[2] &= {29'h0, state_must[h]};
      may[2] |= {29'h0, state_may[h]};
      must[3] &= {16'h0, deembed_must[h]};
      may[3] |= {16'h0, deembed_may[h]};
      must[4] &= fifo_must[h];
      may[4] |= fifo_may[h];
    end
    if (!any)
      for (int r = 0; r < 5; r++) begin
        must[r] = '0;
        may[r] = '1;
      end
  endfunction

  // Hold a picked set while its packet passes the checks
  function void keep_set(int id, xpt_sample_set set);
    set_table[id] = set;
    set_ids.push_back(id);
    if (set_ids.size() > 512) begin
      set_table.delete(set_ids[0]);
      void'(set_ids.pop_front());
    end
  endfunction

  function xpt_sample_set set_of(int id);
    if (id < 0 || !set_table.exists(id))
      return null;
    return set_table[id];
  endfunction

  // Check all sixteen outputs seen in the cycle LATENCY after cycle c; give the first failing output or -1
  function int check_cycle(longint c, logic [15:0] valid, logic [31:0] sub, logic [319:0] data, output string problem);
    int k;
    xpt_sample_set set;
    problem = "";
    if (c < 0)
      return -1;
    k = int'(c) & 15;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (ring[o][k].cycle != c)
        continue;
      set = null;
      if (ring[o][k].audio)
        set = set_of(ring[o][k].audio_set);
      if (!checks[o].check(ring[o][k], set, valid[o], int'(sub[2 * o +: 2]), data[20 * o +: 20])) begin
        problem = checks[o].problem_text(ring[o][k], set, valid[o], int'(sub[2 * o +: 2]), data[20 * o +: 20]);
        return o;
      end
      if (checks[o].problem != "") begin
        problems.push_back(checks[o].problem);
        checks[o].problem = "";
      end
      if (ring[o][k].care && ring[o][k].valid) begin
        if (!valid[o])
          words_lost++;
        if (valid[o]) begin
          words_matched++;
          routes[ring[o][k].source][o] = 1;
        end
      end
    end
    return -1;
  endfunction

  // Count the checksums checked on packets whose sum took a received CRC word that was rewritten
  function int spans_checked();
    int total;
    total = 0;
    for (int o = 0; o < OUTPUTS; o++)
      total += checks[o].spans_checked;
    return total;
  endfunction

  function bit has_record(int o, longint c);
    return c >= 0 && ring[o][int'(c) & 15].cycle == c;
  endfunction
endclass
