  // Directed test age_handover

  // Faded sets that output 1 re-embedded while the watch ran
  bit age_handover_watching;
  xpt_sample_set age_handover_picks[$];
  bit age_handover_open[$];

  task automatic age_handover_watch();
    age_handover_watching = 1;
    fork
      while (age_handover_watching) begin
        @(negedge core_clk);
        if (model.outputs[1].picked_now && model.outputs[1].audio_set != null && model.outputs[1].audio_set.fading) begin
          age_handover_picks.push_back(model.outputs[1].audio_set);
          age_handover_open.push_back(model.outputs[1].audio_maybe_silent);
        end
      end
    join_none
  endtask

  // Require output 1's faded sets to pair input 1's last samples while they are recent and zero once they are old
  // Sets more than 1,024 units after input 1's last sample, and at most 480 beyond that, are the ones that the
  // stamps alone would pair. Those written within 49,152 cycles of the commit are counted apart, because a lane
  // that counted the old sample's age from the commit rather than from its note would still pair them.
  task automatic age_handover_check_picks(longint commit_at, int step);
    int count[FADE_GROUPS];
    int recent[FADE_GROUPS];
    int aliased[FADE_GROUPS];
    int aliased_early[FADE_GROUPS];
    xpt_sample_set set;
    sample_t stale;
    sample_t zero;
    sample_t from_stale;
    sample_t from_zero;
    longint gain;
    longint age;
    int key;
    int g;
    zero = '0;
    for (g = 0; g < FADE_GROUPS; g++) begin
      count[g] = 0;
      recent[g] = 0;
      aliased[g] = 0;
      aliased_early[g] = 0;
    end
    foreach (age_handover_picks[k]) begin
      set = age_handover_picks[k];
      g = set.group - 1;
      if (age_handover_open[k])
        fail($sformatf("output 1 group %0d: the faded set of gain %0d may have been re-embedded as silence", set.group,
                       set.gain));
      gain = longint'(count[g]) * step;
      if (gain > GAIN_ONE)
        gain = GAIN_ONE;
      if (set.gain != gain)
        fail($sformatf("output 1 group %0d: faded set %0d was re-embedded at gain %0d, expected %0d", set.group, count[g],
                       set.gain, gain));
      for (int ch = 0; ch < 4; ch++) begin
        key = 16 + 4 * g + ch;
        stale = model.history.values[key][model.history.values[key].size() - 1];
        age = set.time_cs / 64 - model.history.times[key][model.history.times[key].size() - 1] / 64;
        from_stale = fade_sample(stale, set.fresh[ch], set.gain);
        from_zero = fade_sample(zero, set.fresh[ch], set.gain);

        // Check a recent old sample, which must be paired
        if (age <= 500) begin
          if (set.choices[ch].size() != 1 || set.choices[ch][0] != from_stale)
            fail($sformatf("output 1 group %0d: faded set %0d, %0d units after input 1's last sample, does not pair it in channel %0d in the model",
                           set.group, count[g], age, ch));
          if (from_stale == from_zero)
            fail($sformatf("output 1 channel %0d: input 1's last sample is silent", 4 * g + ch));
          if (ch == 0)
            recent[g]++;
          continue;
        end

        // Leave the unit next to the limit, where either phase of the stamps may decide
        if (age < 524)
          continue;

        // Check an old sample past the limit, which must be zero
        if (set.choices[ch].size() != 1 || set.choices[ch][0] != from_zero)
          fail($sformatf("output 1 group %0d: faded set %0d, %0d units after input 1's last sample, does not fade channel %0d from silence alone in the model",
                         set.group, count[g], age, ch));
        if (age < 1024 || age % 1024 > 480)
          continue;
        if (from_stale == from_zero)
          fail($sformatf("output 1 group %0d: faded set %0d cannot tell input 1's last sample in channel %0d from silence",
                         set.group, count[g], ch));
        if (ch == 0) begin
          aliased[g]++;
          if (set.time_cs < commit_at + 49152)
            aliased_early[g]++;
          if (aliased[g] == 1)
            $display("[%s] output 1 group %0d: faded set %0d at gain %0d is %0d units after input 1's last sample, %0d in the stamps",
                     test_name, set.group, count[g], set.gain, age, age % 1024);
        end
      end
      count[g]++;
    end

    // Require the whole ramp and both kinds of pairing in each group
    for (g = 0; g < FADE_GROUPS; g++) begin
      if (count[g] != (GAIN_ONE + step - 1) / step + 1)
        fail($sformatf("output 1 group %0d: %0d faded sets were re-embedded, expected %0d", g + 1, count[g],
                       (GAIN_ONE + step - 1) / step + 1));
      if (recent[g] == 0)
        fail($sformatf("output 1 group %0d: no faded set paired input 1's last sample", g + 1));
      if (aliased_early[g] < 2)
        fail($sformatf("output 1 group %0d: %0d faded sets within 49,152 cycles of the commit lie 1,024 to 1,504 units after input 1's last sample, expected at least 2",
                       g + 1, aliased_early[g]));
      $display("[%s] output 1 group %0d: %0d faded sets, %0d paired input 1's last sample, %0d aliased in the stamps (%0d within 49,152 cycles of the commit)",
               test_name, g + 1, count[g], recent[g], aliased[g], aliased_early[g]);
    end
  endtask

  // A long fade from an input whose audio stopped 22,000 to 27,120 cycles before the commit
  // The first sets pair input 1's last samples, which are within the 511-unit limit. The ramp of 33 sets at step
  // 2048, about one every 2,500 cycles, runs on past 65,536 cycles after those samples, where the stamps wrap and
  // would pair them again, and there the old samples must be zero.
  task automatic test_age_handover();
    xpt_config c;
    longint frame;
    longint switch_at;
    longint stop;
    longint limit;
    int step;
    setup_streams(3, 4, 120, 72, 4, 0, 2);
    for (int i = 1; i <= 3; i++)
      sources[i].sample_mode = xpt_source::SAMPLE_COUNTED;
    sources[1].audio_until = 12;
    c = plan.copy();
    start(c);

    // Find input 1's last packet, then place the switch 22,000 to 27,120 cycles after it
    wait_until(13 * line_period + SET_WRITE_MAX);
    stop = model.last_packet[1];
    if (stop < 4 * line_period)
      fail($sformatf("input 1 sent its last audio packet at core cycle %0d, before the plan was loaded", stop));
    frame = (stop + 22000 - longint'(switch_absolute) * line_period - splice_cycles + frame_cycles() - 1) /
            frame_cycles();
    switch_at = frame * frame_cycles() + longint'(switch_absolute) * line_period + splice_cycles;
    $display("[%s] input 1 sent its last audio packet at core cycle %0d, output 1 switches near cycle %0d", test_name,
             stop, switch_at);

    // Switch output 1 to input 3 at step 2048
    wait_until(switch_at - 2 * line_period - splice_cycles);
    check_status();
    age_handover_watch();
    step = 2048;
    c.source[1] = 3;
    c.fade_step[1] = step;
    write_outputs(c);
    commit();
    limit = switch_at + line_period;
    while (model.outputs[1].commits == 0) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail("output 1 did not switch to input 3 in the model");
        return;
      end
    end
    expect_active(c, "switch output 1 with a long fade");
    if (model.last_packet[1] != stop)
      fail("input 1 sent audio after it stopped");
    $display("[%s] output 1 committed at core cycle %0d, %0d cycles after input 1's last packet", test_name,
             model.outputs[1].last_commit, model.outputs[1].last_commit - stop);

    // Run the fade to its end
    limit = cycle + 24 * frame_cycles();
    while (!outputs_settled(16'h0002)) begin
      wait_cycles(line_period);
      check_status();
      if (cycle > limit) begin
        fail("the fade of output 1 did not end within 24 frames in the model");
        return;
      end
    end
    $display("[%s] output 1 ended its fade at core cycle %0d", test_name, cycle);

    // Let the last faded sets, two behind the source, reach the output
    limit = cycle + 2 * frame_cycles();
    while (cycle < limit) begin
      wait_cycles(line_period);
      check_status();
    end
    age_handover_watching = 0;

    age_handover_check_picks(model.outputs[1].last_commit, step);
    $display("[%s] output 1 faded from input 1's last samples, and from silence once they were past the limit",
             test_name);
  endtask
