  // Directed test old_age

  // Faded sets that outputs 1 and 2 re-embedded while the watch ran
  bit old_age_watching;
  xpt_sample_set old_age_picks[2][$];
  bit old_age_open[2][$];

  task automatic old_age_watch();
    old_age_watching = 1;
    fork
      while (old_age_watching) begin
        @(negedge core_clk);
        for (int k = 0; k < 2; k++) begin
          if (model.outputs[k + 1].picked_now && model.outputs[k + 1].audio_set != null &&
              model.outputs[k + 1].audio_set.fading) begin
            old_age_picks[k].push_back(model.outputs[k + 1].audio_set);
            old_age_open[k].push_back(model.outputs[k + 1].audio_maybe_silent);
          end
        end
      end
    join_none
  endtask

  // Give the stamp units between an old sample entering at old_time and a new one at new_time
  function automatic longint old_age_units(longint new_time, longint old_time);
    return new_time / 64 - old_time / 64;
  endfunction

  // Require output o's faded sets to start from silence and to be checked word by word
  // The first set of each group must pair, by the stamps alone, with the old input's last sample when aliased is
  // set, and must lie past the limit in the stamps too when it is clear.
  task automatic old_age_check_picks(int o, int old_input, bit aliased);
    int count[FADE_GROUPS];
    xpt_sample_set set;
    sample_t stale;
    sample_t zero;
    int key;
    longint age;
    zero = '0;
    for (int g = 0; g < FADE_GROUPS; g++)
      count[g] = 0;
    foreach (old_age_picks[o - 1][k]) begin
      set = old_age_picks[o - 1][k];
      if (old_age_open[o - 1][k])
        fail($sformatf("output %0d group %0d: the faded set of gain %0d may have been re-embedded as silence", o,
                       set.group, set.gain));
      if (set.gain != count[set.group - 1] * 8192)
        fail($sformatf("output %0d group %0d: faded set %0d was re-embedded at gain %0d, expected %0d", o, set.group,
                       count[set.group - 1], set.gain, count[set.group - 1] * 8192));
      for (int ch = 0; ch < 4; ch++) begin
        if (set.choices[ch].size() != 1 || set.choices[ch][0] != fade_sample(zero, set.fresh[ch], set.gain))
          fail($sformatf("output %0d group %0d: faded set %0d does not fade channel %0d from silence alone in the model",
                         o, set.group, count[set.group - 1], ch));
        if (count[set.group - 1] != 0)
          continue;

        // Make the first set tell a fade from silence from one that pairs the old input's last sample
        key = old_input * 16 + 4 * (set.group - 1) + ch;
        stale = model.history.values[key][model.history.values[key].size() - 1];
        age = old_age_units(set.time_cs, model.history.times[key][model.history.times[key].size() - 1]);
        if (fade_sample(stale, set.fresh[ch], 0) == fade_sample(zero, set.fresh[ch], 0))
          fail($sformatf("output %0d channel %0d: input %0d's last sample is silent", o, 4 * (set.group - 1) + ch,
                         old_input));
        if (aliased && (age < 1024 || age % 1024 > 480))
          fail($sformatf("output %0d channel %0d: the first new sample is %0d units after input %0d's last, expected 1,024 to 1,504",
                         o, 4 * (set.group - 1) + ch, age, old_input));
        if (!aliased && (age < 544 || age > 992))
          fail($sformatf("output %0d channel %0d: the first new sample is %0d units after input %0d's last, expected 544 to 992",
                         o, 4 * (set.group - 1) + ch, age, old_input));
        if (ch == 0)
          $display("[%s] output %0d group %0d: first new sample %0d units after input %0d's last, %0d in the stamps",
                   test_name, o, set.group, age, old_input, age % 1024);
      end
      count[set.group - 1]++;
    end
    for (int g = 0; g < FADE_GROUPS; g++)
      if (count[g] != 9)
        fail($sformatf("output %0d group %0d: %0d faded sets were re-embedded, expected 9", o, g + 1, count[g]));
  endtask

  // Fades from inputs whose audio stopped 70,000 and 40,000 cycles before, which must start from silence
  // Stamps wrap every 65,536 cycles. Input 1's last sample is then about 70,000 cycles, 1,093 units, older than the
  // first new sample of output 1's fade, which the stamps alone see as 69 units. Input 2's is about 40,000 cycles
  // older than output 2's, 625 units, past the limit in the stamps as well.
  task automatic test_old_age();
    xpt_config c;
    longint frame;
    longint switch_at;
    longint stop_one;
    longint stop_two;
    longint limit;
    setup_streams(3, 4, 120, 72, 4, 0, 2);
    for (int i = 1; i <= 4; i++)
      sources[i].sample_mode = xpt_source::SAMPLE_COUNTED;
    sources[1].audio_until = 12;
    c = plan.copy();
    start(c);

    // Find input 1's last packet, then place the switch about 70,000 cycles after it
    wait_until(13 * line_period + SET_WRITE_MAX);
    stop_one = model.last_packet[1];
    if (stop_one < 4 * line_period)
      fail($sformatf("input 1 sent its last audio packet at core cycle %0d, before the plan was loaded", stop_one));
    frame = (stop_one + 70000 - longint'(switch_absolute) * line_period - splice_cycles + frame_cycles() - 1) /
            frame_cycles();
    switch_at = frame * frame_cycles() + longint'(switch_absolute) * line_period + splice_cycles;
    $display("[%s] input 1 sent its last audio packet at core cycle %0d, outputs 1 and 2 switch near cycle %0d",
             test_name, stop_one, switch_at);

    // Stop input 2's audio about 40,000 cycles before the switch
    sources[2].audio_until = sources[2].line_index + (switch_at - 40000 - cycle) / line_period;
    wait_until(switch_at - 38000);
    stop_two = model.last_packet[2];
    $display("[%s] input 2 sent its last audio packet at core cycle %0d", test_name, stop_two);
    check_status();

    // Switch outputs 1 and 2 to inputs 3 and 4 with one COMMIT, at step 8192
    wait_until(switch_at - 2 * line_period - splice_cycles);
    old_age_watch();
    c.source[1] = 3;
    c.source[2] = 4;
    c.fade_step[1] = 8192;
    c.fade_step[2] = 8192;
    write_outputs(c);
    commit();
    limit = switch_at + line_period;
    while (model.outputs[1].commits == 0 || model.outputs[2].commits == 0) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail("outputs 1 and 2 did not switch to inputs 3 and 4 in the model");
        return;
      end
    end
    expect_active(c, "switch outputs 1 and 2 with a fade");
    if (model.last_packet[1] != stop_one || model.last_packet[2] != stop_two)
      fail("inputs 1 and 2 sent audio after they stopped");
    $display("[%s] outputs 1 and 2 committed at core cycles %0d and %0d, %0d and %0d cycles after their old sources' last packets",
             test_name, model.outputs[1].last_commit, model.outputs[2].last_commit,
             model.outputs[1].last_commit - stop_one, model.outputs[2].last_commit - stop_two);

    // Run both fades to their ends
    limit = cycle + 16 * frame_cycles();
    while (!outputs_settled(16'h0006)) begin
      wait_cycles(line_period);
      check_status();
      if (cycle > limit) begin
        fail("the fades of outputs 1 and 2 did not end within sixteen frames in the model");
        return;
      end
    end

    // Let the last faded sets, two behind the source, reach the outputs
    limit = cycle + 2 * frame_cycles();
    while (cycle < limit) begin
      wait_cycles(line_period);
      check_status();
    end
    old_age_watching = 0;

    // Hold the first new samples to ages that the stamps alone misjudge on output 1 and judge right on output 2
    old_age_check_picks(1, 1, 1);
    old_age_check_picks(2, 2, 0);
    $display("[%s] outputs 1 and 2 faded from silence in nine sets of each group", test_name);
  endtask
