// AHB side of the testbench: register accesses, commits and the host reset

  function automatic void set_op(int k, bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                                 bit other = 0);
    u_ahb.op_write[k] = write;
    u_ahb.op_other[k] = other;
    u_ahb.op_address[k] = address;
    u_ahb.op_wdata[k] = data;
    u_ahb.op_size[k] = size;
  endfunction

  // Run prepared transfers and wait for their end
  task automatic ahb_run(int count);
    u_ahb.request(count);
    @(u_ahb.done);
  endtask

  // Run prepared transfers that must all complete with OKAY and no wait state
  task automatic run_plain(int count);
    string problem;
    ahb_run(count);
    problem = host.check_plain(count, u_ahb.op_other, u_ahb.op_write, u_ahb.op_address, u_ahb.op_wdata,
                               u_ahb.result_rdata, u_ahb.result_error, u_ahb.result_waits, u_ahb.result_time);
    if (problem != "")
      fail(problem);
  endtask

  // Read and check every status register
  task automatic check_status();
    for (int k = 0; k < 6; k++)
      set_op(k, 0, 12'h200 + 12'(4 * k), '0);
    run_plain(6);
  endtask

  // Read back the whole register map
  task automatic check_register_map();
    for (int o = 0; o < OUTPUTS; o++)
      set_op(o, 0, 12'(4 * o), '0);
    run_plain(16);
    for (int k = 0; k < 16; k++)
      set_op(k, 0, 12'h100 + 12'(4 * k), '0);
    run_plain(16);
    for (int k = 0; k < 7; k++)
      set_op(k, 0, 12'h200 + 12'(4 * k), '0);
    run_plain(7);
  endtask

  function automatic logic [31:0] output_value(xpt_config c, int o);
    return {16'(c.fade_step[o]), 10'h0, 2'(c.slot[o]), 4'(c.source[o])};
  endfunction

  // Write a configuration into the pending registers
  task automatic write_config(xpt_config c);
    write_outputs(c);
    for (int s = 0; s < SLOTS; s++) begin
      set_op(4 * s, 1, 12'h100 + 12'(16 * s), {5'h0, 11'(c.switch_line[s]), 5'h0, 11'(c.lines[s])});
      set_op(4 * s + 1, 1, 12'h104 + 12'(16 * s), 32'(c.half[s]));
      set_op(4 * s + 2, 1, 12'h108 + 12'(16 * s), 32'(c.open[s]));
      set_op(4 * s + 3, 1, 12'h10C + 12'(16 * s), 32'(c.length[s]));
    end
    run_plain(16);
  endtask

  task automatic write_outputs(xpt_config c);
    for (int o = 0; o < OUTPUTS; o++)
      set_op(o, 1, 12'(4 * o), output_value(c, o));
    run_plain(16);
  endtask

  // Wait until a commit issued now would load away from the windows
  task automatic wait_commit_quiet();
    xpt_config next;
    next = registers.pending();
    forever begin
      @(posedge hclk);
      if ($realtime > host.busy_may_until && host.commit_quiet(next, genlock, cycle))
        break;
    end
  endtask

  // Write COMMIT or CLEAR at a time that leaves no order open
  task automatic commit(bit do_commit = 1, bit do_clear = 0);
    xpt_config next;
    string problem;
    next = registers.pending();
    forever begin
      @(posedge hclk);
      if ($realtime > host.busy_may_until && (!do_commit || host.commit_quiet(next, genlock, cycle)))
        break;
    end
    set_op(0, 1, 12'h200, {30'h0, do_clear, do_commit});
    set_op(1, 0, 12'h200, '0);
    set_op(2, 0, 12'h204, '0);

    // Pass the command to the model as its data phase ends, before the core steps on
    fork
      ahb_run(3);
      begin
        @(u_ahb.first_done);
        problem = host.commit_result(next, do_commit, do_clear, u_ahb.result_error[0], u_ahb.result_waits[0],
                                     u_ahb.result_time[0], u_ahb.result_cycle[0]);
        if (problem != "")
          fail(problem);
      end
    join

    // Read BUSY and STATUS in the transfers right behind it, which show whether a handshake started
    for (int k = 1; k < 3; k++) begin
      if (u_ahb.result_error[k] || u_ahb.result_waits[k] != 0)
        fail($sformatf("read of %03h behind COMMIT or CLEAR: response %s with %0d wait states, expected OKAY with none",
                       u_ahb.op_address[k], u_ahb.result_error[k] ? "ERROR" : "OKAY", u_ahb.result_waits[k]));
      problem = host.read_problem(u_ahb.op_address[k], u_ahb.result_rdata[k], u_ahb.result_time[k]);
      if (problem != "")
        fail({problem, " (read behind COMMIT or CLEAR)"});
    end
  endtask

  // Pulse the AHB reset and check that the slave holds HREADYOUT low meanwhile
  // Without end_reset, hresetn is still low on return, at a falling edge of hclk.
  task automatic host_reset(int length, bit end_reset = 1);
    @(negedge hclk);
    #(HCLK_PERIOD * 0.3);
    hresetn = 0;
    registers.reset();
    model.host_reset();
    host.busy_must_until = $realtime;
    host.busy_may_until = $realtime + real'(length + 24) * HCLK_PERIOD;
    repeat (length) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b0)
        fail("HREADYOUT is high while hresetn is low");
    end
    if (end_reset)
      hresetn = 1;
  endtask

  // Note the time of the latest core_clk edge
  realtime core_edge_at = 0;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  // Give the time from the hclk edge that comes ahead cycles after now to the next core_clk edge, in core periods
  function automatic real core_phase(int ahead);
    real lag;
    lag = ($realtime + real'(ahead) * HCLK_PERIOD - core_edge_at) / core_period;
    lag = lag - $floor(lag);
    return (lag == 0.0) ? 0.0 : 1.0 - lag;
  endfunction
