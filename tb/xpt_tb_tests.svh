// Test sequences of the testbench

  // Cycles from a line's nominal EAV to its commit point, by which OPEN exceeds HALF to centre the window
  int splice_cycles;

  // Build sixteen sources and the genlock strobes
  task automatic setup_streams(int rate_numerator, int rate_denominator, int words_in_sub, int hanc_words,
                               int burst, bit shared, int groups = 2, bit phased = 0);
    xpt_pacer pacer;
    hanc = hanc_words;

    // Give the line at least 16 active words in each sub-stream, so that a source 32 words ahead loses only
    // active words at the splice, and keep the line a whole number of cycles
    per_sub = (words_in_sub < hanc + 28) ? hanc + 28 : words_in_sub;
    while ((4 * per_sub * rate_denominator) % rate_numerator != 0)
      per_sub++;
    frame_lines = 8;
    switch_absolute = 5;
    line_period = 4 * per_sub * rate_denominator / rate_numerator;
    genlock = new(0, line_period, frame_lines);
    genlock.frame_phase[0] = 2;
    genlock.frame_phase[1] = 3;
    genlock.frame_phase[2] = 0;
    genlock.frame_phase[3] = 1;

    // Place the commit point after the EAV group, the blanking, the SAV and eight active words
    splice_cycles = 4 * (hanc + 20) * rate_denominator / rate_numerator;
    plan = make_plan(line_period / 2 + splice_cycles, line_period, line_period / 2);
    shared_pacer = new(rate_numerator, rate_denominator, burst, seed);
    for (int i = 0; i < INPUTS; i++) begin
      if (shared)
        pacer = shared_pacer;
      else
        pacer = new(rate_numerator, rate_denominator, burst, seed * 31 + i);
      sources[i] = new(i, per_sub, hanc, line_period, pacer, seed);
      sources[i].genlock = genlock;
      sources[i].plan = plan;
      sources[i].groups_per_line = groups;

      // Shift the audio groups of every other pair of inputs by two lines
      // A fade between two such inputs then pairs each new sample with an old packet more than 512 cycles
      // away, where the pairing is fixed, rather than with one whose order is free.
      if (phased && i % 4 >= 2)
        sources[i].group_phase = 2;
      sources[i].audio_span = (8 + hanc) * 4 * rate_denominator / rate_numerator + 2 * burst + 8;
    end
    stream_ready = 1;
    $display("[%s] streams: %0d words per sub-stream line, %0d HANC words, line of %0d cycles, %0d lines a frame",
             test_name, per_sub, hanc, line_period, frame_lines);
  endtask

  // Define the slots so that every slot switches at the same line of each frame
  function automatic xpt_config make_plan(int open, int length, int half);
    xpt_config c;
    c = new();
    for (int o = 0; o < OUTPUTS; o++)
      c.slot[o] = o % SLOTS;
    for (int s = 0; s < SLOTS; s++) begin
      c.lines[s] = (s == 3) ? frame_lines - 3 : frame_lines;
      c.switch_line[s] = genlock.switch_line_for(s, switch_absolute, c.lines[s]);
      c.half[s] = half;
      c.open[s] = open;
      c.length[s] = length;
      if (genlock.windows_per_frame(s, c.lines[s], c.switch_line[s]) != 1)
        fail($sformatf("slot %0d plan opens %0d windows a frame", s, genlock.windows_per_frame(s, c.lines[s], c.switch_line[s])));
    end
    return c;
  endfunction

  function automatic longint frame_cycles();
    return longint'(line_period) * frame_lines;
  endfunction

  // Release both resets and load the plan, by default once every slot has seen its first frame strobe
  task automatic start(xpt_config c, longint commit_at = -1);
    #(5.0 * HCLK_PERIOD);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    repeat (3) @(posedge hclk);
    check_register_map();
    write_config(c);

    // Let every slot see its first frame strobe, so that each line has its steady number
    wait_until((commit_at >= 0) ? commit_at : 4 * line_period);
    commit();
    $display("[%s] plan loaded at core cycle %0d", test_name, cycle);
  endtask

  // Wait until the switching windows of the next frame have closed
  task automatic wait_frame_switch();
    longint target;
    target = ((cycle / frame_cycles()) + 1) * frame_cycles() + longint'(switch_absolute) * line_period + line_period +
             splice_cycles;
    if (target - cycle < line_period)
      target += frame_cycles();
    wait_until(target);
  endtask

  function automatic bit outputs_settled(logic [15:0] mask);
    for (int o = 0; o < OUTPUTS; o++)
      if (mask[o] && (model.outputs[o].pending != model.outputs[o].active || model.outputs[o].fade_state(cycle) != 0))
        return 0;
    return 1;
  endfunction

  task automatic expect_active(xpt_config c, string step);
    for (int o = 0; o < OUTPUTS; o++)
      if (model.outputs[o].active != c.source[o])
        fail($sformatf("%s: output %0d has not switched to input %0d in the model (active %0d, pending %0d, slot %0d, fade %0d, commits %0d)",
                       step, o, c.source[o], model.outputs[o].active, model.outputs[o].pending, model.outputs[o].slot,
                       model.outputs[o].fade_state(cycle), model.outputs[o].commits));
  endtask

  task automatic switch_to(xpt_config c, string step);
    write_outputs(c);
    commit();
    check_status();
    wait_frame_switch();
    check_status();
    expect_active(c, step);
    $display("[%s] %s done at core cycle %0d", test_name, step, cycle);
  endtask

  // Identity map on all inputs with every rewrite checked, frames of one line and of no line, and short windows
  task automatic test_basic();
    xpt_config c;
    longint line;
    setup_streams(3, 4, 63, 40, 4, 0, 1);
    for (int i = 0; i < INPUTS; i++)
      sources[i].long_anc = 1;
    c = plan.copy();

    // Give slot 1 a frame of one line, so that its short window opens on every line, and slot 2 a frame of no line
    c.lines[1] = 1;
    c.switch_line[1] = 1;
    c.open[1] = line_period / 4;
    c.length[1] = 40;
    c.lines[2] = 0;
    c.switch_line[2] = 3;
    genlock.guarded[1] = 0;
    sources[1].audio_enable = 0;
    sources[13].audio_enable = 0;

    // Let the odd inputs lead by 20 words, so that their EAV comes after the line number has stepped
    for (int i = 1; i < INPUTS; i += 2)
      sources[i].offset = 20;

    // Skew the sub-streams of every input, so that no two TRS words of the four sub-streams line up
    for (int i = 0; i < INPUTS; i++) begin
      sources[i].skew[0] = 2;
      sources[i].skew[2] = 1;
      sources[i].skew[3] = 3;
    end
    start(c);
    for (int k = 0; k < 2; k++) begin
      wait_cycles(frame_cycles() / 2);
      check_status();
    end

    // Commit output 1 to input 13 after the window of the line before a frame strobe of slot 1
    c.source[1] = 13;
    write_outputs(c);
    line = (cycle / frame_cycles() + 1) * frame_cycles() + longint'(genlock.frame_phase[1] - 1) * line_period +
           genlock.line_offset[1];
    wait_until(line + line_period / 4 + 48);
    commit();
    wait_cycles(3 * line_period);
    expect_active(c, "switch on the frame line of a one-line frame");
    for (int k = 0; k < 2; k++) begin
      wait_cycles(frame_cycles() / 2);
      check_status();
    end
    check_register_map();
    part_short_windows(c);
  endtask

  // Switch between sources up to about half a line early or late, on line 2 in three of the slots
  // Inputs 0 to 11 are spread over most of a line, and outputs 0 to 11 switch among them. Inputs 12 to 15
  // share one valid pattern and stand 0 words, 16 words ahead, 32 words ahead and 32 words behind, and
  // outputs 12 to 15 switch among them with the splice checks.
  task automatic test_offset();
    xpt_config c;
    int commits[OUTPUTS];
    longint lead[4] = '{0, 16, 32, -32};
    setup_streams(3, 4, 102, 40, 3, 0, 1);
    for (int i = 0; i < 12; i++)
      sources[i].offset = longint'((real'(i) - 5.5) / 5.5 * 0.42 * real'(4 * per_sub));
    for (int i = 12; i < INPUTS; i++) begin
      sources[i].offset = lead[i - 12];
      sources[i].pacer = sources[12].pacer;
      sources[i].audio_offset = 0;
      sources[i].group_phase = 3;
      sources[i].sample_mode = xpt_source::SAMPLE_COUNTED;
    end

    // Strobe the frame of slots 0 to 2 on the line before the switching line, which makes that line 2
    for (int s = 0; s < 3; s++)
      genlock.frame_phase[s] = 4;
    plan = make_plan(line_period / 2 + splice_cycles, line_period, line_period / 2);

    // Let only the inputs within 32 words of each other carry audio next to the windows
    for (int i = 0; i < INPUTS; i++) begin
      sources[i].plan = plan;
      sources[i].window_guard = (i < 12);
    end
    c = plan.copy();
    start(c);
    wait_frame_switch();
    for (int o = 0; o < 12; o++)
      commits[o] = model.outputs[o].window_commits;
    for (int o = 0; o < 12; o++)
      c.source[o] = (o + 6) % 12;
    switch_to(c, "switch to input o+6");
    for (int o = 0; o < 12; o++)
      c.source[o] = 11 - o;
    switch_to(c, "switch to input 11-o");
    for (int o = 0; o < 12; o++)
      if (model.outputs[o].window_commits - commits[o] != 2)
        fail($sformatf("output %0d committed %0d times at its commit word, expected 2", o,
                       model.outputs[o].window_commits - commits[o]));
    part_splice(c);

    // Require checksums of packets that a splice carried across an EAV group
    if (model.spans_checked() == 0)
      fail("no checksum was checked on a packet that a splice carried across an EAV group");
    $display("[%s] %0d checksums checked on packets that a splice carried across an EAV group", test_name,
             model.spans_checked());
  endtask

  // Switch outputs 12 to 15 four times between sources up to 32 words apart, with audio packets at the splice
  // Each output starts on its own input and alternates with input 12, or output 12 with input 13. The new
  // source is thus 16 words ahead or behind on outputs 12 and 13, 32 words behind on output 14 and 32 words
  // ahead on output 15, and the other way round on the next switch. Each of these inputs has a packet of group 1
  // right after its EAV group on the switching line.
  task automatic part_splice(xpt_config c);
    int partner[4] = '{13, 12, 12, 12};
    int commits[4];
    splice_start(16'hF000);
    trs_mask = 16'hF000;
    trs_check = 1;
    wait_frame_switch();
    for (int o = 12; o < OUTPUTS; o++)
      commits[o - 12] = model.outputs[o].window_commits;
    for (int k = 0; k < 4; k++) begin
      for (int o = 12; o < OUTPUTS; o++)
        c.source[o] = (k % 2 == 0) ? partner[o - 12] : o;
      switch_to(c, $sformatf("splice %0d between sources up to 32 words apart", k + 1));
    end

    // Let the sets of the last new sources reach the outputs
    wait_frame_switch();
    splice_stop();
    trs_check = 0;
    for (int o = 12; o < OUTPUTS; o++)
      if (model.outputs[o].window_commits - commits[o - 12] != 4)
        fail($sformatf("output %0d committed %0d times at its commit word, expected 4", o,
                       model.outputs[o].window_commits - commits[o - 12]));
  endtask

  // Splice check state of each input and watched output
  bit splice_watching;
  logic [15:0] splice_mask;
  longint splice_from;
  xpt_anc_parser splice_in_parsers[INPUTS];
  xpt_anc_parser splice_out_parsers[OUTPUTS];
  int splice_in_roles[INPUTS][16];
  logic [9:0] splice_in_words[INPUTS][24];
  logic [9:0] splice_out_words[OUTPUTS][24];
  sample_t splice_due[OUTPUTS][16][$];
  bit splice_synced[OUTPUTS][16];
  int splice_checked[OUTPUTS][16];

  // Start watching the outputs of mask after one line in which the parsers find the packets
  task automatic splice_start(logic [15:0] mask);
    for (int i = 0; i < INPUTS; i++) begin
      splice_in_parsers[i] = new();
      for (int k = 0; k < 16; k++)
        splice_in_roles[i][k] = -1;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      splice_out_parsers[o] = new();
      for (int ch = 0; ch < 16; ch++) begin
        splice_due[o][ch].delete();
        splice_synced[o][ch] = 0;
        splice_checked[o][ch] = 0;
      end
    end
    splice_mask = mask;
    splice_from = cycle + line_period;
    splice_watching = 1;
    fork
      while (splice_watching) begin
        @(negedge core_clk);
        splice_step(cycle);
      end
    join_none
  endtask

  // Stop watching and require that every faded channel of every watched output was followed
  task automatic splice_stop();
    int total;
    splice_watching = 0;
    @(negedge core_clk);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!splice_mask[o])
        continue;
      total = 0;
      for (int ch = 0; ch < 4 * FADE_GROUPS; ch++) begin
        if (!splice_synced[o][ch] || splice_checked[o][ch] < 4)
          fail($sformatf("output %0d channel %0d: only %0d re-embedded samples were followed", o, ch,
                         splice_checked[o][ch]));
        total += splice_checked[o][ch];
      end
      $display("[%s] output %0d: %0d re-embedded samples in order, two sample sets behind the source throughout",
               test_name, o, total);
    end
  endtask

  // Check the input words of cycle now and the output words that entered LATENCY cycles earlier
  // At a falling clock edge the inputs of cycle now are on the ports and the model has taken every earlier cycle.
  task automatic splice_step(longint now);
    longint c;
    int k;
    int i;
    int g;
    logic [9:0] word;
    xpt_anc_parser parser;
    k = int'(now) & 15;

    // Parse the C channel of sub-stream 0 of every input, and note the samples that each lane takes
    for (i = 0; i < INPUTS; i++) begin
      splice_in_roles[i][k] = -1;
      if (!sdi_in_valid[i] || sdi_in_sub[2 * i +: 2] != 2'd0)
        continue;
      word = sdi_in_data[20 * i +: 10];
      parser = splice_in_parsers[i];
      parser.update(word);
      splice_in_roles[i][k] = parser.role;
      if (parser.role == ANC_UDW && parser.word_index >= 8 && parser.word_index < 24)
        splice_in_words[i][parser.word_index] = word;
      g = group_of_did(parser.did);
      if (parser.role != ANC_CS || !parser.is_audio() || g > FADE_GROUPS)
        continue;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (!splice_mask[o] || model.outputs[o].active != i)
          continue;
        for (int ch = 0; ch < 4; ch++)
          splice_due[o][4 * (g - 1) + ch].push_back(
            sample_of_words(splice_in_words[i][8 + 4 * ch], splice_in_words[i][9 + 4 * ch],
                            splice_in_words[i][10 + 4 * ch], splice_in_words[i][11 + 4 * ch]));
      end
    end

    // Give every output word the packet role that its input word had
    c = now - LATENCY;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!splice_mask[o] || !model.has_record(o, c) || !sdi_out_valid[o] || sdi_out_sub[2 * o +: 2] != 2'd0)
        continue;
      word = sdi_out_data[20 * o +: 10];
      parser = splice_out_parsers[o];
      parser.update(word);
      if (c < splice_from)
        continue;
      i = model.ring[o][int'(c) & 15].source;
      if (parser.role != splice_in_roles[i][int'(c) & 15])
        fail($sformatf("output %0d: a C word of input %0d that has packet role %0d there has role %0d on the output%s",
                       o, i, splice_in_roles[i][int'(c) & 15], parser.role,
                       (parser.role == ANC_NONE) ? ", a packet without its header" : ""));
      if (parser.role == ANC_UDW && parser.word_index >= 8 && parser.word_index < 24)
        splice_out_words[o][parser.word_index] = word;
      g = group_of_did(parser.did);
      if (parser.role == ANC_UDW && parser.word_index == 23 && parser.is_audio() && g <= FADE_GROUPS)
        check_splice_samples(o, g);
    end
  endtask

  // Hold each re-embedded sample to the next one due, with exactly one more set waiting behind it
  task automatic check_splice_samples(int o, int g);
    int channel;
    sample_t seen;
    for (int ch = 0; ch < 4; ch++) begin
      channel = 4 * (g - 1) + ch;
      seen = sample_of_words(splice_out_words[o][8 + 4 * ch], splice_out_words[o][9 + 4 * ch],
                             splice_out_words[o][10 + 4 * ch], splice_out_words[o][11 + 4 * ch]);

      // Skip the sets written before the watch began, up to the first sample that it saw taken
      if (!splice_synced[o][channel]) begin
        if (splice_due[o][channel].size() == 0 || splice_due[o][channel][0] != seen) begin
          if (splice_due[o][channel].size() > 2)
            fail($sformatf("output %0d channel %0d: re-embedded %s, none of the samples due", o, channel,
                           sample_text(seen)));
          continue;
        end
        splice_synced[o][channel] = 1;
      end
      if (splice_due[o][channel].size() == 0)
        fail($sformatf("output %0d channel %0d: re-embedded %s with no sample due", o, channel, sample_text(seen)));
      if (splice_due[o][channel][0] != seen)
        fail($sformatf("output %0d channel %0d: re-embedded %s where %s was due, so a sample was lost", o, channel,
                       sample_text(seen), sample_text(splice_due[o][channel][0])));
      void'(splice_due[o][channel].pop_front());
      if (splice_due[o][channel].size() != 1)
        fail($sformatf("output %0d channel %0d: %0d sample sets wait behind the one re-embedded, not 1, so the audio delay changed",
                       o, channel, splice_due[o][channel].size()));
      splice_checked[o][channel]++;
    end
  endtask

  // Open windows of one and two cycles at and after the line strobe, and one of no cycle
  // No commit word enters in so short a window, so the outputs commit as the window closes. Every input is
  // then in its EAV group and outside any ANC packet, and each output moves to an input of the same offset.
  task automatic part_short_windows(xpt_config c);
    for (int s = 0; s < SLOTS; s++) begin
      c.lines[s] = plan.lines[s];
      c.switch_line[s] = plan.switch_line[s];
    end
    c.open[0] = 0;
    c.length[0] = 1;
    c.open[1] = 1;
    c.length[1] = 1;
    c.open[2] = 0;
    c.length[2] = 2;
    c.open[3] = 1;
    c.length[3] = 0;
    for (int o = 0; o < OUTPUTS; o++)
      c.source[o] = (c.source[o] + 2) % 16;
    write_config(c);
    commit();
    wait_frame_switch();
    check_status();
    for (int o = 0; o < OUTPUTS; o++) begin
      if (o % SLOTS != 3 && model.outputs[o].active != c.source[o])
        fail($sformatf("output %0d has not switched in a window of one or two cycles in the model", o));
      if (o % SLOTS == 3 && model.outputs[o].active == c.source[o])
        fail($sformatf("output %0d switched in the model although its window has no cycle", o));
    end

    // Give slot 3 a window of two cycles that opens one cycle after the strobe
    c.length[3] = 2;
    write_config(c);
    commit();
    wait_frame_switch();
    expect_active(c, "switch in windows of one and two cycles");
    check_status();
    $display("[%s] short windows done at core cycle %0d", test_name, cycle);
  endtask

  // Switch outputs between sources within 16 words of each other, twice, without fades
  task automatic part_switch(xpt_config c);
    int first[16] = '{15, 11, 10, -1, 9, 7, 4, -1, -1, 3, 2, 0, -1, -1, -1, -1};
    int second[16] = '{5, 6, 7, -1, 8, 10, 11, -1, -1, 2, 3, 4, -1, -1, -1, -1};
    for (int o = 0; o < OUTPUTS; o++)
      if (first[o] >= 0)
        c.source[o] = first[o];
    switch_to(c, "switch between sources up to 16 words apart");
    for (int o = 0; o < OUTPUTS; o++)
      if (second[o] >= 0)
        c.source[o] = second[o];
    switch_to(c, "switch again between sources up to 16 words apart");
    for (int o = 0; o < OUTPUTS; o++)
      if (first[o] >= 0 && model.outputs[o].window_commits < 2)
        fail($sformatf("output %0d committed %0d times at its commit word, expected 2", o, model.outputs[o].window_commits));
  endtask

  function automatic int injected_total();
    int total;
    total = 0;
    for (int i = 0; i < INPUTS; i++)
      total += sources[i].injected;
    return total;
  endfunction

  // Inject each kind of de-embedder error on every input with audio, and read DEEMBED_ERROR after each kind
  // Each kind goes to another group of the input, so that a dropped packet leaves the DBN check of the next
  // kind alone.
  task automatic part_audio(xpt_config c);
    int kinds[3] = '{xpt_source::INJECT_CHECKSUM, xpt_source::INJECT_ECC, xpt_source::INJECT_DBN};
    int injected_before;
    int count;
    foreach (kinds[k]) begin
      injected_before = injected_total();
      count = 0;
      for (int i = 0; i < INPUTS; i++) begin
        if (!sources[i].audio_enable || sources[i].mode != xpt_source::VIDEO)
          continue;
        sources[i].inject[(i + k) % 4] = kinds[k];
        count++;
      end
      while (injected_total() < injected_before + count)
        wait_cycles(100);
      wait_cycles(2 * line_period);
      check_status();
      commit(0, 1);
      wait_cycles(100);
      check_status();
    end
    $display("[%s] de-embedder errors done at core cycle %0d", test_name, cycle);
  endtask

  // Raise the ramp step limit to one step of a fade between two inputs of constant audio
  function automatic void note_ramp(int from, int to, int step);
    longint a;
    longint b;
    longint d;
    for (int ch = 0; ch < 16; ch++) begin
      a = longint'($signed(24'((from + 1) * 24'h0A3D71 + ch * 24'h011111)));
      b = longint'($signed(24'((to + 1) * 24'h0A3D71 + ch * 24'h011111)));
      d = (b > a ? b - a : a - b) * step / 65536 + 2;
      if (d > ramp_limit)
        ramp_limit = int'(d);
    end
  endfunction

  // Fade outputs 0 to 2 and 4 to 6 with constant audio, and commit new sources to outputs 0, 1 and 4 while they fade
  task automatic part_fades(xpt_config c);
    longint started;
    logic [15:0] faded;
    faded = 16'h0077;
    ramp_limit = 0;
    for (int o = 0; o < 8; o++) begin
      if (!faded[o])
        continue;
      c.fade_step[o] = 21846;
      note_ramp(model.outputs[o].active, o + 1, 21846);
      c.source[o] = o + 1;
      if (o == 0 || o == 1 || o == 4)
        note_ramp(o + 1, o + 2, 21846);
    end
    ramp_mask = faded;
    ramp_check = 1;
    write_outputs(c);
    commit();
    wait_frame_switch();
    check_status();
    started = cycle;
    c.source[0] = 2;
    c.source[1] = 3;
    c.source[4] = 6;
    write_outputs(c);
    commit();
    check_status();
    while (!outputs_settled(faded)) begin
      wait_cycles(line_period);
      check_status();
      if (cycle - started > 16 * frame_cycles())
        fail("fades did not end within sixteen frames in the model");
    end
    expect_active(c, "switch after the fade");
    ramp_check = 0;
    if (ramp_steps < 32)
      fail($sformatf("only %0d faded samples were compared with the sample before them", ramp_steps));
    $display("[%s] fades and the commit during a fade done at core cycle %0d", test_name, cycle);
  endtask

  // Fade outputs slowly, so that each lane still writes sets after the next fade time-out tick
  // The time-out ticks are 65,536 cycles apart. A fade of this step outlasts that with a set on every
  // frame, so a tick falls inside it, and the fade must run on across the tick.
  // The outputs first move to input 12, which has no audio, so that the fade finds no old sample.
  task automatic part_slow_fades(xpt_config c, logic [15:0] mask);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!mask[o])
        continue;
      c.source[o] = 12;
      c.fade_step[o] = 0;
    end
    switch_to(c, "switch to the input without audio");
    for (int o = 0; o < OUTPUTS; o++) begin
      if (!mask[o])
        continue;
      c.source[o] = (o + 7) % 12;
      c.fade_step[o] = SLOW_FADE_STEP;
    end
    switch_to(c, "slow fades from the input without audio");
  endtask

  // Switch outputs 12 to 14 away from the dark input 13 and the unlocked input 14, with slow fades
  task automatic part_dark(xpt_config c);
    c.source[12] = 4;
    c.source[13] = 5;
    c.source[14] = 6;
    c.fade_step[12] = SLOW_FADE_STEP;
    c.fade_step[13] = SLOW_FADE_STEP;
    c.fade_step[14] = SLOW_FADE_STEP;
    switch_to(c, "switch away from the dark and the unlocked input");

    // The first packets of the new inputs find the FIFOs of outputs 12 to 14 empty
    wait_frame_switch();
    check_status();
    commit(0, 1);
    wait_cycles(100);
    check_status();
  endtask

  // Reset the AHB side alone while outputs wait for their window, then write without a commit
  task automatic part_host_reset(xpt_config c);
    xpt_config other;
    c.source[9] = 0;
    c.source[10] = 11;
    c.source[11] = 10;
    c.fade_step[10] = SLOW_FADE_STEP;
    write_outputs(c);
    commit();
    wait_cycles(line_period);
    host_reset(5);
    part_first_access(c);
    check_register_map();
    wait_frame_switch();
    expect_active(c, "switch across the AHB reset");

    // Write another configuration without a commit; nothing may change
    other = c.copy();
    other.source[9] = 3;
    other.source[11] = 0;
    other.lines[0] = 3;
    other.half[1] = 10;
    other.open[2] = 5;
    write_config(other);
    wait_frame_switch();
    check_register_map();
    expect_active(c, "register writes without a commit");

    // Load the plan with the new sources to show that the writes were held
    c.source[9] = 3;
    c.source[11] = 0;
    write_config(c);
    commit();
    wait_frame_switch();
    expect_active(c, "commit after the AHB reset");
    check_status();
  endtask

  // Check a transfer that followed the release of hresetn, and apply it to the register model
  task automatic check_first_access(int k, string step, bit error, int waits, int error_waits);
    string problem;
    if (k == 0 && u_ahb.address_waits != 0)
      fail($sformatf("%s: address phase held for %0d cycles with the default slave's HREADY high", step,
                     u_ahb.address_waits));
    if (u_ahb.result_error[k] != error || u_ahb.result_waits[k] != waits || u_ahb.result_error_waits[k] != error_waits)
      fail($sformatf("%s: %s after %0d wait states, %0d of them with HRESP high; expected %s after %0d, %0d with HRESP high",
                     step, u_ahb.result_error[k] ? "ERROR" : "OKAY", u_ahb.result_waits[k], u_ahb.result_error_waits[k],
                     error ? "ERROR" : "OKAY", waits, error_waits));
    if (error)
      return;
    if (u_ahb.op_write[k]) begin
      registers.write(u_ahb.op_address[k], u_ahb.op_wdata[k]);
    end else begin
      problem = host.read_problem(u_ahb.op_address[k], u_ahb.result_rdata[k], u_ahb.result_time[k]);
      if (problem != "")
        fail({step, ": ", problem});
    end
  endtask

  // Release hresetn just after the hclk edge that starts the prepared transfers, as AHB-Lite releases it
  task automatic release_with_access(int count);
    fork
      ahb_run(count);
      begin
        @(posedge hclk);
        #(HCLK_PERIOD * 0.2);
        hresetn = 1;
      end
    join
  endtask

  // Access the block in the first cycles after hresetn rises, while the default slave holds HREADY high
  // The synchronized reset releases at the second hclk edge that sees hresetn high. An address phase that
  // ends at that edge is served at once, and one that ends at the first such edge waits a cycle.
  task automatic part_first_access(xpt_config c);
    set_op(0, 1, 12'h014, output_value(c, 5));
    set_op(1, 0, 12'h014, '0);
    ahb_run(2);
    check_first_access(0, "write in the cycle after hresetn rises", 0, 0, 0);
    check_first_access(1, "read behind it", 0, 0, 0);

    // Write and read back in the cycle in which hresetn rises
    host_reset(5, 0);
    set_op(0, 1, 12'h018, output_value(c, 6));
    set_op(1, 0, 12'h018, '0);
    release_with_access(2);
    check_first_access(0, "write in the cycle in which hresetn rises", 0, 1, 0);
    check_first_access(1, "read behind it", 0, 0, 0);

    // Read the reset value in that cycle
    host_reset(5, 0);
    set_op(0, 0, 12'h018, '0);
    set_op(1, 0, 12'h218, '0);
    release_with_access(2);
    check_first_access(0, "read in the cycle in which hresetn rises", 0, 1, 0);
    check_first_access(1, "read behind it", 0, 0, 0);

    // Give a transfer of a bad size in that cycle its ERROR after the wait
    host_reset(5, 0);
    set_op(0, 1, 12'h008, 32'h0000_000F, 3'd1);
    set_op(1, 0, 12'h014, '0);
    release_with_access(2);
    check_first_access(0, "transfer of a bad size in the cycle in which hresetn rises", 1, 2, 1);
    check_first_access(1, "read behind it", 0, 0, 0);
    $display("[%s] accesses in the first cycles after hresetn done at core cycle %0d", test_name, cycle);
  endtask

  // Run COMMIT, a map write and a second COMMIT or a CLEAR back to back, with the core_clk edge that first
  // samples the request at a phase between low and high of a core period after the hclk edge that raises it
  task automatic commit_in_handshake(bit do_clear, int o, int source, real low, real high, string step);
    xpt_config first;
    string problem;
    real phase;
    forever begin
      @(posedge hclk);
      phase = core_phase(3);
      if ($realtime > host.busy_may_until &&
          host.commit_quiet(registers.pending(), genlock, cycle, 11 + 24 * hclk_in_core) && phase >= low && phase < high)
        break;
    end
    first = registers.pending();
    set_op(0, 1, 12'h200, 32'h1);
    set_op(1, 1, 12'(4 * o), (registers.read(12'(4 * o)) & 32'hFFFF_FFF0) | 32'(source));
    set_op(2, 1, 12'h200, do_clear ? 32'h2 : 32'h1);
    set_op(3, 0, 12'h204, '0);

    // Pass each transfer to the models as its data phase ends
    fork
      ahb_run(4);
      for (int k = 0; k < 3; k++) begin
        @(u_ahb.transfer_done);
        case (u_ahb.last_done)
          0: problem = host.commit_result(first, 1, 0, u_ahb.result_error[0], u_ahb.result_waits[0],
                                          u_ahb.result_time[0], u_ahb.result_cycle[0]);
          1: begin
            if (u_ahb.result_error[1] || u_ahb.result_waits[1] != 0)
              problem = $sformatf("map write during the handshake: %s after %0d wait states, expected OKAY with none",
                                  u_ahb.result_error[1] ? "ERROR" : "OKAY", u_ahb.result_waits[1]);
            registers.write(u_ahb.op_address[1], u_ahb.op_wdata[1]);
          end
          default: begin
            if (u_ahb.result_error[2] || u_ahb.result_waits[2] < 1 || u_ahb.result_waits[2] > 40)
              problem = $sformatf("%s during the handshake: %s after %0d wait states, expected OKAY after 1 to 40",
                                  do_clear ? "CLEAR" : "COMMIT", u_ahb.result_error[2] ? "ERROR" : "OKAY",
                                  u_ahb.result_waits[2]);
            host.accept_commit(registers.pending(), !do_clear, do_clear, u_ahb.result_time[2], u_ahb.result_cycle[2]);
          end
        endcase
        if (problem != "")
          fail({step, ": ", problem});
      end
    join
    problem = host.read_problem(12'h204, u_ahb.result_rdata[3], u_ahb.result_time[3]);
    if (u_ahb.result_error[3] || u_ahb.result_waits[3] != 0 || problem != "")
      fail($sformatf("%s: STATUS read behind the second command: %s after %0d wait states %s", step,
                     u_ahb.result_error[3] ? "ERROR" : "OKAY", u_ahb.result_waits[3], problem));
    $display("[%s] %s: request raised %0.2f core periods before a core_clk edge, second command after %0d wait states",
             test_name, step, phase, u_ahb.result_waits[2]);
  endtask

  // Commit twice during one handshake at two phases of hclk against core_clk, then CLEAR during a handshake
  // Output 11 gets one source before the first COMMIT and another from the write between them, so a lost
  // second COMMIT leaves it on the first.
  task automatic part_commit_in_handshake(xpt_config c);
    int first_source[2] = '{5, 3};
    int second_source[2] = '{6, 9};
    real low[2] = '{0.05, 0.55};
    real high[2] = '{0.30, 0.80};
    for (int p = 0; p < 2; p++) begin
      c.source[11] = first_source[p];
      set_op(0, 1, 12'h02C, output_value(c, 11));
      run_plain(1);
      c.source[11] = second_source[p];
      commit_in_handshake(0, 11, second_source[p], low[p], high[p],
                          $sformatf("COMMIT, map write and COMMIT at phase %0.2f to %0.2f", low[p], high[p]));
      wait_frame_switch();
      expect_active(c, "the second COMMIT of one handshake");
      check_status();
    end

    // Set a sticky bit and CLEAR it behind a COMMIT
    sources[6].inject[1] = xpt_source::INJECT_ECC;
    while (sources[6].inject[1] != xpt_source::INJECT_NONE)
      wait_cycles(100);
    wait_cycles(line_period);
    check_status();
    commit_in_handshake(1, 11, c.source[11], 0.0, 1.0, "COMMIT, map write and CLEAR");
    wait_cycles(100);
    check_status();
  endtask

  // Register map, responses, wait states and sticky bits, in mid-traffic
  task automatic part_registers(xpt_config c);
    logic [11:0] unmapped[7] = '{12'h040, 12'h0FC, 12'h140, 12'h1FC, 12'h21C, 12'h800, 12'hFFC};
    logic [11:0] misaligned[4] = '{12'h001, 12'h002, 12'h103, 12'h206};
    logic [2:0] sizes[4] = '{3'd0, 3'd1, 3'd3, 3'd5};
    logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};

    // Write patterns to every register and read them back
    foreach (patterns[p]) begin
      for (int a = 0; a < 16; a++)
        set_op(a, 1, 12'(4 * a), patterns[p] ^ 32'(a));
      run_plain(16);
      for (int a = 0; a < 16; a++)
        set_op(a, 1, 12'h100 + 12'(4 * a), patterns[p] ^ 32'(a << 8));
      run_plain(16);
      check_register_map();
    end
    foreach (unmapped[k]) begin
      set_op(0, 1, unmapped[k], 32'hFFFF_FFFF);
      set_op(1, 0, unmapped[k], '0);
      run_plain(2);
    end
    for (int k = 0; k < 7; k++)
      set_op(k, 1, 12'h204 + 12'(4 * k), 32'hFFFF_FFFF);
    run_plain(7);
    set_op(0, 1, 12'h200, 32'h0);
    run_plain(1);
    check_register_map();

    // Interleave transfers to another slave, which the block must ignore
    set_op(0, 1, 12'h008, 32'h0000_0021);
    set_op(1, 1, 12'h008, 32'h0000_0033, 3'd2, 1);
    set_op(2, 0, 12'h008, '0);
    set_op(3, 1, 12'h200, 32'h0000_0003, 3'd2, 1);
    set_op(4, 0, 12'h204, '0, 3'd2, 1);
    set_op(5, 0, 12'h008, '0);
    run_plain(6);
    check_status();

    // Bad sizes and addresses get a two-cycle ERROR and change nothing
    foreach (sizes[k]) begin
      set_op(0, 1, 12'h008, 32'h0000_000F, sizes[k]);
      set_op(1, 0, 12'h008, '0, sizes[k]);
      ahb_run(2);
      for (int j = 0; j < 2; j++)
        if (!u_ahb.result_error[j] || !u_ahb.result_error_first[j] || u_ahb.result_waits[j] != 1)
          fail($sformatf("transfer of size %0d: expected a two-cycle ERROR", sizes[k]));
    end
    foreach (misaligned[k]) begin
      set_op(0, 1, misaligned[k], 32'h0000_000F);
      set_op(1, 0, misaligned[k], '0);
      ahb_run(2);
      for (int j = 0; j < 2; j++)
        if (!u_ahb.result_error[j] || !u_ahb.result_error_first[j] || u_ahb.result_waits[j] != 1)
          fail($sformatf("transfer at %03h: expected a two-cycle ERROR", misaligned[k]));
    end
    check_register_map();

    // A read right after a write returns the new value
    set_op(0, 1, 12'h03C, 32'h1234_0025);
    set_op(1, 0, 12'h03C, '0);
    set_op(2, 1, 12'h10C, 32'h0000_4321);
    set_op(3, 0, 12'h10C, '0);
    set_op(4, 0, 12'h03C, '0);
    run_plain(5);

    // Restore the configuration, then COMMIT twice back to back
    c.source[11] = 9;
    write_config(c);
    commit();
    set_op(0, 1, 12'h200, 32'h1);
    set_op(1, 0, 12'h204, '0);
    ahb_run(2);
    if (u_ahb.result_error[0] || u_ahb.result_waits[0] < 1 || u_ahb.result_waits[0] > 40)
      fail($sformatf("COMMIT while BUSY: %0d wait states, expected 1 to 40", u_ahb.result_waits[0]));
    host.accept_commit(registers.pending(), 1, 0, u_ahb.result_time[0], u_ahb.result_cycle[0]);
    if (host.read_problem(12'h204, u_ahb.result_rdata[1], u_ahb.result_time[1]) != "")
      fail(host.read_problem(12'h204, u_ahb.result_rdata[1], u_ahb.result_time[1]));
    wait_frame_switch();
    expect_active(c, "COMMIT twice");
    check_status();
    part_commit_in_handshake(c);

    // Clear the sticky bits, set one by an ECC error, and clear it with a commit
    commit(0, 1);
    wait_cycles(100);
    check_status();
    sources[6].inject[1] = xpt_source::INJECT_ECC;
    while (sources[6].injected == 0)
      wait_cycles(100);
    wait_cycles(line_period);
    check_status();
    commit(1, 1);
    wait_cycles(100);
    check_status();
    check_register_map();
    $display("[%s] register checks done at core cycle %0d", test_name, cycle);
  endtask

  // Keep group 2 audio off input i, whose lines carry one group each
  // A packet that part_audio corrupts still goes out, because the de-embedder drops it and it counts
  // among the injected errors.
  task automatic drop_group_two(int i);
    longint next_line;
    bit drop;
    forever begin
      next_line = sources[i].line_index + 1;
      drop = (((next_line + sources[i].group_phase) % 4 + 4) % 4 == 1) &&
             sources[i].inject[1] != xpt_source::INJECT_CHECKSUM && sources[i].inject[1] != xpt_source::INJECT_ECC;
      sources[i].audio_subs[0] = !drop;
      wait_cycles(32);
    end
  endtask

  // Check in the model that lane 0 of output o has ended its fade with its sets and lane 1 still runs without one
  task automatic check_lanes(int o);
    if (model.outputs[o].fading[0] || model.outputs[o].sets_written[0] == 0 || !model.outputs[o].fading[1] ||
        model.outputs[o].sets_written[1] != 0)
      fail($sformatf("output %0d: lane 0 has %0s its fade after %0d sets, lane 1 has %0s it after %0d sets, expected lane 0 done and lane 1 running without a set",
                     o, model.outputs[o].fading[0] ? "not ended" : "ended", model.outputs[o].sets_written[0],
                     model.outputs[o].fading[1] ? "not ended" : "ended", model.outputs[o].sets_written[1]));
    else
      $display("[%s] output %0d: lane 0 ended its fade after %0d sets, lane 1 waits for its timeout", test_name, o,
               model.outputs[o].sets_written[0]);
  endtask

  // Switching, audio, fades, the fade timeout, dark and unlocked inputs, the AHB reset alone and the register map
  // Slow fades run across a fade time-out tick, and slot 1 loses its line strobes for the second half.
  task automatic test_fade();
    xpt_config c;
    longint timeout_commit;
    longint limit;
    int timed[4] = '{3, 7, 8, 15};
    logic [3:0] ended;
    setup_streams(3, 4, 63, 40, 4, 1, 1);
    for (int i = 0; i < INPUTS; i++) begin
      sources[i].offset = (-8 * 15 + 16 * i + (i < 8 ? -7 : 7)) / 15;
      sources[i].sample_mode = xpt_source::SAMPLE_CONSTANT;
      sources[i].audio_subs = 4'b1111;
    end
    sources[12].audio_enable = 0;
    sources[13].mode = xpt_source::DARK;
    sources[14].mode = xpt_source::NO_TRS;
    fork
      drop_group_two(4);
    join_none
    c = plan.copy();
    c.source[12] = 13;
    c.source[13] = 14;
    for (int k = 0; k < 4; k++) begin
      c.source[timed[k]] = (k < 2) ? 12 : 4;
      c.fade_step[timed[k]] = 16384;
    end
    start(c);
    trs_mask = 16'h0FFF;
    trs_check = 1;

    // Outputs 3 and 7 fade to the input without audio, and outputs 8 and 15 to the input without group 2
    // Only the timeout ends the fades of outputs 3 and 7, and of lane 1 of outputs 8 and 15.
    wait_frame_switch();
    expect_active(c, "switch to the silent, dark and unlocked inputs");
    timeout_commit = model.outputs[timed[0]].fade_commit;
    check_status();
    commit(0, 1);
    wait_cycles(100);
    check_status();
    part_switch(c);
    part_fades(c);
    check_lanes(timed[2]);
    check_lanes(timed[3]);
    part_slow_fades(c, 16'h0077);
    part_dark(c);
    part_host_reset(c);

    // Stop the line strobes of slot 1 for the rest of the run, longer than its line count can run
    // The outputs of slot 1 switch no more, and their line number must hold at the next line once the
    // count stops at 65,535.
    genlock.stop_from[1] = cycle + 2;
    $display("[%s] line strobes of slot 1 stop at core cycle %0d", test_name, cycle + 2);
    part_registers(c);
    part_audio(c);

    // Read FADE until the design ends the four fades, and hold the model to what it read
    wait_until(timeout_commit + TIMEOUT_MIN - 2000);
    check_status();
    limit = timeout_commit + TIMEOUT_MAX + 4000;
    ended = '0;
    while (ended != 4'hF) begin
      wait_cycles(1000);
      set_op(0, 0, 12'h208, '0);
      run_plain(1);
      for (int k = 0; k < 4; k++) begin
        if (!ended[k] && !u_ahb.result_rdata[0][timed[k]]) begin
          model.outputs[timed[k]].observe_fade_end(u_ahb.result_cycle[0]);
          ended[k] = 1;
          $display("[%s] fade of output %0d timed out %0d cycles after its commit", test_name, timed[k],
                   u_ahb.result_cycle[0] - model.outputs[timed[k]].fade_commit);
        end
      end
      if (cycle > limit)
        fail("FADE still reads 1 after the fade timeout");
    end
    c.source[3] = 9;
    c.source[7] = 10;
    c.source[8] = 11;
    c.source[15] = 1;
    switch_to(c, "switch after the fade timeouts");
    wait_frame_switch();
    check_status();
  endtask

  // Core reset alone in mid-traffic; output 3's default input is dark
  task automatic test_creset();
    xpt_config c;
    setup_streams(3, 4, 63, 40, 4, 0, 1, 1);
    sources[3].mode = xpt_source::DARK;
    c = plan.copy();
    for (int o = 0; o < OUTPUTS; o++)
      c.fade_step[o] = 16384;
    start(c);
    wait_cycles(frame_cycles());
    for (int o = 0; o < OUTPUTS; o++)
      c.source[o] = (o + 6) % 16;
    write_outputs(c);
    commit();
    wait_frame_switch();
    wait_cycles(2 * line_period);

    // Assert the core reset while a commit is in flight
    for (int o = 0; o < OUTPUTS; o++)
      c.source[o] = (o + 1) % 16;
    write_outputs(c);
    wait_commit_quiet();
    fork
      commit();
      begin
        #(1.5 * HCLK_PERIOD);
        core_reset_begin();
      end
    join
    $display("[%s] core reset asserted at core cycle %0d", test_name, cycle);

    // Commit during the reset, which starts nothing, and read the kept register file
    wait_cycles(10 * hclk_in_core);
    check_status();
    commit();
    check_status();
    check_register_map();
    wait_cycles(100);

    // Read STATUS in the first cycle after the reset ends, then let two frames pass on the reset map
    core_reset_end();
    set_op(0, 0, 12'h204, '0);
    run_plain(1);
    $display("[%s] core reset released at core cycle %0d", test_name, cycle);
    wait_cycles(40);
    check_status();
    wait_frame_switch();
    check_status();
    wait_frame_switch();
    check_status();
    commit(0, 1);
    wait_cycles(100);
    check_status();

    // Switch from the reset map
    commit();
    wait_frame_switch();
    expect_active(c, "switch after the core reset");
    check_status();

    // Raise test_mode alone in mid-traffic; with scan_en low it only routes the reset pins past their synchronizers
    test_mode = 1;
    wait_cycles(frame_cycles() / 2);
    check_status();
    test_mode = 0;

    // Reset briefly in mid-traffic, which empties the FIFOs, and clear the sticky bits straight after it
    wait_cycles(frame_cycles() / 3);
    core_reset(5);
    wait_cycles(20);
    commit(0, 1);
    wait_cycles(frame_cycles());
    check_status();
    commit(0, 1);
    wait_cycles(100);
    check_status();
  endtask

  // Sustained workload: every output switches and fades
  task automatic test_workload();
    xpt_config c;
    int unsigned pick;
    longint run_end;
    int switches;
    int turns[OUTPUTS];
    setup_streams(9, 16, 72, 44, 8, 0, 1, 1);
    c = plan.copy();
    for (int o = 0; o < OUTPUTS; o++) begin
      turns[o] = 0;
      c.fade_step[o] = (o % 4 == 3) ? 0 : ((o % 4 == 1) ? 21846 : 32768);
    end
    start(c);
    measure_from = cycle;
    run_end = 40000;
    pick = seed;
    switches = 0;
    while (cycle < run_end - frame_cycles()) begin
      bit changed;
      changed = 0;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (model.outputs[o].pending == model.outputs[o].active && model.outputs[o].fade_state(cycle + 3000) == 0 &&
            model.outputs[o].fade_state(cycle) == 0) begin
          pick = pick * 1664525 + 1013904223;
          c.source[o] = (c.source[o] + 1 + int'(pick % 15)) % 16;

          // Let the outputs that switch without a fade fade on every other switch
          turns[o]++;
          if (o % 4 == 3)
            c.fade_step[o] = (turns[o] % 2 == 1) ? 32768 : 0;
          changed = 1;
          switches++;
        end
      end
      if (changed) begin
        write_outputs(c);
        commit();
      end
      check_status();
      wait_frame_switch();
    end
    wait_until(run_end);
    measure_to = cycle;
    $display("[%s] %0d switches committed", test_name, switches);
  endtask

  // Outputs whose re-embedder misses every audio packet that their fade lanes write, until the FIFOs overflow
  // Inputs 8 to 15 lay a second chain of packets over the first (see put_chain). An output that switches to
  // one of them from an input without it finds the second chain after the commit point, so it sees none of the
  // packets that the de-embedder, which follows the first chain, writes to the audio buffer. Each FIFO then fills,
  // and every set after the sixteenth discards the oldest. When the second chain stops, the re-embedder finds
  // the audio packets again, and the occupancy rule takes the older of the two newest sets.
  task automatic test_overflow();
    xpt_config c;
    int picks_before[OUTPUTS];
    logic [31:0] flags;
    longint limit;
    setup_streams(3, 4, 100, 72, 4, 1, 2);
    for (int i = 0; i < INPUTS; i++)
      sources[i].sample_mode = xpt_source::SAMPLE_COUNTED;
    c = plan.copy();
    start(c);
    for (int i = 8; i < INPUTS; i++)
      sources[i].chain = 1;
    wait_cycles(2 * line_period);

    // Move outputs 0 to 7 onto the chained inputs, and outputs 8 to 15 there through inputs 0 to 7
    for (int o = 0; o < OUTPUTS; o++)
      c.source[o] = (o + 8) % 16;
    switch_to(c, "outputs 0 to 7 to the chained inputs");
    for (int o = 8; o < OUTPUTS; o++)
      c.source[o] = o;
    switch_to(c, "outputs 8 to 15 to the chained inputs");
    for (int i = 0; i < INPUTS; i++)
      sources[i].window_guard = 0;

    // Wait for the seventeenth set of both groups on every output
    limit = cycle + 60 * line_period;
    for (int o = 0; o < OUTPUTS; o++) begin
      while (model.outputs[o].overflows < 2 * FADE_GROUPS) begin
        wait_cycles(line_period);
        if (cycle > limit)
          fail($sformatf("output %0d: %0d overflows in the model, its FIFO did not fill", o, model.outputs[o].overflows));
      end
    end
    wait_cycles(SET_WRITE_MAX + 100);
    check_status();
    set_op(0, 0, 12'h214, '0);
    run_plain(1);
    flags = u_ahb.result_rdata[0];
    if (flags[31:16] != 16'hFFFF)
      fail($sformatf("UNDERFLOW reads %08h after every FIFO overflowed, expected bits 31 to 16 set", flags));
    $display("[%s] every output's FIFO overflowed, UNDERFLOW reads %08h", test_name, flags);

    // Stop the second chain; each output then re-embeds from its full FIFO
    for (int o = 0; o < OUTPUTS; o++)
      picks_before[o] = model.outputs[o].picks;
    for (int i = 8; i < INPUTS; i++)
      sources[i].chain = 0;
    wait_cycles(8 * line_period);
    for (int o = 0; o < OUTPUTS; o++)
      if (model.outputs[o].picks - picks_before[o] < 2 * FADE_GROUPS)
        fail($sformatf("output %0d re-embedded %0d sets after the second chain stopped, expected at least %0d", o,
                       model.outputs[o].picks - picks_before[o], 2 * FADE_GROUPS));
    commit(0, 1);
    wait_cycles(100);
    check_status();
    $display("[%s] re-embedding resumed from the full FIFOs at core cycle %0d", test_name, cycle);

    // Reset the core, which empties the FIFOs, and send one group twice on the next line with audio
    // The first packet finds its FIFO empty and is re-embedded as silence. The lane writes that packet's set
    // while the second packet passes, and the occupancy at the second packet's DC word decides, for the whole
    // packet, between silence and that set.
    core_reset(5);
    wait_cycles(40);
    for (int o = 0; o < OUTPUTS; o++)
      picks_before[o] = model.outputs[o].picks_open;
    for (int i = 0; i < INPUTS; i++)
      sources[i].double_audio = 1;
    wait_cycles(4 * line_period);
    for (int o = 0; o < OUTPUTS; o++)
      if (model.outputs[o].picks_open == picks_before[o])
        fail($sformatf("output %0d: no packet met a FIFO write that may come before or after its DC word", o));
    check_status();
    commit(0, 1);
    wait_cycles(100);
    check_status();
    $display("[%s] packets behind an empty FIFO's first write done at core cycle %0d", test_name, cycle);
  endtask

  // Lines of the 1125-line format, 15,741 cycles long, with audio of four groups on every line, the
  // switching line included
  // The bench's other runs keep audio off the lines near a window, because their lines are too short for a
  // lane's 768 cycles. Here every packet of the switching line ends more than a thousand cycles before the
  // commit point, so every output commits with its old source's audio of that line behind it.
  task automatic test_line();
    xpt_config c;
    longint limit;
    setup_streams(800, 1431, 2200, 268, 4, 0, 4);

    // Strobe every slot's frame on line 1, after the core reset, and load the switch before line 4 ends, so
    // that every output switches on line 5 of the first frame
    for (int s = 0; s < SLOTS; s++)
      genlock.frame_phase[s] = 1;
    plan = make_plan(line_period / 2 + splice_cycles, line_period, line_period / 2);
    for (int i = 0; i < INPUTS; i++) begin
      sources[i].plan = plan;
      sources[i].window_guard = 0;
      sources[i].offset = 8 * (i % 8) - 28;
    end

    // Switch every output between sources up to 56 words apart, half of them with a fade of two sets
    c = plan.copy();
    for (int o = 0; o < OUTPUTS; o++) begin
      c.source[o] = (o + 5) % 16;
      c.fade_step[o] = (o % 2 == 1) ? 32768 : 0;
    end
    start(c, 5 * line_period / 2);
    limit = cycle + 2 * frame_cycles();
    while (!outputs_settled(16'hFFFF) || model.outputs[0].pending != c.source[0]) begin
      wait_cycles(line_period / 4);
      check_status();
      if (cycle > limit)
        fail("outputs did not switch and end their fades within two frames in the model");
    end
    expect_active(c, "switch on a line of the 1125-line format");
    for (int o = 0; o < OUTPUTS; o++)
      if (model.outputs[o].commit_audio_gap > splice_cycles)
        fail($sformatf("output %0d committed %0d cycles after its old source's last audio packet, not on the same line",
                       o, model.outputs[o].commit_audio_gap));
    wait_cycles(2 * line_period);
    check_status();
    $display("[%s] every output committed %0d to %0d cycles after an audio packet of its switching line", test_name,
             min_commit_gap(), max_commit_gap());
  endtask

  function automatic longint min_commit_gap();
    longint value;
    value = model.outputs[0].commit_audio_gap;
    for (int o = 1; o < OUTPUTS; o++)
      if (model.outputs[o].commit_audio_gap < value)
        value = model.outputs[o].commit_audio_gap;
    return value;
  endfunction

  function automatic longint max_commit_gap();
    longint value;
    value = model.outputs[0].commit_audio_gap;
    for (int o = 1; o < OUTPUTS; o++)
      if (model.outputs[o].commit_audio_gap > value)
        value = model.outputs[o].commit_audio_gap;
    return value;
  endfunction

  // Fades that pair new samples with an old sample 511 units of 64 cycles before them, the last that pairs
  // Input 15 lags the other inputs by 48 words, 64 cycles, and outputs 0 to 14 fade slowly to it. Each old
  // input stops its audio after its packets of one line, two lines after the one before, so that its last
  // sample lies 30 group periods and 64 cycles before a new packet, exactly 511 units, and at a new stamp of
  // its own. That packet pairs with the old sample, and the next, 17 units further, does not.
  task automatic test_stamp();
    xpt_config c;
    setup_streams(3, 4, 100, 72, 1, 1, 2);

    // Strobe every slot's frame on line 1, after the core reset, and load the switch before line 4 ends, so
    // that the outputs switch on line 5 of the first frame
    for (int s = 0; s < SLOTS; s++)
      genlock.frame_phase[s] = 1;
    plan = make_plan(line_period / 2 + splice_cycles, line_period, line_period / 2);
    for (int i = 0; i < INPUTS; i++) begin
      sources[i].plan = plan;
      sources[i].sample_mode = xpt_source::SAMPLE_COUNTED;
      if (i < INPUTS - 1) begin
        sources[i].offset = 48;
        sources[i].audio_until = 8 + 2 * (i % 8);
      end
    end
    c = plan.copy();
    for (int o = 0; o < OUTPUTS - 1; o++) begin
      c.source[o] = 15;
      c.fade_step[o] = 1024;
    end
    start(c, 5 * line_period / 2);
    while (model.outputs[OUTPUTS - 2].commits == 0 && cycle < 6 * line_period)
      wait_cycles(8);
    expect_active(c, "fade outputs 0 to 14 to input 15");

    // Keep audio on every line from here, since nothing switches any more
    for (int i = 0; i < INPUTS; i++)
      sources[i].plan = null;
    wait_until(longint'(8 + 14 + 62) * line_period);
    if (model.history.limit_inside < 8 * 4 * FADE_GROUPS || model.history.limit_outside < 8 * 4 * FADE_GROUPS)
      fail($sformatf("%0d pairings were decided in the last unit inside the stamp limit and %0d beyond it, expected %0d of each",
                     model.history.limit_inside, model.history.limit_outside, 8 * 4 * FADE_GROUPS));
    check_status();
    $display("[%s] %0d samples paired 511 units back and %0d not paired beyond it", test_name,
             model.history.limit_inside, model.history.limit_outside);
  endtask

  // Commit outputs 0 to 7 while their lanes of group 1 still read sets of the old source
  // Inputs 0 to 7 carry audio on line 7 alone, the switching line of outputs 0 to 7: group 2, then group 1 twice,
  // ending just before the SAV. Outputs 8 to 15 take inputs 0 to 7 from line 5 on, so that the sixteen lanes of
  // group 1 read one SRAM at once and are still reading when outputs 0 to 7 commit to inputs 8 to 15. Both sets of
  // the old source must come out as its samples, unfaded, on the outputs with and without a fade.
  task automatic test_old_sets();
    xpt_config c;
    longint line;
    longint limit;
    longint commit_at;
    xpt_sample_set set;
    xpt_sample_set second[8];
    logic [7:0] picked;
    setup_streams(1, 1, 160, 132, 1, 1, 2);
    line = 7;

    // Send group 2 and two packets of group 1 at the end of line 7's blanking from inputs 0 to 7
    for (int i = 0; i < INPUTS; i++) begin
      sources[i].plan = null;
      sources[i].sample_mode = xpt_source::SAMPLE_COUNTED;
      if (i < 8) begin
        sources[i].audio_from = line;
        sources[i].audio_until = line + 1;
        sources[i].line_groups = '{2, 1, 1};
        sources[i].audio_offset = hanc - 94;
      end else begin
        sources[i].audio_from = line + 2;
        sources[i].audio_every = 2;
        sources[i].line_groups = '{1, 2};
        sources[i].audio_offset = 10;
      end
    end

    // Move outputs 8 to 15 onto inputs 0 to 7 on line 5, and outputs 0 to 7 to inputs 8 to 15 on line 7
    c = plan.copy();
    for (int o = 0; o < OUTPUTS; o++) begin
      c.slot[o] = (o < 8) ? 1 : 0;
      c.source[o] = (o + 8) % 16;
      c.fade_step[o] = (o < 8 && o % 2 == 1) ? 32768 : 0;
    end
    c.switch_line[1] = genlock.switch_line_for(1, int'(line), c.lines[1]);
    if (genlock.windows_per_frame(1, c.lines[1], c.switch_line[1]) != 1)
      fail("slot 1 plan opens more than one window a frame");
    start(c, 3 * line_period + line_period / 2);

    // Find both sets of group 1 of the old source still due to be written at the commit
    limit = (line + 2) * line_period;
    while (model.outputs[0].commits == 0) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail("output 0 did not commit on line 7 in the model");
        return;
      end
    end
    expect_active(c, "commit on line 7");
    for (int o = 0; o < 8; o++) begin
      commit_at = model.outputs[o].last_commit;
      if (model.outputs[o].fifo[0].size() != 2) begin
        fail($sformatf("output %0d holds %0d sets of group 1 at its commit in the model, expected 2", o,
                       model.outputs[o].fifo[0].size()));
        return;
      end
      foreach (model.outputs[o].fifo[0][k]) begin
        set = model.outputs[o].fifo[0][k];
        if (set.source != o || set.fading || set.write_high <= commit_at)
          fail($sformatf("output %0d set %0d of group 1: input %0d, %0s, due by cycle %0d; expected an unfaded set of input %0d still due after the commit in cycle %0d",
                         o, k, set.source, set.fading ? "faded" : "unfaded", set.write_high, o, commit_at));
      end
      second[o] = model.outputs[o].fifo[0][1];
    end
    $display("[%s] outputs 0 to 7 committed at core cycle %0d with two sets of the old source each still to write",
             test_name, model.outputs[0].last_commit);

    // Wait until every output has re-embedded the second of them, which the model checks word by word
    limit = (line + 7) * line_period;
    picked = '0;
    while (picked != 8'hFF) begin
      wait_cycles(8);
      for (int o = 0; o < 8; o++)
        if (model.outputs[o].audio_set == second[o])
          picked[o] = 1;
      if (cycle > limit) begin
        fail($sformatf("outputs 0 to 7 re-embedded the second set of the old source on %b, expected all", picked));
        return;
      end
    end
    wait_cycles(4 * 31 + LATENCY);
    check_status();
    $display("[%s] outputs 0 to 7 re-embedded both sets of the old source at core cycle %0d", test_name, cycle);
  endtask

  `include "xpt_tb_ecc_order.svh"
  `include "xpt_tb_fade_step.svh"
  `include "xpt_tb_window_merge.svh"
  `include "xpt_tb_old_age.svh"

  bit test_known;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_known = 0;
    $display("[%s] core clock period %0.3f ns, seed %0d", test_name, core_period, seed);
    #1;
    if (!test_known)
      fail($sformatf("unknown test %s", test_name));
  end

  // Run the selected test in a process of its own
  initial begin : run_basic
    #0.5;
    if (test_name == "basic") begin
      test_known = 1;
      test_basic();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_offset
    #0.5;
    if (test_name == "offset") begin
      test_known = 1;
      test_offset();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_fade
    #0.5;
    if (test_name == "fade") begin
      test_known = 1;
      test_fade();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_creset
    #0.5;
    if (test_name == "creset") begin
      test_known = 1;
      test_creset();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_workload
    #0.5;
    if (test_name == "workload") begin
      test_known = 1;
      test_workload();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_line
    #0.5;
    if (test_name == "line") begin
      test_known = 1;
      test_line();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_stamp
    #0.5;
    if (test_name == "stamp") begin
      test_known = 1;
      test_stamp();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_overflow
    #0.5;
    if (test_name == "overflow") begin
      test_known = 1;
      test_overflow();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_old_sets
    #0.5;
    if (test_name == "old_sets") begin
      test_known = 1;
      test_old_sets();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_ecc_order
    #0.5;
    if (test_name == "ecc_order") begin
      test_known = 1;
      test_ecc_order();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_fade_step
    #0.5;
    if (test_name == "fade_step") begin
      test_known = 1;
      test_fade_step();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_window_merge
    #0.5;
    if (test_name == "window_merge") begin
      test_known = 1;
      test_window_merge();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  initial begin : run_old_age
    #0.5;
    if (test_name == "old_age") begin
      test_known = 1;
      test_old_age();
      wait_cycles(LATENCY + 2);
      finish_run();
    end
  end

  task automatic finish_run();
    int routes;
    if (failed)
      return;
    routes = 0;
    for (int i = 0; i < INPUTS; i++)
      for (int o = 0; o < OUTPUTS; o++)
        routes += model.routes[i][o];
    $display("[%s] %0d words matched on %0d routes, %0d register reads checked, %0d commits, %0d packets de-embedded, %0d dropped, %0d sets re-embedded, %0d underflows",
             test_name, model.words_matched, routes, host.reads_checked, host.commits_done, model.packets_seen,
             model.packets_dropped, model.sets_picked, model.underflows);
    if (model.words_matched == 0)
      fail("no output word was checked");

    if (latency_max < 0)
      fail("no output word gave a latency");
    $display("FIGURE latency_cycles_max %0d", latency_max);
    $display("FIGURE latency_cycles_min %0d", latency_min);
    if (test_name == "workload") begin
      $display("FIGURE output_words_per_cycle %0.4f", real'(measured_words) / (16.0 * real'(measure_to - measure_from)));
      $display("FIGURE words_lost %0d", model.words_lost);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask
