// Checks of the AHB side against the register and status model
class xpt_host;
  xpt_model model;
  xpt_registers registers;
  real hclk_period;
  real core_period;
  int hclk_in_core;
  realtime busy_must_until;
  realtime busy_may_until;
  int reads_checked;
  int commits_done;

  function new(xpt_model core_model, xpt_registers register_file, real hclk_value, real core_value);
    model = core_model;
    registers = register_file;
    hclk_period = hclk_value;
    core_period = core_value;
    hclk_in_core = int'($ceil(hclk_value / core_value));
    busy_must_until = 0;
    busy_may_until = 0;
    reads_checked = 0;
    commits_done = 0;
  endfunction

  // Judge a read of a status register against the core's status over the synchronizer delay
  function string status_problem(logic [11:0] address, logic [31:0] value, realtime at);
    logic [31:0] must[5];
    logic [31:0] may[5];
    logic [31:0] low;
    logic [31:0] high;
    bit busy_must;
    bit busy_may;
    model.status_window(at - 5.0 * hclk_period - 3.0 * core_period, at, must, may);
    busy_must = (at <= busy_must_until);
    busy_may = (at <= busy_may_until);
    case (address)
      12'h200: begin
        low = {31'h0, busy_must};
        high = {31'h0, busy_may};
      end
      12'h204: begin
        low = {29'h0, must[2][2:1], busy_must};
        high = {29'h0, may[2][2:1], busy_may};
      end
      12'h208: begin
        low = must[0];
        high = may[0];
      end
      12'h20C: begin
        low = must[1];
        high = may[1];
      end
      12'h210: begin
        low = must[3];
        high = may[3];
      end
      default: begin
        low = must[4];
        high = may[4];
      end
    endcase
    if ((value & ~high) != 0 || (low & ~value) != 0)
      return $sformatf("read %03h gave %08h; bits that must be set %08h, bits that may be set %08h", address, value,
                       low, high);
    return "";
  endfunction

  function string read_problem(logic [11:0] address, logic [31:0] value, realtime at);
    if (registers.is_status(address))
      return status_problem(address, value, at);
    if (value !== registers.read(address))
      return $sformatf("read %03h gave %08h, expected %08h", address, value, registers.read(address));
    return "";
  endfunction

  // Check transfers that must complete with OKAY and no wait state, and apply their writes
  // A transfer to the other slave of the bus is only checked for its response.
  function string check_plain(int count, bit other[16], bit write[16], logic [11:0] address[16],
                              logic [31:0] wdata[16], logic [31:0] rdata[16], bit error[16], int waits[16],
                              realtime at[16]);
    string problem;
    for (int k = 0; k < count; k++) begin
      if (error[k] || waits[k] != 0)
        return $sformatf("%s of %03h%s: response %s with %0d wait states, expected OKAY with none",
                         write[k] ? "write" : "read", address[k], other[k] ? " at the other slave" : "",
                         error[k] ? "ERROR" : "OKAY", waits[k]);
      if (other[k])
        continue;
      if (write[k]) begin
        registers.write(address[k], wdata[k]);
      end else begin
        problem = read_problem(address[k], rdata[k], at[k]);
        if (problem != "")
          return problem;
        reads_checked++;
      end
    end
    return "";
  endfunction

  // Judge the response to COMMIT or CLEAR and pass an accepted one to the model
  function string commit_result(xpt_config next, bit do_commit, bit do_clear, bit error, int waits, realtime at,
                                longint cycle);
    logic [31:0] must[5];
    logic [31:0] may[5];
    model.status_window(at - 5.0 * hclk_period - 3.0 * core_period, at, must, may);
    if (must[2][2]) begin
      if (!error)
        return "COMMIT or CLEAR while the core is in reset completed with OKAY, expected ERROR";
      if (waits != 2)
        return $sformatf("COMMIT or CLEAR while the core is in reset: ERROR after %0d cycles, expected one wait state and the two-cycle ERROR", waits);
      return "";
    end
    if (error && !may[2][2])
      return "COMMIT or CLEAR got ERROR while the core is out of reset";
    if (error)
      return "";
    if (waits != 0)
      return $sformatf("COMMIT with BUSY low took %0d wait states", waits);
    accept_commit(next, do_commit, do_clear, at, cycle);
    return "";
  endfunction

  function void accept_commit(xpt_config next, bit do_commit, bit do_clear, realtime at, longint cycle);
    model.commit(cycle, next, do_commit, do_clear, hclk_in_core);
    busy_must_until = at + 1.5 * hclk_period;
    busy_may_until = at + 11.0 * core_period + 20.0 * hclk_period;
    commits_done++;
  endfunction

  // Tell whether a commit issued now loads away from every window and line strobe
  // Look extra cycles further ahead where a second commit waits for this one's handshake.
  function bit commit_quiet(xpt_config next, xpt_genlock genlock, longint cycle, longint extra = 0);
    xpt_slot copy;
    xpt_config configs[2];
    longint horizon;
    if (model.core_in_reset())
      return 1;
    configs[0] = model.shadow;
    configs[1] = next;
    horizon = 3 * hclk_in_core + 8 + 3 * hclk_in_core + 3 + 72 + extra;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        copy = new();
        copy.n = model.slots[s].n;
        copy.seen = model.slots[s].seen;
        copy.count = model.slots[s].count;
        copy.trigger = model.slots[s].trigger;
        copy.trigger_count = model.slots[s].trigger_count;
        copy.trigger_open = model.slots[s].trigger_open;
        copy.open_left = model.slots[s].open_left;
        copy.is_open = model.slots[s].is_open;
        copy.load(configs[k].lines[s], configs[k].switch_line[s], configs[k].half[s], configs[k].open[s],
                  configs[k].length[s]);
        if (copy.is_open)
          return 0;
        for (longint t = cycle + 1; t <= cycle + horizon; t++) begin
          copy.step(genlock.line_strobe(s, t), genlock.frame_strobe(s, t));
          if (copy.is_open || copy.closed_now || genlock.line_strobe(s, t))
            return 0;
        end
      end
    end
    return 1;
  endfunction
endclass
