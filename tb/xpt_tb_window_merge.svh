  // Directed test window_merge

  // Watched outputs, one on each slot, and what their ports showed
  int merge_output[SLOTS] = '{0, 5, 10, 15};
  bit merge_watch = 0;
  longint merge_watch_from = -1;
  longint merge_strobe[SLOTS] = '{-1, -1, -1, -1};
  longint merge_commit[SLOTS] = '{-1, -1, -1, -1};
  longint merge_new_word[SLOTS] = '{-1, -1, -1, -1};
  longint merge_first_valid[SLOTS] = '{-1, -1, -1, -1};
  bit merge_last_old[SLOTS] = '{0, 0, 0, 0};
  bit merge_pattern[100];

  // Record input 1's sub-stream 0 words of cycles 100 to 199, the first frame strobe of each slot, input 1's word
  // at and its first sub-stream 0 word after each expected commit, and the first valid word of each watched output
  always @(posedge core_clk) begin : merge_monitor
    if (merge_watch) begin
      if (cycle >= 100 && cycle < 200)
        merge_pattern[cycle - 100] = sdi_in_valid[1] && sdi_in_sub[3:2] == 2'd0;
      for (int s = 0; s < SLOTS; s++) begin
        if (cycle == merge_commit[s])
          merge_last_old[s] = sdi_in_valid[1] && sdi_in_sub[3:2] == 2'd0;
        if (merge_strobe[s] < 0 && merge_watch_from >= 0 && cycle >= merge_watch_from && genlock_line[s] &&
            genlock_frame[s])
          merge_strobe[s] = cycle;
        if (merge_commit[s] >= 0 && merge_new_word[s] < 0 && cycle > merge_commit[s] && sdi_in_valid[1] &&
            sdi_in_sub[3:2] == 2'd0)
          merge_new_word[s] = cycle;
        if (merge_first_valid[s] < 0 && sdi_out_valid[merge_output[s]])
          merge_first_valid[s] = cycle - LATENCY;
      end
    end
  end

  // Write COMMIT while a window is open, which the plain commit task waits out
  // The test places the load well away from every window's opening, where the outcome is fixed.
  task automatic commit_in_window();
    xpt_config next;
    string problem;
    next = registers.pending();
    while ($realtime <= host.busy_may_until)
      @(posedge hclk);
    @(posedge hclk);
    set_op(0, 1, 12'h200, 32'h1);
    fork
      ahb_run(1);
      begin
        @(u_ahb.first_done);
        problem = host.commit_result(next, 1, 0, u_ahb.result_error[0], u_ahb.result_waits[0], u_ahb.result_time[0],
                                     u_ahb.result_cycle[0]);
        if (problem != "")
          fail(problem);
      end
    join
  endtask

  // Open windows of 65,535 cycles and open short and empty windows inside them
  // Every slot has frames of two lines with SWITCH_LINE 2, so each frame strobe opens a window. Outputs 0, 5, 10
  // and 15 sit on their own dark inputs and are armed for input 1 while the long window is open, so each commits
  // just after the word that enters in the first cycle after it closes. Two commits inside it load a LENGTH of
  // 0, 1 or 2, and the next frame strobe opens that window inside the long one, which must keep its end. A third
  // commit lets the last window inside end two cycles after the long one on slot 1 and one cycle after it on slots
  // 2 and 3, which then close with it.
  // Each slot's strobes are moved so that input 1 sends a sub-stream 0 word in the cycle of its commit, which a
  // commit one cycle early would pass, or on slot 1 in the cycle after it, which a commit one cycle late would drop.
  task automatic test_window_merge();
    xpt_config c;
    int open_cycles[SLOTS] = '{0, 0, 1, 300};
    int inner_first[SLOTS] = '{1, 0, 2, 0};
    int inner_second[SLOTS] = '{0, 1, 0, 2};
    int late[SLOTS] = '{0, 1, 0, 0};
    int extend[SLOTS] = '{0, 2, 1, 1};
    longint last_commit;
    longint last_frame;
    longint limit;
    longint first_frame;
    longint predicted;
    int o;

    // Build lines of 1,700 cycles with a frame strobe on every second line strobe
    setup_streams(14, 25, 238, 40, 1, 0, 1);
    frame_lines = 2;
    genlock = new(0, line_period, frame_lines);
    for (int s = 0; s < SLOTS; s++)
      genlock.frame_phase[s] = 0;
    $display("[%s] frames of %0d lines, %0d cycles", test_name, frame_lines, frame_cycles());
    for (int i = 0; i < INPUTS; i++) begin
      sources[i].genlock = genlock;
      sources[i].plan = null;
    end
    foreach (merge_output[s])
      sources[merge_output[s]].mode = xpt_source::DARK;
    sources[1].audio_enable = 0;

    // Learn input 1's sub-stream 0 words before the core reset ends, away from the probe packet that follows it
    // Without bursts the valid pattern repeats every 25 cycles and each line holds whole groups of four words, so
    // the sub-stream 0 words repeat every 50 cycles.
    merge_watch = 1;
    wait_until(201);
    for (int k = 0; k < 50; k++)
      if (merge_pattern[k] != merge_pattern[k + 50])
        fail("input 1's sub-stream 0 words do not repeat every 50 cycles");

    // Move each slot's strobes by up to 49 cycles so that a sub-stream 0 word of input 1 enters in its commit cycle
    for (int s = 0; s < SLOTS; s++) begin
      for (int offset = 0; offset < 50; offset++) begin
        genlock.line_offset[s] = offset;
        first_frame = 2 * line_period;
        while (!genlock.frame_strobe(s, first_frame))
          first_frame++;
        predicted = first_frame + open_cycles[s] + 65535 + extend[s];
        if (merge_pattern[(predicted + late[s] - 100) % 50])
          break;
      end
      $display("[%s] slot %0d: line strobes %0d cycles after each multiple of the line period", test_name, s,
               genlock.line_offset[s]);
    end

    // Load long windows on every slot after the first line strobe and before the first frame strobe
    c = plan.copy();
    for (int s = 0; s < SLOTS; s++) begin
      c.lines[s] = 2;
      c.switch_line[s] = 2;
      c.half[s] = line_period / 2;
      c.open[s] = open_cycles[s];
      c.length[s] = 65535;
    end
    start(c, line_period + line_period / 2);
    merge_watch_from = cycle + 64;

    // Find the frame strobe that opens each long window
    limit = merge_watch_from + 2 * frame_cycles();
    while (merge_strobe[0] < 0 || merge_strobe[1] < 0 || merge_strobe[2] < 0 || merge_strobe[3] < 0) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail("a slot saw no frame strobe within two frames of the plan load");
        return;
      end
    end
    last_frame = ((65535 - 1 - open_cycles[3]) / frame_cycles()) * frame_cycles();
    last_commit = 0;
    for (int s = 0; s < SLOTS; s++) begin
      merge_commit[s] = merge_strobe[s] + open_cycles[s] + 65535 + extend[s];
      if (merge_commit[s] > last_commit)
        last_commit = merge_commit[s];
      $display("[%s] slot %0d: frame strobe at core cycle %0d, window open from %0d, commit expected after the word of %0d",
               test_name, s, merge_strobe[s], merge_strobe[s] + open_cycles[s], merge_commit[s]);
    end

    // Arm the watched outputs for input 1 and load the first inner lengths, half a line before the next frame strobe
    for (int s = 0; s < SLOTS; s++) begin
      c.source[merge_output[s]] = 1;
      c.length[s] = inner_first[s];
    end
    write_config(c);
    wait_until(merge_strobe[0] + 3 * line_period / 2);
    for (int s = 0; s < SLOTS; s++)
      if (!model.slots[s].is_open)
        fail($sformatf("slot %0d window is not open at the first commit in the model", s));
    commit_in_window();
    $display("[%s] LENGTH %0d %0d %0d %0d and input 1 committed at core cycle %0d", test_name, inner_first[0],
             inner_first[1], inner_first[2], inner_first[3], cycle);

    // Load the other inner lengths before the frame strobe after that
    for (int s = 0; s < SLOTS; s++)
      c.length[s] = inner_second[s];
    write_config(c);
    wait_until(merge_strobe[0] + 7 * line_period / 2);
    commit_in_window();
    $display("[%s] LENGTH %0d %0d %0d %0d committed at core cycle %0d", test_name, inner_second[0], inner_second[1],
             inner_second[2], inner_second[3], cycle);

    // Wait for the last frame strobe inside the long windows, with the switches outstanding meanwhile
    while (cycle < merge_strobe[0] + last_frame - 6 * line_period) begin
      wait_cycles(4 * line_period);
      check_status();
      for (int s = 0; s < SLOTS; s++) begin
        o = merge_output[s];
        if (model.outputs[o].commits != 0 || merge_first_valid[s] >= 0)
          fail($sformatf("output %0d left its dark input at core cycle %0d, while its long window is open", o, cycle));
      end
      $display("[%s] long windows still open at core cycle %0d", test_name, cycle);
    end

    // Let the window of that strobe end after the long one on slots 1 to 3
    for (int s = 1; s < SLOTS; s++)
      c.length[s] = int'(65535 - last_frame) + extend[s];
    write_config(c);
    wait_until(merge_strobe[0] + last_frame - line_period / 2);
    for (int s = 0; s < SLOTS; s++)
      if (model.outputs[merge_output[s]].commits != 0 || !model.slots[s].is_open)
        fail($sformatf("slot %0d window is not open at the third commit in the model", s));
    commit_in_window();
    $display("[%s] LENGTH %0d %0d %0d for slots 1 to 3 committed at core cycle %0d, for the frame strobe %0d cycles after the first",
             test_name, c.length[1], c.length[2], c.length[3], cycle, last_frame);
    wait_until(last_commit + 2 * line_period);
    check_status();

    // Check each commit in the model and at the ports
    for (int s = 0; s < SLOTS; s++) begin
      o = merge_output[s];
      if (model.outputs[o].commits != 1 || model.outputs[o].last_commit != merge_commit[s])
        fail($sformatf("output %0d: %0d commits in the model, the last after the word of cycle %0d; expected one after the word of cycle %0d",
                       o, model.outputs[o].commits, model.outputs[o].last_commit, merge_commit[s]));
      if (late[s] == 0 && !merge_last_old[s])
        fail($sformatf("input 1 sent no sub-stream 0 word in cycle %0d, so a commit one cycle early would not show on output %0d",
                       merge_commit[s], o));
      if (late[s] == 1 && merge_new_word[s] != merge_commit[s] + 1)
        fail($sformatf("input 1 sent no sub-stream 0 word in cycle %0d, so a commit one cycle late would not show on output %0d",
                       merge_commit[s] + 1, o));
      if (merge_new_word[s] < 0 || merge_first_valid[s] != merge_new_word[s])
        fail($sformatf("output %0d: first valid word entered in cycle %0d; expected input 1's first sub-stream 0 word after cycle %0d, which entered in cycle %0d",
                       o, merge_first_valid[s], merge_commit[s], merge_new_word[s]));
      $display("[%s] output %0d committed after the word of cycle %0d and carried input 1 from cycle %0d", test_name,
               o, model.outputs[o].last_commit, merge_first_valid[s]);
    end
    expect_active(c, "commit at the end of the merged windows");
  endtask
