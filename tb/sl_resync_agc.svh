  // gain codes, strobe and AGC_REPORTs against the cycle model of the code loads
  // The cycle in which a result becomes ready is not seen at the ports. Each check therefore tries every ready
  // cycle in a window that the run derives from the slot timing, and passes when one of them explains every
  // cycle of strobe and codes and every AGC_REPORT exactly.
  typedef struct {
    longint ready_low;
    longint ready_high;
    int     level [4];
    int     target;
  } agc_result_t;

  localparam real INSTANT_CYCLES_NS = 2.0 * LANE_PERIOD;

  agc_loads_t agc_loads;
  bit         agc_failed;
  longint     agc_checked;
  longint     agc_last_take;
  longint     agc_last_ready;

  // CTRL[2] and cfg_gain_wr as the unit sees them, from the CONFIG words sent since the last reset
  bit          ctrl_change [longint];
  bit          ctrl_value [longint];
  logic [31:0] gain_pulse [longint];
  bit          ctrl_start;

  function automatic void agc_inputs(input longint from);
    ctrl_change.delete();
    ctrl_value.delete();
    gain_pulse.delete();
    ctrl_start = 1'b0;
    foreach (config_log[i]) begin
      longint effect;
      effect = config_log[i].cycle + 2;
      if (config_log[i].word0[47:40] == REG_CTRL) begin
        if (effect <= from) begin
          ctrl_start = config_log[i].word0[2];
        end else begin
          ctrl_change[effect] = 1'b1;
          ctrl_value[effect] = config_log[i].word0[2];
        end
      end else if (config_log[i].word0[47:40] == REG_AGC_GAIN) begin
        gain_pulse[effect] = config_log[i].word0[31:0];
      end
    end
  endfunction

  // the model over cycles from to upto - 1, with a result ready from cycle ready (none when ready is 0); returns the
  // first cycle that disagrees with the ports, or upto
  function automatic longint agc_replay(inout agc_loads_t loads, inout timed_words_t arrivals [$],
                                        inout bit measure_only, input longint from, input longint upto,
                                        input longint ready, input agc_result_t result, output string why);
    for (longint c = from; c < upto; c++) begin
      logic [32:0] seen;
      if (!u_rf.trace.exists(c)) begin
        why = "no port values recorded";
        return c;
      end
      seen = u_rf.trace[c];
      if (seen !== {loads.strobe, loads.codes}) begin
        why = $sformatf("strobe %b codes %h, model strobe %b codes %h", seen[32], seen[31:0], loads.strobe,
                        loads.codes);
        return c;
      end
      if (ctrl_change.exists(c)) begin
        measure_only = ctrl_value[c];
      end
      agc_loads_cycle(loads, gain_pulse.exists(c), gain_pulse.exists(c) ? gain_pulse[c] : 32'd0, measure_only,
                      ready != 0 && c == ready - 1, result.level, result.target);

      // report_valid in cycle c + 1, first word on pkt_out three cycles later
      if (loads.report_valid) begin
        logic [63:0] words [2];
        words[0] = {8'h84, 8'd2, 16'd0, loads.codes};
        for (int a = 0; a < 4; a++) begin
          words[1][16 * a +: 16] = 16'(loads.report_level[a]);
        end
        if (arrivals.size() == 0 || arrivals[0].cycle != c + 4) begin
          why = $sformatf("AGC_REPORT due in cycle %0d, first one seen %0d", c + 4,
                          arrivals.size() == 0 ? -1 : arrivals[0].cycle);
          return c;
        end
        if (arrivals[0].word0 !== words[0] || arrivals[0].word1 !== words[1]) begin
          why = $sformatf("AGC_REPORT in cycle %0d %h %h, model %h %h", c + 4, arrivals[0].word0, arrivals[0].word1,
                          words[0], words[1]);
          return c;
        end
        void'(arrivals.pop_front());
        agc_last_take = c;
      end
      if (arrivals.size() != 0 && arrivals[0].cycle <= c + 4) begin
        why = $sformatf("AGC_REPORT %h in cycle %0d that the model does not send", arrivals[0].word0,
                        arrivals[0].cycle);
        return c;
      end
    end
    return upto;
  endfunction

  // checks every cycle from the last check to upto - 1, with at most one result
  // The candidates share the model without a result up to the cycle before their ready cycle, which moves one cycle
  // per candidate, so the search costs a few replays of the window.
  function automatic void check_agc(input longint upto, input bit with_result, input agc_result_t result);
    agc_loads_t   prefix_loads;
    timed_words_t prefix_arrivals [$];
    bit           prefix_bit;
    longint       low;
    longint       reached;
    longint       best;
    longint       key;
    bit           found;
    string        why;
    string        best_why;

    // after a failure the model no longer knows the state, so the later checks are left out
    if (agc_failed) begin
      return;
    end
    agc_failed = 1'b1;
    if (agc_checked < 0) begin
      void'(u_rf.trace.first(agc_checked));
    end
    agc_inputs(agc_checked);
    prefix_loads = agc_loads;
    prefix_arrivals = agc_arrivals;
    prefix_bit = ctrl_start;
    low = with_result ? result.ready_low : upto + 1;
    if (low <= agc_checked) begin
      low = agc_checked + 1;
    end
    reached = agc_replay(prefix_loads, prefix_arrivals, prefix_bit, agc_checked, low - 1, 0, result, why);
    if (reached < low - 1) begin
      fail($sformatf("gain codes, cycle %0d: %s", reached, why));
      return;
    end

    // every ready cycle of the window, until one explains the ports
    if (with_result) begin
      found = 1'b0;
      best = -1;
      for (longint ready = low; ready <= result.ready_high; ready++) begin
        agc_loads_t   loads;
        timed_words_t arrivals [$];
        bit           measure_only;
        loads = prefix_loads;
        arrivals = prefix_arrivals;
        measure_only = prefix_bit;
        agc_last_take = -1;
        reached = agc_replay(loads, arrivals, measure_only, ready - 1, upto, ready, result, why);
        if (reached >= upto && agc_last_take >= 0) begin
          prefix_loads = loads;
          prefix_arrivals = arrivals;
          agc_last_ready = ready;
          found = 1'b1;
          break;
        end
        if (reached > best) begin
          best = reached;
          best_why = why;
        end
        reached = agc_replay(prefix_loads, prefix_arrivals, prefix_bit, ready - 1, ready, 0, result, why);
        if (reached < ready) begin
          break;
        end
      end
      if (!found) begin
        fail($sformatf("gain codes: no ready cycle from %0d to %0d explains the ports, best reaches cycle %0d: %s",
                       low, result.ready_high, best, best_why));
        agc_last_take = -1;
        return;
      end
    end
    agc_failed = 1'b0;
    agc_loads = prefix_loads;
    agc_arrivals = prefix_arrivals;
    agc_checked = upto;
    while (u_rf.trace.first(key) && key < upto) begin
      u_rf.trace.delete(key);
    end
  endfunction

  function automatic agc_result_t slot_result(input longint origin, input longint low, input longint high,
                                              input int target);
    agc_result_t result;
    u_rf.measure(origin, result.level);
    result.ready_low = low;
    result.ready_high = high;
    result.target = target;
    return result;
  endfunction

  task automatic wait_instant(input longint count);
    while (written_estimate($realtime) < count) begin
      #(50.0);
    end
  endtask

  // a new slot origin a little ahead of the instants now written
  task automatic restart_slot(output longint origin);
    origin = written_estimate($realtime) + 60;
    at_posedge();
    u_l1.send_config(REG_SLOT_START, 32'(origin));
  endtask

  // a run of AGC_GAIN writes, one per cycle, that keeps a write pending from before ready_low until after
  // ready_high, followed by the tail words. With the last burst word in cycle w and an odd count, the last write
  // loads in cycle w + 3 and a waiting result is taken in cycle w + 5, two cycles after tail word 2.
  task automatic gain_burst(input longint ready_low, input longint ready_high, input logic [63:0] tail [$],
                            output longint take);
    int count;
    count = int'(ready_high - ready_low) + 41;
    count = count | 1;
    wait (cycle >= ready_low - 24);
    at_posedge();
    for (int i = 0; i < count; i++) begin
      u_l1.send_config(REG_AGC_GAIN, 32'(random64()));
    end
    foreach (tail[i]) begin
      u_l1.send_config(int'(tail[i][47:40]), tail[i][31:0]);
    end
    take = cycle + count + 4;
  endtask

  function automatic logic [63:0] config_word(input int address, input logic [31:0] value);
    return {8'h01, 8'd1, 8'(address), 8'd0, value};
  endfunction

  localparam int MEASURE_TARGET = 430;
  localparam int PAD_GAINS = 16'h3232;

  // the scenario's take must fall where its CTRL or gain word was aimed
  function automatic void expect_take(input longint wanted, input string what);
    if (agc_failed) begin
      return;
    end
    if (agc_last_take != wanted) begin
      fail($sformatf("%s: result taken in cycle %0d, the run aimed at %0d", what, agc_last_take, wanted));
    end else begin
      note($sformatf("%s: result taken in cycle %0d", what, agc_last_take));
    end
  endfunction

  // CTRL[2] set and cleared inside a window, results behind gain writes, the register changing in and after the
  // take cycle, the AGC off with the bit set, and a core reset with the bit set
  task automatic run_measure_only();
    agc_result_t result;
    longint first_origin;
    longint first_ready;
    longint origin;
    longint ready;
    longint take;
    longint sent;
    logic [63:0] tail [$];
    int starts;

    lanes_random();
    power_up();
    agc_cycle_model = 1'b1;
    agc_failed = 1'b0;
    agc_loads_reset(agc_loads);
    agc_checked = -1;
    configure(2, MEASURE_TARGET, PAD_GAINS, 32'h60606060);
    starts = u_phy.link_starts;
    first_origin = random_range(0, 40);
    start_slot(starts, int'(first_origin), 1'b0);
    link_quiet = 1'b1;

    // bit clear: the slot's result loads as in release 1.0, and its strobe gives the slot timing
    wait_instant(first_origin + 1230);
    check_agc(cycle - 2, 1'b1, slot_result(first_origin, agc_checked + 1, cycle - 6, MEASURE_TARGET));
    first_ready = agc_last_ready;
    expect_take(first_ready, "bit clear, no write");

    // bit set in the middle of the window
    restart_slot(origin);
    ready = first_ready + longint'($floor(real'(origin - first_origin) * INSTANT_CYCLES_NS / period_ns + 0.5));
    wait_instant(origin + 700);
    at_posedge();
    u_l1.send_config(REG_CTRL, 32'd6);
    wait_instant(origin + 1230);
    check_agc(cycle - 2, 1'b1, slot_result(origin, ready - 8, ready + 8, MEASURE_TARGET));
    expect_take(agc_last_ready, "bit set in the window");

    // bit cleared in the middle of the window
    restart_slot(origin);
    ready = first_ready + longint'($floor(real'(origin - first_origin) * INSTANT_CYCLES_NS / period_ns + 0.5));
    wait_instant(origin + 700);
    at_posedge();
    u_l1.send_config(REG_CTRL, 32'd2);
    wait_instant(origin + 1230);
    check_agc(cycle - 2, 1'b1, slot_result(origin, ready - 8, ready + 8, MEASURE_TARGET));
    expect_take(agc_last_ready, "bit cleared in the window");

    // bit set, a result behind a burst of writes, and a write whose pulse falls in the take cycle
    restart_slot(origin);
    ready = first_ready + longint'($floor(real'(origin - first_origin) * INSTANT_CYCLES_NS / period_ns + 0.5));
    at_posedge();
    u_l1.send_config(REG_CTRL, 32'd6);
    tail = '{config_word(REG_LOOP_GAINS, PAD_GAINS), config_word(REG_LOOP_GAINS, PAD_GAINS),
             config_word(REG_AGC_GAIN, 32'h1a2b3c4d)};
    gain_burst(ready - 8, ready + 8, tail, take);
    wait_instant(origin + 1230);
    check_agc(cycle - 2, 1'b1, slot_result(origin, ready - 8, ready + 8, MEASURE_TARGET));
    expect_take(take, "bit set, result behind writes");

    // bit cleared by a CTRL word two cycles before the take, which counts
    restart_slot(origin);
    ready = first_ready + longint'($floor(real'(origin - first_origin) * INSTANT_CYCLES_NS / period_ns + 0.5));
    tail = '{config_word(REG_LOOP_GAINS, PAD_GAINS), config_word(REG_LOOP_GAINS, PAD_GAINS),
             config_word(REG_CTRL, 32'd2)};
    gain_burst(ready - 8, ready + 8, tail, take);
    wait_instant(origin + 1230);
    check_agc(cycle - 2, 1'b1, slot_result(origin, ready - 8, ready + 8, MEASURE_TARGET));
    expect_take(take, "bit cleared by a CTRL word two cycles before the take");

    // bit set by a CTRL word one cycle before the take, which does not count
    restart_slot(origin);
    ready = first_ready + longint'($floor(real'(origin - first_origin) * INSTANT_CYCLES_NS / period_ns + 0.5));
    tail = '{config_word(REG_LOOP_GAINS, PAD_GAINS), config_word(REG_LOOP_GAINS, PAD_GAINS),
             config_word(REG_LOOP_GAINS, PAD_GAINS), config_word(REG_CTRL, 32'd6)};
    gain_burst(ready - 8, ready + 8, tail, take);
    wait_instant(origin + 1230);
    check_agc(cycle - 2, 1'b1, slot_result(origin, ready - 8, ready + 8, MEASURE_TARGET));
    expect_take(take, "bit set by a CTRL word one cycle before the take");

    // AGC off with the bit set: no result and no report, and writes load as usual
    at_posedge();
    u_l1.send_config(REG_CTRL, 32'd4);
    restart_slot(origin);
    wait_instant(origin + 700);
    at_posedge();
    u_l1.send_config(REG_AGC_GAIN, 32'h0f1e2d3c);
    wait_instant(origin + 1300);
    check_agc(cycle - 2, 1'b0, result);

    // core reset with the bit set, in the middle of a window
    at_posedge();
    u_l1.send_config(REG_CTRL, 32'd6);
    restart_slot(origin);
    wait_instant(origin + 700);
    check_agc(cycle - 2, 1'b0, result);
    link_quiet = 1'b0;
    starts = u_phy.link_starts;
    core_reset_at(cycle + 4, RESET_MIN_NS);
    wait (!in_reset);
    agc_loads_reset(agc_loads);
    config_log.delete();
    agc_checked = -1;
    u_rf.trace.delete();

    // after the reset a measurement loads codes again
    configure(2, MEASURE_TARGET, PAD_GAINS, 32'h70707070);
    origin = random_range(0, 40);
    start_slot(starts, int'(origin), 1'b0);
    wait_instant(origin + 1230);
    check_agc(cycle - 2, 1'b1, slot_result(origin, agc_checked + 1, cycle - 6, MEASURE_TARGET));
    expect_take(agc_last_ready, "bit clear after reset");
    if (agc_loads.codes == 32'h70707070) begin
      fail("the measurement after reset loaded no codes");
    end
    drain();
    finish_run();
  endtask
