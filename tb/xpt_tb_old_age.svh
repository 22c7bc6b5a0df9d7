  // Directed test old_age

  // Faded sets that the watched outputs re-embedded while the watch ran
  bit old_age_watching;
  xpt_sample_set old_age_picks[OUTPUTS][$];
  bit old_age_open[OUTPUTS][$];

  task automatic old_age_watch(logic [15:0] mask);
    old_age_watching = 1;
    fork
      while (old_age_watching) begin
        @(negedge core_clk);
        for (int o = 0; o < OUTPUTS; o++) begin
          if (mask[o] && model.outputs[o].picked_now && model.outputs[o].audio_set != null &&
              model.outputs[o].audio_set.fading) begin
            old_age_picks[o].push_back(model.outputs[o].audio_set);
            old_age_open[o].push_back(model.outputs[o].audio_maybe_silent);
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
    foreach (old_age_picks[o][k]) begin
      set = old_age_picks[o][k];
      if (old_age_open[o][k])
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

  // Require output o's faded sets to pair the old input's last samples while they are recent and zero once they are old
  // Sets more than 1,024 units after the old input's last sample, and at most 480 beyond that, are the ones that the
  // stamps alone would pair. Those written within 49,152 cycles of the commit are counted apart, because a lane
  // that counted the old sample's age from the commit rather than from its note would still pair them.
  task automatic old_age_check_handover(int o, int old_input, longint commit_at, int step);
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
    foreach (old_age_picks[o][k]) begin
      set = old_age_picks[o][k];
      g = set.group - 1;
      if (old_age_open[o][k])
        fail($sformatf("output %0d group %0d: the faded set of gain %0d may have been re-embedded as silence", o,
                       set.group, set.gain));
      gain = longint'(count[g]) * step;
      if (gain > GAIN_ONE)
        gain = GAIN_ONE;
      if (set.gain != gain)
        fail($sformatf("output %0d group %0d: faded set %0d was re-embedded at gain %0d, expected %0d", o, set.group,
                       count[g], set.gain, gain));
      for (int ch = 0; ch < 4; ch++) begin
        key = old_input * 16 + 4 * g + ch;
        stale = model.history.values[key][model.history.values[key].size() - 1];
        age = old_age_units(set.time_cs, model.history.times[key][model.history.times[key].size() - 1]);
        from_stale = fade_sample(stale, set.fresh[ch], set.gain);
        from_zero = fade_sample(zero, set.fresh[ch], set.gain);

        // Check a recent old sample, which must be paired
        if (age <= 500) begin
          if (set.choices[ch].size() != 1 || set.choices[ch][0] != from_stale)
            fail($sformatf("output %0d group %0d: faded set %0d, %0d units after input %0d's last sample, does not pair it in channel %0d in the model",
                           o, set.group, count[g], age, old_input, ch));
          if (from_stale == from_zero)
            fail($sformatf("output %0d channel %0d: input %0d's last sample is silent", o, 4 * g + ch, old_input));
          if (ch == 0)
            recent[g]++;
          continue;
        end

        // Leave the unit next to the limit, where either phase of the stamps may decide
        if (age < 524)
          continue;

        // Check an old sample past the limit, which must be zero
        if (set.choices[ch].size() != 1 || set.choices[ch][0] != from_zero)
          fail($sformatf("output %0d group %0d: faded set %0d, %0d units after input %0d's last sample, does not fade channel %0d from silence alone in the model",
                         o, set.group, count[g], age, old_input, ch));
        if (age < 1024 || age % 1024 > 480)
          continue;
        if (from_stale == from_zero)
          fail($sformatf("output %0d group %0d: faded set %0d cannot tell input %0d's last sample in channel %0d from silence",
                         o, set.group, count[g], old_input, ch));
        if (ch == 0) begin
          aliased[g]++;
          if (set.time_cs < commit_at + 49152)
            aliased_early[g]++;
          if (aliased[g] == 1)
            $display("[%s] output %0d group %0d: faded set %0d at gain %0d is %0d units after input %0d's last sample, %0d in the stamps",
                     test_name, o, set.group, count[g], set.gain, age, old_input, age % 1024);
        end
      end
      count[g]++;
    end

    // Require the whole ramp and both kinds of pairing in each group
    for (g = 0; g < FADE_GROUPS; g++) begin
      if (count[g] != (GAIN_ONE + step - 1) / step + 1)
        fail($sformatf("output %0d group %0d: %0d faded sets were re-embedded, expected %0d", o, g + 1, count[g],
                       (GAIN_ONE + step - 1) / step + 1));
      if (recent[g] == 0)
        fail($sformatf("output %0d group %0d: no faded set paired input %0d's last sample", o, g + 1, old_input));
      if (aliased_early[g] < 2)
        fail($sformatf("output %0d group %0d: %0d faded sets within 49,152 cycles of the commit lie 1,024 to 1,504 units after input %0d's last sample, expected at least 2",
                       o, g + 1, aliased_early[g], old_input));
      $display("[%s] output %0d group %0d: %0d faded sets, %0d paired input %0d's last sample, %0d aliased in the stamps (%0d within 49,152 cycles of the commit)",
               test_name, o, g + 1, count[g], recent[g], old_input, aliased[g], aliased_early[g]);
    end
  endtask

  // Fades from inputs whose audio stopped, on every output
  // Stamps wrap every 65,536 cycles. Input 1's last sample is about 70,000 cycles, 1,093 units, older than the
  // first new sample of output 1's fade, which the stamps alone see as 69 units. Input 2's is about 40,000 cycles
  // older than output 2's, 625 units, past the limit in the stamps as well. Both fades must start from silence.
  // Every other output is on input 5, which stops 22,000 to 27,120 cycles before those outputs switch to input 6,
  // so the first sets of each ramp of 33 sets at step 2048, about one every 2,500 cycles, pair its last samples
  // within the 511-unit limit. The ramp runs on past 65,536 cycles after those samples, where the stamps wrap and
  // would pair them again, and there the old samples must be zero. Once their first fades end, outputs 1 and 2
  // take the same ramp from inputs 3 and 4, whose audio stops in turn, so that every output's lanes age an old
  // record past the wrap.
  task automatic test_old_age();
    xpt_config c;
    longint frame;
    longint switch_at;
    longint second_at;
    longint stop_one;
    longint stop_two;
    longint stop_three;
    longint stop_four;
    longint stop_five;
    longint limit;
    logic [15:0] handover;
    int commits[OUTPUTS];
    int step;
    setup_streams(3, 4, 120, 72, 4, 0, 2);
    for (int i = 1; i <= 6; i++)
      sources[i].sample_mode = xpt_source::SAMPLE_COUNTED;
    sources[1].audio_until = 12;
    handover = 16'hFFF9;
    c = plan.copy();
    for (int o = 0; o < OUTPUTS; o++)
      if (handover[o])
        c.source[o] = 5;
    start(c);

    // Find input 1's last packet, then place the switch about 70,000 cycles after it
    wait_until(13 * line_period + SET_WRITE_MAX);
    stop_one = model.last_packet[1];
    if (stop_one < 4 * line_period)
      fail($sformatf("input 1 sent its last audio packet at core cycle %0d, before the plan was loaded", stop_one));
    frame = (stop_one + 70000 - longint'(switch_absolute) * line_period - splice_cycles + frame_cycles() - 1) /
            frame_cycles();
    switch_at = frame * frame_cycles() + longint'(switch_absolute) * line_period + splice_cycles;
    $display("[%s] input 1 sent its last audio packet at core cycle %0d, every output switches near cycle %0d",
             test_name, stop_one, switch_at);

    // Stop input 2's audio about 40,000 cycles and input 5's about 24,000 cycles before the switch
    sources[2].audio_until = sources[2].line_index + (switch_at - 40000 - cycle) / line_period;
    sources[5].audio_until = sources[5].line_index + (switch_at - 24000 - cycle) / line_period;
    wait_until(switch_at - 38000);
    stop_two = model.last_packet[2];
    $display("[%s] input 2 sent its last audio packet at core cycle %0d", test_name, stop_two);
    check_status();
    wait_until(switch_at - 21000);
    stop_five = model.last_packet[5];
    if (switch_at - stop_five < 22000 || switch_at - stop_five > 27120)
      fail($sformatf("input 5 sent its last audio packet at core cycle %0d, %0d cycles before the switch, expected 22,000 to 27,120",
                     stop_five, switch_at - stop_five));
    $display("[%s] input 5 sent its last audio packet at core cycle %0d", test_name, stop_five);
    check_status();

    // Switch outputs 1 and 2 to inputs 3 and 4 at step 8192, and the others to input 6 at step 2048, with one COMMIT
    wait_until(switch_at - 2 * line_period - splice_cycles);
    old_age_watch(16'hFFFF);
    step = 2048;
    c.source[1] = 3;
    c.source[2] = 4;
    c.fade_step[1] = 8192;
    c.fade_step[2] = 8192;
    for (int o = 0; o < OUTPUTS; o++)
      if (handover[o]) begin
        c.source[o] = 6;
        c.fade_step[o] = step;
      end
    for (int o = 0; o < OUTPUTS; o++)
      commits[o] = model.outputs[o].commits;
    write_outputs(c);
    commit();
    limit = switch_at + line_period;
    for (int o = 0; o < OUTPUTS; o++)
      while (model.outputs[o].commits == commits[o]) begin
        wait_cycles(8);
        if (cycle > limit) begin
          fail($sformatf("output %0d did not switch to input %0d in the model", o, c.source[o]));
          return;
        end
      end
    expect_active(c, "switch every output with a fade");
    if (model.last_packet[1] != stop_one || model.last_packet[2] != stop_two || model.last_packet[5] != stop_five)
      fail("inputs 1, 2 and 5 sent audio after they stopped");
    $display("[%s] outputs 1, 2 and 5 committed at core cycles %0d, %0d and %0d, %0d, %0d and %0d cycles after their old sources' last packets",
             test_name, model.outputs[1].last_commit, model.outputs[2].last_commit, model.outputs[5].last_commit,
             model.outputs[1].last_commit - stop_one, model.outputs[2].last_commit - stop_two,
             model.outputs[5].last_commit - stop_five);

    // Run the fades of outputs 1 and 2 to their ends
    limit = cycle + 8 * frame_cycles();
    while (!outputs_settled(16'h0006)) begin
      wait_cycles(line_period);
      check_status();
      if (cycle > limit) begin
        fail("the fades of outputs 1 and 2 did not end within 8 frames in the model");
        return;
      end
    end
    $display("[%s] outputs 1 and 2 ended their fades by core cycle %0d", test_name, cycle);

    // Stop inputs 3 and 4 about 24,000 cycles before outputs 1 and 2 switch again
    second_at = ((cycle + 25000 + 2 * line_period) / frame_cycles() + 1) * frame_cycles() +
                longint'(switch_absolute) * line_period + splice_cycles;
    sources[3].audio_until = sources[3].line_index + (second_at - 24000 - cycle) / line_period;
    sources[4].audio_until = sources[4].line_index + (second_at - 24000 - cycle) / line_period;
    wait_until(second_at - 21000);
    stop_three = model.last_packet[3];
    stop_four = model.last_packet[4];
    if (second_at - stop_three < 22000 || second_at - stop_three > 27120 || second_at - stop_four < 22000 ||
        second_at - stop_four > 27120)
      fail($sformatf("inputs 3 and 4 sent their last audio packets %0d and %0d cycles before the second switch, expected 22,000 to 27,120",
                     second_at - stop_three, second_at - stop_four));
    $display("[%s] inputs 3 and 4 sent their last audio packets at core cycles %0d and %0d, outputs 1 and 2 switch again near cycle %0d",
             test_name, stop_three, stop_four, second_at);
    check_status();

    // Hold the first new samples to ages that the stamps alone misjudge on output 1 and judge right on output 2
    wait_until(second_at - 2 * line_period - splice_cycles);
    old_age_check_picks(1, 1, 1);
    old_age_check_picks(2, 2, 0);
    $display("[%s] outputs 1 and 2 faded from silence in nine sets of each group", test_name);
    old_age_picks[1].delete();
    old_age_picks[2].delete();
    old_age_open[1].delete();
    old_age_open[2].delete();

    // Switch outputs 1 and 2 to input 6 at step 2048
    c.source[1] = 6;
    c.source[2] = 6;
    c.fade_step[1] = step;
    c.fade_step[2] = step;
    commits[1] = model.outputs[1].commits;
    commits[2] = model.outputs[2].commits;
    write_outputs(c);
    commit();
    limit = second_at + line_period;
    while (model.outputs[1].commits == commits[1] || model.outputs[2].commits == commits[2]) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail("outputs 1 and 2 did not switch to input 6 in the model");
        return;
      end
    end
    expect_active(c, "switch outputs 1 and 2 again with a fade");
    if (model.last_packet[3] != stop_three || model.last_packet[4] != stop_four)
      fail("inputs 3 and 4 sent audio after they stopped");
    $display("[%s] outputs 1 and 2 committed at core cycles %0d and %0d, %0d and %0d cycles after their old sources' last packets",
             test_name, model.outputs[1].last_commit, model.outputs[2].last_commit,
             model.outputs[1].last_commit - stop_three, model.outputs[2].last_commit - stop_four);

    // Run every fade to its end
    limit = cycle + 24 * frame_cycles();
    while (!outputs_settled(16'hFFFF)) begin
      wait_cycles(line_period);
      check_status();
      if (cycle > limit) begin
        fail("the fades did not end within 24 frames in the model");
        return;
      end
    end
    $display("[%s] every output ended its fade by core cycle %0d", test_name, cycle);

    // Let the last faded sets, two behind the source, reach the outputs
    limit = cycle + 2 * frame_cycles();
    while (cycle < limit) begin
      wait_cycles(line_period);
      check_status();
    end
    old_age_watching = 0;

    // Hold each ramp to its old input's last samples while recent and to silence once past the limit
    for (int o = 0; o < OUTPUTS; o++)
      old_age_check_handover(o, handover[o] ? 5 : o + 2, model.outputs[o].last_commit, step);
    $display("[%s] every output faded from its old input's last samples, and from silence once they were past the limit",
             test_name);
  endtask
