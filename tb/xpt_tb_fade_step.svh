  // Directed test fade_step

  // Sets that output 0 re-embedded while the watch ran, null for silence
  bit fade_step_watching;
  xpt_sample_set fade_step_picks[$];
  bit fade_step_open[$];

  task automatic fade_step_watch();
    fade_step_watching = 1;
    fork
      while (fade_step_watching) begin
        @(negedge core_clk);
        if (model.outputs[0].picked_now) begin
          fade_step_picks.push_back(model.outputs[0].audio_set);
          fade_step_open.push_back(model.outputs[0].audio_maybe_silent);
          if (model.outputs[0].audio_set != null && model.outputs[0].audio_set.fading)
            $display("[%s] output 0 re-embeds a faded set of group %0d at gain %0d from core cycle %0d", test_name,
                     model.outputs[0].audio_set.group, model.outputs[0].audio_set.gain, cycle);
        end
      end
    join_none
  endtask

  function automatic longint fade_step_last_set();
    longint value;
    value = model.outputs[0].last_set_high[0];
    for (int g = 1; g < FADE_GROUPS; g++)
      if (model.outputs[0].last_set_high[g] > value)
        value = model.outputs[0].last_set_high[g];
    return value;
  endfunction

  function automatic int fade_step_sets_taken();
    int value;
    value = model.outputs[0].sets_written[0];
    for (int g = 1; g < FADE_GROUPS; g++)
      if (model.outputs[0].sets_written[g] < value)
        value = model.outputs[0].sets_written[g];
    return value;
  endfunction

  // Wait until every lane of output 0 has taken count sets of its fade, and then until they are written
  task automatic fade_step_wait_sets(int count, longint limit);
    while (fade_step_sets_taken() < count) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail($sformatf("output 0 took %0d faded sets in the model by core cycle %0d, expected %0d", fade_step_sets_taken(),
                       cycle, count));
        return;
      end
    end
    wait_until(fade_step_last_set() + 1);
  endtask

  // Read FADE and require bit 0 to be as expected
  task automatic fade_step_read_fade(bit expected, string step);
    set_op(0, 0, 12'h208, '0);
    run_plain(1);
    if (u_ahb.result_rdata[0][0] !== expected)
      fail($sformatf("%s: FADE reads %08h, expected bit 0 %0d", step, u_ahb.result_rdata[0], expected));
  endtask

  // Require every faded set of input 3 to be re-embedded in order, checked word by word, at gain n x 8192
  task automatic fade_step_check_picks();
    int count[FADE_GROUPS];
    xpt_sample_set set;
    for (int g = 0; g < FADE_GROUPS; g++)
      count[g] = 0;
    foreach (fade_step_picks[k]) begin
      set = fade_step_picks[k];
      if (set == null || !set.fading || set.source != 3)
        continue;
      if (fade_step_open[k])
        fail($sformatf("output 0 group %0d: the faded set of gain %0d may have been re-embedded as silence", set.group,
                       set.gain));
      if (set.gain != count[set.group - 1] * 8192)
        fail($sformatf("output 0 group %0d: faded set %0d was re-embedded at gain %0d, expected %0d", set.group,
                       count[set.group - 1], set.gain, count[set.group - 1] * 8192));
      for (int ch = 0; ch < 4; ch++)
        if (set.choices[ch].size() != 1)
          fail($sformatf("output 0 group %0d: faded set %0d allows %0d samples in channel %0d, expected one",
                         set.group, count[set.group - 1], set.choices[ch].size(), ch));
      count[set.group - 1]++;
    end
    for (int g = 0; g < FADE_GROUPS; g++)
      if (count[g] != 9)
        fail($sformatf("output 0 group %0d: %0d faded sets were re-embedded, expected 9", g + 1, count[g]));
  endtask

  // A COMMIT of FADE_STEP 0 during a fade of step 8192 leaves the running fade's step alone
  // Output 0 fades from input 0 to input 3 in nine sets. After the second set, OUTPUT_0 loads input 9 with FADE_STEP
  // 0, which must keep the fade at step 8192 to its end and then switch output 0 to input 9 without a fade at the
  // next switching line. Input 3 carries its audio on the lines between input 0's, so that each new sample pairs
  // with one old sample, and the model checks every re-embedded sample word by word.
  task automatic test_fade_step();
    xpt_config c;
    int commits;
    int loaded_after;
    longint fade_commit;
    longint fade_end;
    longint limit;
    setup_streams(3, 4, 120, 72, 4, 0, 2);
    sources[3].group_phase = 1;
    c = plan.copy();
    start(c);
    wait_cycles(frame_cycles());
    check_status();

    // Fade output 0 to input 3 at step 8192
    fade_step_watch();
    commits = model.outputs[0].commits;
    set_op(0, 1, 12'h000, 32'h2000_0003);
    run_plain(1);
    commit();
    limit = cycle + 2 * frame_cycles();
    while (model.outputs[0].commits == commits) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail("output 0 did not commit to input 3 in the model");
        return;
      end
    end
    fade_commit = model.outputs[0].fade_commit;
    if (model.outputs[0].fade_gain_step != 8192 || model.outputs[0].fade_state(cycle) != 1)
      fail("output 0 did not start a fade of step 8192 in the model");
    $display("[%s] output 0 committed to input 3 with a fade of step 8192 at core cycle %0d", test_name, fade_commit);

    // Load input 9 with FADE_STEP 0 once both lanes have written their second faded set
    fade_step_wait_sets(2, cycle + 8 * frame_cycles());
    set_op(0, 1, 12'h000, 32'h0000_0009);
    run_plain(1);
    commit();
    wait_cycles(8 + 3 * hclk_in_core + 4);
    loaded_after = fade_step_sets_taken();
    if (model.outputs[0].pending != 9 || model.outputs[0].fade_step != 0)
      fail("the second COMMIT has not loaded OUTPUT_0 in the model");
    if (loaded_after >= 8 || model.outputs[0].fade_state(cycle) != 1)
      fail($sformatf("the second COMMIT loaded after %0d faded sets, expected it inside the fade", loaded_after));
    check_status();
    $display("[%s] OUTPUT_0 = 00000009 loaded at core cycle %0d, after %0d faded sets", test_name, cycle, loaded_after);

    // Hold FADE at 1 after the eighth set and let it fall after the ninth
    fade_step_wait_sets(8, cycle + 16 * frame_cycles());
    if (fade_step_sets_taken() != 8)
      fail("the ninth faded set came before FADE was read after the eighth");
    fade_step_read_fade(1, "after the eighth faded set");
    fade_step_wait_sets(9, cycle + 4 * frame_cycles());
    fade_end = model.outputs[0].end_high[0];
    for (int g = 1; g < FADE_GROUPS; g++)
      if (model.outputs[0].end_high[g] > fade_end)
        fade_end = model.outputs[0].end_high[g];
    if (model.outputs[0].fade_state(fade_end) != 0)
      fail("output 0's fade does not end after its ninth set in the model");
    wait_until(fade_end + 8 * hclk_in_core);
    fade_step_read_fade(0, "after the ninth faded set");
    check_status();
    $display("[%s] FADE bit 0 read 1 after the eighth set and 0 after the ninth, at core cycle %0d", test_name, cycle);

    // Take input 9 at the next switching line, without a fade
    c.source[0] = 9;
    c.fade_step[0] = 0;
    wait_frame_switch();
    expect_active(c, "switch to input 9 after the fade");
    if (model.outputs[0].commits != commits + 2 || model.outputs[0].last_commit < fade_end ||
        model.outputs[0].last_commit > fade_end + frame_cycles())
      fail($sformatf("output 0 committed to input 9 at core cycle %0d, expected the first switching line after the fade ended by cycle %0d",
                     model.outputs[0].last_commit, fade_end));
    if (model.outputs[0].fade_commit != fade_commit || model.outputs[0].fade_state(cycle) != 0)
      fail("output 0 started a fade on its switch to input 9");
    check_status();
    fade_step_read_fade(0, "after the switch to input 9");
    $display("[%s] output 0 took input 9 without a fade at core cycle %0d", test_name, model.outputs[0].last_commit);

    // Let the last faded sets, two behind the source, reach the output
    limit = cycle + 2 * frame_cycles();
    while (cycle < limit) begin
      wait_cycles(line_period);
      check_status();
    end
    fade_step_watching = 0;
    fade_step_check_picks();
    $display("[%s] nine faded sets of each group re-embedded at gains 0 to 65536 in steps of 8192", test_name);
  endtask
