// Core clock side of the testbench: stimulus, model and output checks

  string test_name;
  int seed;
  xpt_model model;
  xpt_registers registers;
  xpt_host host;
  xpt_genlock genlock;
  xpt_config plan;
  xpt_source sources[INPUTS];
  xpt_pacer shared_pacer;
  int per_sub;
  int hanc;
  int line_period;
  int frame_lines;
  int switch_absolute;
  int hclk_in_core;
  bit stream_ready;
  bit trs_check;
  logic [15:0] trs_mask;
  bit ramp_check;
  logic [15:0] ramp_mask;
  int ramp_limit;

  // Audio packet sent on every input as the core reset ends
  longint probe_at;
  logic [9:0] probe_words[INPUTS][31];

  // Figures
  longint measure_from;
  longint measure_to;
  longint measured_words;
  int latency_min;
  int latency_max;
  int latency_probes[OUTPUTS];

  // TRS check state of each output and sub-stream
  int trs_stage[OUTPUTS][4];
  int trs_last_kind[OUTPUTS][4];
  bit trs_from_start[OUTPUTS][4];

  // Input words that begin a TRS in their source, by input and cycle
  bit trs_first[INPUTS][16];

  // Fade ramp check state of each output and channel of group 1 to 4
  bit ramp_known[OUTPUTS][16];
  logic [23:0] ramp_last[OUTPUTS][16];
  logic [9:0] ramp_words[OUTPUTS][4];
  bit ramp_fading[OUTPUTS][16];
  int ramp_source[OUTPUTS][16];
  int ramp_old[OUTPUTS][16];
  int ramp_steps;

  initial begin
    core_clk = 0;
    hclk = 0;
    core_rst_n = 0;
    hresetn = 0;
    sdi_in_data = '0;
    sdi_in_valid = '0;
    sdi_in_sub = '0;
    genlock_frame = '0;
    genlock_line = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    stream_ready = 0;
    trs_check = 0;
    trs_mask = '1;
    ramp_check = 0;
    measure_from = -1;
    measure_to = -1;
    measured_words = 0;
    latency_min = 1000;
    latency_max = -1;
    ramp_mask = '0;
    ramp_limit = 0;
    ramp_steps = 0;
    probe_at = -1;
    for (int o = 0; o < OUTPUTS; o++) begin
      latency_probes[o] = 0;
      for (int s = 0; s < 4; s++) begin
        trs_stage[o][s] = 0;
        trs_last_kind[o][s] = 0;
        trs_from_start[o][s] = 0;
      end
      for (int ch = 0; ch < 16; ch++) begin
        ramp_known[o][ch] = 0;
        ramp_last[o][ch] = '0;
        ramp_fading[o][ch] = 0;
        ramp_source[o][ch] = -1;
        ramp_old[o][ch] = -1;
      end
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    hclk_in_core = int'($ceil(HCLK_PERIOD / core_period));
    model = new();
    registers = new();
    host = new(model, registers, HCLK_PERIOD, core_period);
    if ($test$plusargs("verbose")) begin
      model.verbose = 1;
      for (int o = 0; o < OUTPUTS; o++)
        model.outputs[o].verbose = 1;
    end
  end

  // Run both clocks; the core clock's high and low times are whole picoseconds that add up to its period
  initial begin
    real high;
    real low;
    high = real'(int'(core_period * 500.0)) / 1000.0;
    low = core_period - high;
    #(low);
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(low);
    end
  end

  initial begin
    #(HCLK_PERIOD / 4.0);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL: %s (test %s, core cycle %0d, time %0.3f ns)", message, test_name, cycle, $realtime);
    $finish;
  endfunction

  // Check every output word, step the model, then drive the next inputs
  always @(posedge core_clk) begin : core_loop
    logic [319:0] next_data;
    logic [15:0] next_valid;
    logic [31:0] next_sub;
    bit v;
    logic [1:0] s;
    logic [19:0] d;
    check_outputs();
    model.step(cycle, $realtime, core_rst_n, sdi_in_data, sdi_in_valid, sdi_in_sub, genlock_frame, genlock_line);
    if (model.problems.size() > 0)
      fail($sformatf("stimulus left an order open that the model cannot decide: %s", model.problems[0]));
    next_data = '0;
    next_valid = '0;
    next_sub = '0;
    if (stream_ready) begin
      for (int i = 0; i < INPUTS; i++) begin
        sources[i].next(cycle + 1, v, s, d);
        trs_first[i][int'(cycle + 1) & 15] = sources[i].trs_start;
        if (probe_at >= 0 && cycle + 1 >= probe_at && cycle + 1 < probe_at + 31) begin
          v = 1;
          s = 0;
          d = {10'h040, probe_words[i][int'(cycle + 1 - probe_at)]};
        end
        next_valid[i] = v;
        next_sub[2 * i +: 2] = s;
        next_data[20 * i +: 20] = d;
      end
      genlock_line <= genlock.lines(cycle + 1);
      genlock_frame <= genlock.frames(cycle + 1);
    end
    sdi_in_data <= next_data;
    sdi_in_valid <= next_valid;
    sdi_in_sub <= next_sub;
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: the run did not end");
    if (cycle % 20000 == 0 && cycle > 0)
      $display("[%s] core cycle %0d: %0d words matched, %0d audio packets de-embedded, %0d sets re-embedded",
               test_name, cycle, model.words_matched, model.packets_seen, model.sets_picked);
  end

  task automatic check_outputs();
    string problem;
    int o;
    longint c;
    c = cycle - LATENCY;
    o = model.check_cycle(c, sdi_out_valid, sdi_out_sub, sdi_out_data, problem);
    if (o >= 0)
      fail($sformatf("output %0d, word that entered in cycle %0d: %s%s", o, c, problem,
                     latency_hint(o, sdi_out_valid[o], sdi_out_data[20 * o +: 20])));
    if (measure_from >= 0 && cycle >= measure_from && (measure_to < 0 || cycle < measure_to))
      measured_words += $countones(sdi_out_valid);
    probe_latency();
    if (trs_check || ramp_check) begin
      for (o = 0; o < OUTPUTS; o++) begin
        if (!sdi_out_valid[o] || !model.has_record(o, c))
          continue;
        if (trs_check && trs_mask[o])
          check_trs(o, int'(sdi_out_sub[2 * o +: 2]), sdi_out_data[20 * o + 10 +: 10],
                    trs_first[model.ring[o][int'(c) & 15].source][int'(c) & 15]);
        if (ramp_check && ramp_mask[o] && model.ring[o][int'(c) & 15].audio && !model.ring[o][int'(c) & 15].audio_silence &&
            !model.ring[o][int'(c) & 15].audio_maybe_silent)
          check_ramp(o, model.ring[o][int'(c) & 15].anc_index[0], model.ring[o][int'(c) & 15].audio_group,
                     model.ring[o][int'(c) & 15].audio_set, sdi_out_data[20 * o +: 10]);
      end
    end
  endtask

  // Skip blanking and TRS values, which repeat within a few cycles
  function automatic bit distinct_word(logic [19:0] word);
    logic [9:0] common[4] = '{10'h000, 10'h3FF, 10'h040, 10'h200};
    foreach (common[k])
      if (word[19:10] == common[k] || word[9:0] == common[k])
        return 0;
    return 1;
  endfunction

  // Measure the latency as the one lag at which a seen word equals an input word of its source
  // ANC packet words are left out, because their user words take only 256 values in each channel.
  task automatic probe_latency();
    int found;
    int lag;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!sdi_out_valid[o] || latency_probes[o] >= 64 || !distinct_word(sdi_out_data[20 * o +: 20]))
        continue;
      found = 0;
      lag = 0;
      for (int d = 1; d <= 15; d++) begin
        longint c;
        c = cycle - d;
        if (model.has_record(o, c) && model.ring[o][int'(c) & 15].valid && model.ring[o][int'(c) & 15].position_role == 0 &&
            !model.ring[o][int'(c) & 15].audio &&
            model.ring[o][int'(c) & 15].anc_role[0] == ANC_NONE && model.ring[o][int'(c) & 15].anc_role[1] == ANC_NONE &&
            model.ring[o][int'(c) & 15].data == sdi_out_data[20 * o +: 20]) begin
          found++;
          lag = d;
        end
      end
      if (found != 1)
        continue;
      latency_probes[o]++;
      if (lag < latency_min)
        latency_min = lag;
      if (lag > latency_max)
        latency_max = lag;
    end
  endtask

  // Look for the expected word at other latencies to help read a failure
  function string latency_hint(int o, bit seen_valid, logic [19:0] seen_data);
    if (!seen_valid)
      return "";
    for (int lag = 1; lag <= 15; lag++) begin
      longint c;
      c = cycle - lag;
      if (lag != LATENCY && model.has_record(o, c) && model.ring[o][int'(c) & 15].valid && model.ring[o][int'(c) & 15].data == seen_data)
        return $sformatf(" [the seen word matches the unrewritten word that entered %0d cycles earlier]", lag);
    end
    return "";
  endfunction

  // Check that no TRS of the output is broken or repeated
  // A 3FF that did not begin a TRS in its source, such as the flag word that a lagging source repeats at a
  // splice, may be followed by any word.
  task automatic check_trs(int o, int s, logic [9:0] y, bit first);
    case (trs_stage[o][s])
      0: begin
        if (y == TRS_ONES)
          trs_stage[o][s] = 1;
        trs_from_start[o][s] = first;
      end
      1: begin
        if (y == TRS_ZERO)
          trs_stage[o][s] = 2;
        else if (y == TRS_ONES || !trs_from_start[o][s])
          trs_stage[o][s] = (y == TRS_ONES) ? 1 : 0;
        else
          trs_stage[o][s] = -1;
        if (y == TRS_ONES)
          trs_from_start[o][s] = first;
      end
      2: trs_stage[o][s] = (y == TRS_ZERO) ? 3 : -1;
      default: begin
        if (trs_stage[o][s] == 3) begin
          if (trs_last_kind[o][s] == int'(y[6]) + 1)
            fail($sformatf("output %0d tag %0d: %s repeated without the other TRS between", o, s, y[6] ? "EAV" : "SAV"));
          trs_last_kind[o][s] = int'(y[6]) + 1;
        end
        trs_stage[o][s] = 0;
      end
    endcase
    if (trs_stage[o][s] < 0)
      fail($sformatf("output %0d tag %0d: TRS broken at Y word %03h", o, s, y));
  endtask

  // Check that a faded sample steps by no more than one ramp step from the sample before it in the same fade
  task automatic check_ramp(int o, int index, int group, int set_id, logic [9:0] c);
    int channel;
    sample_t x;
    longint step;
    xpt_sample_set set;
    bit same_fade;
    ramp_words[o][(index - 8) % 4] = c;
    if (index < 8 || index > 23 || (index - 8) % 4 != 3)
      return;
    set = model.set_of(set_id);
    if (set == null)
      return;
    channel = 4 * (group - 1) + (index - 8) / 4;
    x = sample_of_words(ramp_words[o][0], ramp_words[o][1], ramp_words[o][2], ramp_words[o][3]);
    same_fade = ramp_known[o][channel] &&
                ((ramp_fading[o][channel] && set.fading && ramp_source[o][channel] == set.source &&
                  ramp_old[o][channel] == set.old_source) ||
                 (!ramp_fading[o][channel] && set.fading && ramp_source[o][channel] == set.old_source) ||
                 (ramp_fading[o][channel] && !set.fading && ramp_source[o][channel] == set.source));
    if (same_fade) begin
      step = longint'($signed(x.s)) - longint'($signed(ramp_last[o][channel]));
      if (step < 0)
        step = -step;
      if (step > ramp_limit)
        fail($sformatf("output %0d channel %0d: sample stepped by %0d, more than one ramp step of %0d", o, channel,
                       step, ramp_limit));
      ramp_steps++;
    end
    ramp_known[o][channel] = 1;
    ramp_last[o][channel] = x.s;
    ramp_fading[o][channel] = set.fading;
    ramp_source[o][channel] = set.source;
    ramp_old[o][channel] = set.old_source;
  endtask

  // Sleep until the core clock edge of cycle target
  task automatic wait_until(longint target);
    if (target - cycle > 2)
      #(real'(target - cycle - 2) * core_period);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(longint count);
    wait_until(cycle + count);
  endtask

  // Assert the core reset away from the clock edges; a handshake in flight is cancelled
  task automatic core_reset_begin();
    @(negedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 0;
    host.busy_must_until = $realtime;
  endtask

  // Release the core reset, after which cycle numbers the first edge that sees core_rst_n high
  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1;
    if (stream_ready)
      arm_reset_probe();
  endtask

  // Start an audio packet's flag in the last cycle that the core ignores
  // The word sampled one edge after core_rst_n is seen high must be ignored, so no input may find the flag
  // 000 3FF 3FF and the packet behind it. A design that takes that word writes the packet's samples.
  function automatic void arm_reset_probe();
    for (int i = 0; i < INPUTS; i++)
      sources[i].build_probe(probe_words[i]);
    probe_at = cycle + 1;
  endfunction

  task automatic core_reset(int length);
    core_reset_begin();
    repeat (length) @(negedge core_clk);
    core_reset_end();
  endtask
