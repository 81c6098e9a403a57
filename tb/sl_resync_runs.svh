  // reset pulses timed against the core clock
  task automatic core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // the domain enters reset at the edge that ends the given cycle
  task automatic core_reset_at(input longint target, input real length_ns);
    wait (cycle >= target - 1);
    #(period_ns / 4.0);
    core_reset(length_ns);
  endtask

  task automatic lane_reset(input int lane, input real length_ns);
    lane_rst_n[lane] = 1'b0;
    #(length_ns);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic expect_link_down();
    real start;
    start = $realtime;
    while (sync_n !== 4'b0000 && $realtime - start < 2000.0) begin
      #(LANE_PERIOD / 2.0);
    end
    if (sync_n !== 4'b0000) begin
      fail($sformatf("not every SYNC~ fell after the link was disturbed (%b)", sync_n));
    end
    link_lost();
  endtask

  task automatic relink(input int starts_before);
    wait_link(starts_before);
    #(300.0 * LANE_PERIOD);
  endtask

  function automatic schedule_t four_peers(input int tag, input logic [13:0] mask [4], input int n_re, inout bit used [128]);
    schedule_t schedule;
    schedule.tag = tag;
    schedule.count = 4;
    for (int e = 0; e < 4; e++) begin
      schedule.entries[e] = make_entry(pick_peer(used), 1'b1, mask[e], n_re);
      make_channel(schedule.entries[e].peer);
    end
    return schedule;
  endfunction

  // four peers started in one slot, DMRS in symbols 1 and 3, FFT always ready
  task automatic run_workload();
    schedule_t schedule;
    logic [13:0] mask [4];
    bit used [128];
    int starts;

    // antenna 0 at full scale, so the filter saturates where its taps overshoot
    for (int a = 0; a < 4; a++) begin
      amplitude_shift[a] = a;
      mask[a] = (a % 2 == 0) ? 14'b00000000001100 : 14'b00000000001010;
    end
    lanes_random();
    power_up();
    configure(3, 560, 16'h2222, 32'h80808080);
    schedule = four_peers(8'h11, mask, random_range(24, 48), used);
    schedule.entries[0].word_a.frac = 5'd16;
    u_l1.send_schedule(schedule);
    starts = u_phy.link_starts;
    start_slot(starts, random_range(0, 40), 1'b1);
    link_quiet = 1'b1;

    wait_passes(12);
    drain();
    expect_status(1, 1'b1, 3);
    drain();
    finish_run();
  endtask

  // loop filters, per-antenna sums, the update race of the next pass and a full report queue
  task automatic run_estimator();
    schedule_t schedule;
    logic [13:0] mask [4];
    bit used [128];
    int starts;
    int peer;
    real pi;

    pi = 3.14159265358979323846;
    lanes_random();
    power_up();
    configure(3, 420, 16'h4141, 32'h40404040);
    mask[0] = 14'b00000000001110;
    mask[1] = 14'b00000000000110;
    mask[2] = 14'b00000000000110;
    mask[3] = 14'b00000000001100;
    schedule = four_peers(8'h21, mask, 40, used);

    // a frequency step between DMRS symbols 2 and 3
    peer = schedule.entries[0].peer;
    channel[peer].rotation = 0.25;
    channel[peer].step_symbol = 3;
    channel[peer].rotation_step = 0.9;

    // antennas in antiphase, whose sum over antennas is near zero
    peer = schedule.entries[1].peer;
    for (int a = 0; a < 4; a++) begin
      channel[peer].phase[a] = 0.4 + ((a % 2 == 1) ? pi : 0.0);
      channel[peer].gain[a] = 4;
    end

    // allocation centred on subcarrier +500 with a timing step between the DMRS symbols
    peer = schedule.entries[2].peer;
    schedule.entries[2].k_centre = 500;
    channel[peer].slope = -2.0 * pi * 0.8 / 1024.0;
    channel[peer].step_symbol = 2;
    channel[peer].slope_step = -2.0 * pi * 1.0 / 1024.0;

    u_l1.send_schedule(schedule);

    // the first seven DMRS jobs are returned so that each update lands just before the peer's next pass
    u_fft.next_pass_offsets = '{26, 14, 1, 20, 8, 3, -4};
    u_fft.stalls.push_back('{schedule.entries[3].peer, 3, 4000, 40});

    // the L1 controller stops taking reports: one is in the output stage, eight wait and the rest are dropped
    u_l1.out_hold = 1'b1;
    queue_hold = 1'b1;
    queue_capacity = 9;
    queue_held = 0;

    starts = u_phy.link_starts;
    start_slot(starts, random_range(0, 40), 1'b1);
    link_quiet = 1'b1;

    wait_passes(12);
    wait (u_fft.jobs.size() == 0);
    wait_cycles(100);
    expect_status(1, 1'b1, 0);
    wait_cycles(100);
    u_l1.out_hold = 1'b0;
    queue_hold = 1'b0;
    status_waiting = 1'b0;
    wait (u_l1.received >= 9);
    drain();
    expect_status(1, 1'b1, 3);
    drain();
    finish_run();
  endtask

  // FFT back-pressure beyond and within what a symbol absorbs, and an overtaken pass
  task automatic run_stalls();
    schedule_t schedule;
    logic [13:0] mask [4];
    bit used [128];
    int starts;
    longint pass_period;
    longint window;
    longint absorbed;
    longint needed;
    pass_t victim;

    lanes_random();
    power_up();
    configure(3, 500, 16'h3333, 32'h20202020);
    mask[0] = 14'b00000000011110;
    mask[1] = 14'b00000000010100;
    mask[2] = 14'b00000000010100;
    mask[3] = 14'b00000000001110;
    schedule = four_peers(8'h31, mask, 24, used);
    u_l1.send_schedule(schedule);
    starts = u_phy.link_starts;
    start_slot(starts, random_range(0, 40), 1'b1);
    link_quiet = 1'b1;

    // the absorbed stall follows from the pass period seen in symbol 1 and the store window
    wait_passes(2);
    pass_period = u_fft.first_cycle_of(1, 1) - u_fft.first_cycle_of(1, 0);
    window = longint'($floor(real'(1639 - 3 * TAPS / 2) * 2.0 * LANE_PERIOD / period_ns));
    absorbed = window - 1 - 3 * pass_period;
    note($sformatf("pass period %0d cycles, store window %0d cycles, largest absorbed stall %0d cycles", pass_period,
                   window, absorbed));

    // symbol 2: beyond the absorbed stall, so its last pass is skipped
    u_fft.stalls.push_back('{schedule.entries[0].peer, 2, 200, int'(absorbed) + 3});
    u_fft.skips_allowed = 1;

    // symbol 3: within it, and the last pass then stalls until the writer overtakes it
    u_fft.stalls.push_back('{schedule.entries[0].peer, 3, 200, int'(absorbed) - 1});
    wait (u_fft.in_pass && u_fft.pass.symbol == 3 && u_fft.pass.entry == 3);
    needed = slot_origin + sym_start(3) + longint'(peer_word_a[schedule.entries[3].peer].int_offset) + 16 + 4088;
    needed = needed - written_estimate($realtime) + 6;
    victim = u_fft.pass;
    u_fft.overtaken_expected.push_back(victim);
    u_fft.forgive_pass();
    u_fft.stalls.push_back('{victim.peer, 3, 40, int'(real'(needed) * 2.0 * LANE_PERIOD / period_ns)});

    // symbol 4: the overtaken peer is not held back by its bad job
    wait_passes(4 + 3 + 4 + 4);
    drain();
    expect_status(1, 1'b1, 3);
    drain();
    finish_run();
  endtask

  // loss of sync, lane reset and realignment, with peer reuse after the slot restarts
  task automatic run_link();
    schedule_t schedule;
    bit used [128];
    int starts;
    int origin;
    int peer_a;
    int peer_b;
    longint target;
    logic [63:0] status;

    lanes_random();
    power_up();
    configure(3, 450, 16'h2323, 32'h60606060);
    schedule.tag = 8'h41;
    schedule.count = 2;
    peer_a = pick_peer(used);
    peer_b = pick_peer(used);
    schedule.entries[0] = make_entry(peer_a, 1'b1, 14'b00000000000010, 16);
    schedule.entries[1] = make_entry(peer_b, 1'b1, 14'b00000000000010, 16);
    make_channel(peer_a);
    make_channel(peer_b);
    u_l1.send_schedule(schedule);
    u_fft.ready_percent = 70;
    u_fft.dmrs_gap_percent = 20;
    u_l1.out_ready_percent = 60;
    u_l1.gap_percent = 30;
    starts = u_phy.link_starts;
    origin = random_range(0, 40);
    start_slot(starts, origin, 1'b1);
    link_quiet = 1'b1;

    // a stray control character in an instant that the passes read, and single code errors before them
    ctrl_errors.push_back('{2, link_first_sample + origin + sym_start(1) + 100, 0});
    model_ctrl_errors[2] = 1;
    for (int i = 0; i < 3; i++) begin
      target = 2 * (link_first_sample + origin + 1400 + 200 * i) + u_phy.lane_skew[1];
      wait (u_phy.tx_count >= target);
      u_phy.code_error_cycles[1] = 1;
    end
    wait_passes(2);
    drain();

    // lane 2 reset in mid-traffic: every lane must restart and realign on one multiframe
    link_quiet = 1'b0;
    starts = u_phy.link_starts;
    #(real'(random_range(0, 80)));
    lane_reset(2, RESET_MIN_NS + 7.0);
    expect_link_down();
    // the continued peer comes first, so the restarted one waits for the start walk to pass it
    schedule.tag = 8'h42;
    schedule.entries[0] = schedule.entries[1];
    schedule.entries[0].start = 1'b0;
    schedule.entries[1] = make_entry(peer_a, 1'b1, 14'b00000000000010, 16);
    schedule.entries[1].word_a.int_offset = 9'sd90;
    u_l1.send_schedule(schedule);
    origin = random_range(0, 40);
    start_slot(starts, origin, 1'b1);
    #(100.0 * LANE_PERIOD);
    link_quiet = 1'b1;
    wait_passes(4);
    drain();

    // code errors on lane 1 until it loses sync
    link_quiet = 1'b0;
    starts = u_phy.link_starts;
    u_phy.code_error_cycles[1] = 6;
    expect_link_down();
    schedule.tag = 8'h43;
    schedule.count = 0;
    u_l1.send_schedule(schedule);
    origin = random_range(0, 40);
    start_slot(starts, origin, 1'b1);
    #(100.0 * LANE_PERIOD);
    link_quiet = 1'b1;
    wait (u_rf.measurement_origin.size() == 0);
    drain();

    // code errors counted on lane 1 depend on how the receiver's disparity recovers, so they are read separately
    expect_status(1, 1'b1, 3);
    status_reports[$].mask[2][15:8] = 8'h00;
    drain();
    status = u_l1.last_status[2];
    if (status[15:8] < 3 || status[15:8] > 12) begin
      fail($sformatf("lane 1 code errors %0d, expected 3 single errors and a burst of six cycles", status[15:8]));
    end
    finish_run();
  endtask

  // a small slot schedule of two peers, DMRS in symbol 1 of the first
  function automatic schedule_t two_peers(input int tag, inout bit used [128]);
    schedule_t schedule;
    schedule.tag = tag;
    schedule.count = 2;
    schedule.entries[0] = make_entry(pick_peer(used), 1'b1, 14'b00000000000010, 16);
    schedule.entries[1] = make_entry(pick_peer(used), 1'b1, 14'b00000000000000, 16);
    make_channel(schedule.entries[0].peer);
    make_channel(schedule.entries[1].peer);
    return schedule;
  endfunction

  // the access in the first cycle after a core reset: a STATUS request and a gain write
  task automatic first_access();
    wait (core_rst_n === 1'b1);
    expect_status(0, 1'b0, 0);
    u_l1.send_config(REG_AGC_GAIN, 32'(random64()));
  endtask

  // each reset alone and all together at the minimum length, in mid-traffic and against every cycle of a transfer
  task automatic run_resets();
    schedule_t schedule;
    bit used [128];
    int starts;
    longint target;
    int length;

    // random start state: the run's plusargs randomize every register and memory, and every reset falls together
    // at once for the minimum length
    lanes_random();
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    #0.1;
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    model_reset();
    configure(3, 480, 16'h3232, 32'h70707070);
    schedule = two_peers(8'h51, used);
    u_l1.send_schedule(schedule);
    starts = u_phy.link_starts;
    start_slot(starts, random_range(0, 40), 1'b1);
    link_quiet = 1'b1;

    // core reset during an FFT stall, with the DMRS elements of the first pass half sent
    u_fft.dmrs_latency = 2000;
    wait_passes(1);
    target = cycle;
    u_fft.stalls.push_back('{schedule.entries[1].peer, 1, 1990, 100});
    link_quiet = 1'b0;
    core_reset_at(target + 2032, RESET_MIN_NS);
    first_access();
    u_fft.dmrs_latency = 200;
    wait_cycles(40);

    // pkt_in: the reset falls on every word of a CONFIG and of a two-entry SCHEDULE, and one cycle either side
    for (int kind = 0; kind < 2; kind++) begin
      length = (kind == 0) ? 1 : 9;
      for (int j = -1; j <= length; j++) begin
        at_posedge();
        if (kind == 0) begin
          u_l1.send_config(REG_AGC_GAIN, 32'(random64()));
        end else begin
          u_l1.send_schedule(two_peers(8'h60 + j, used));
        end
        core_reset_at(cycle + 1 + j, RESET_MIN_NS);
        first_access();
        wait_cycles(30);
      end
    end

    // pkt_out: the reset falls on every word of a STATUS packet
    for (int j = 0; j < 4; j++) begin
      int sent;
      at_posedge();
      sent = u_l1.packets_sent;
      expect_status(0, 1'b0, 0);
      wait (u_l1.packets_sent > sent);
      u_l1.cut_words = 0;
      core_reset_at(u_l1.last_word_cycle + 4 + j, RESET_MIN_NS);
      if (j < 3 && u_l1.cut_words != j + 1) begin
        fail($sformatf("reset on word %0d of a STATUS packet leaves %0d words taken", j, u_l1.cut_words));
      end
      first_access();
      wait_cycles(30);
    end

    // each lane alone in mid-traffic, one with its clock stopped and one shorter than a lane cycle
    starts = u_phy.link_starts;
    relink(starts);
    for (int n = 0; n < 4; n++) begin
      starts = u_phy.link_starts;
      if (n == 2) begin
        u_phy.lane_run[2] = 1'b0;
        #(50.0);
        lane_reset(2, RESET_MIN_NS + 7.0);
        #(300.0);
        u_phy.lane_run[2] = 1'b1;
      end else begin
        lane_reset(n, (n == 1) ? 3.0 : RESET_MIN_NS);
      end
      expect_link_down();
      relink(starts);
    end

    // lane 3 reset against each core cycle of one lane cycle, which covers every step of the pointer crossings
    for (int k = 0; k < 9; k++) begin
      starts = u_phy.link_starts;
      @(posedge rx_clk[3]);
      #(real'(k) * period_ns + 0.2);
      lane_reset(3, RESET_MIN_NS);
      expect_link_down();
      relink(starts);
    end

    // all resets together at the minimum length in mid-traffic, then a slot whose samples show the lanes in step
    starts = u_phy.link_starts;
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    configure(3, 480, 16'h3232, 32'h70707070);
    schedule = two_peers(8'h52, used);
    u_l1.send_schedule(schedule);
    start_slot(starts, random_range(0, 40), 1'b1);
    #(100.0 * LANE_PERIOD);
    link_quiet = 1'b1;
    wait_passes(u_fft.passes_done + 1);
    wait (u_fft.in_pass && u_fft.pass_index > 3000);

    // fft_out: the reset falls on an edge that takes a sample
    link_quiet = 1'b0;
    core_reset_at(cycle + 3, RESET_MIN_NS);
    first_access();
    drain();
    finish_run();
  endtask

  // configuration, status requests and every kind of bad packet, on streams with gaps
  task automatic run_packets();
    schedule_t schedule;
    bit used [128];
    logic [63:0] entry0;
    int errors;

    lanes_random();
    power_up();
    u_l1.gap_percent = 40;
    u_l1.out_ready_percent = 50;
    configure(3, 300, 16'h5a5a, 32'h11223344);
    expect_status(-1, 1'b0, 0);
    schedule = two_peers(8'h71, used);
    u_l1.send_schedule(schedule);
    errors = 0;

    // unknown type, and wrong length fields
    u_l1.send_word({8'h07, 8'd1, 48'd0}, 1'b1);
    u_l1.send_word({8'h01, 8'd2, 8'h03, 8'd0, 32'h0}, 1'b0);
    u_l1.send_word(64'd0, 1'b1);
    u_l1.send_word({8'h03, 8'd3, 48'd0}, 1'b0);
    u_l1.send_word(64'd0, 1'b0);
    u_l1.send_word(64'd0, 1'b1);
    u_l1.send_word({8'h02, 8'd6, 8'd0, 8'h72, 29'd0, 3'd1}, 1'b0);
    for (int w = 0; w < 4; w++) begin
      u_l1.send_word(64'd0, 1'b0);
    end
    u_l1.send_word(64'd0, 1'b1);
    errors = errors + 4;

    // bad fields
    u_l1.send_word({8'h01, 8'd1, 8'h05, 8'd0, 32'h1}, 1'b1);
    u_l1.send_word({8'h02, 8'd21, 8'd0, 8'h73, 29'd0, 3'd5}, 1'b0);
    for (int w = 0; w < 19; w++) begin
      u_l1.send_word(64'd0, 1'b0);
    end
    u_l1.send_word(64'd0, 1'b1);
    errors = errors + 2;
    for (int fault = 0; fault < 7; fault++) begin
      schedule_t bad;
      bad = two_peers(8'h74, used);
      case (fault)
        0: bad.entries[1].dmrs_mask[0] = 1'b1;
        1: bad.entries[1].dmrs_mask[13] = 1'b1;
        2: bad.entries[1].dmrs_mask = 14'b00000000111110;
        3: bad.entries[1].n_re = 0;
        4: bad.entries[1].n_re = 3301;
        5: bad.entries[1].peer = bad.entries[0].peer;
        default: bad.entries[1].word_a.int_offset = 9'sd129;
      endcase
      u_l1.send_schedule(bad);
      void'(u_l1.staged_schedules.pop_back());
      u_l1.send_queue[$].commit = 1'b0;
      errors = errors + 1;
    end

    // last at the wrong word: early in a SCHEDULE, late in a CONFIG
    u_l1.send_word({8'h02, 8'd5, 8'd0, 8'h75, 29'd0, 3'd1}, 1'b0);
    u_l1.send_word(64'd0, 1'b0);
    u_l1.send_word(64'd0, 1'b1);
    u_l1.send_word({8'h01, 8'd1, 8'h03, 8'd0, 32'h0}, 1'b0);
    u_l1.send_word(64'd0, 1'b1);
    errors = errors + 2;

    // the parser must be back in step: a good gain write and a good empty schedule
    u_l1.send_config(REG_AGC_GAIN, 32'h55667788);
    schedule.count = 0;
    schedule.tag = 8'h76;
    u_l1.send_schedule(schedule);
    wait (u_l1.send_queue.size() == 0);
    wait_cycles(20);
    model_pkt_errors = errors;
    expect_status(-1, 1'b0, 0);
    drain();

    // requests merge with a STATUS that waits in the queue
    u_l1.out_hold = 1'b1;
    queue_hold = 1'b1;
    queue_capacity = 9;
    queue_held = 0;
    u_l1.gap_percent = 0;
    expect_status(-1, 1'b0, 0);
    wait_cycles(20);
    status_waiting = 1'b0;
    for (int i = 0; i < 3; i++) begin
      expect_status(-1, 1'b0, 0);
      wait_cycles(8);
    end
    wait_cycles(20);
    u_l1.out_hold = 1'b0;
    queue_hold = 1'b0;
    drain();
    if (u_l1.received_type[8'h82] != 4) begin
      fail($sformatf("%0d STATUS packets, expected 4", u_l1.received_type[8'h82]));
    end
    finish_run();
  endtask

  // every SYNC~ high, or not, before the deadline, else the run ends
  task automatic wait_all_sync(input bit high, input real deadline);
    while ((sync_n === 4'b1111) != high && $realtime < deadline) begin
      #1.0;
    end
    if ((sync_n === 4'b1111) != high) begin
      fail($sformatf("SYNC~ is %b at the deadline", sync_n));
      finish_run();
    end
  endtask

  // lane 1 ahead of the others by more than its buffer holds, commas with disparity errors on lane 3, and the slot
  // timer armed before alignment
  task automatic run_skew();
    int starts;
    real deadline;

    for (int n = 0; n < 4; n++) begin
      u_phy.lane_phase[n] = 2.0;
      u_phy.lane_skew[n] = (n == 1) ? 0 : OVERFLOW_SKEW;
      u_phy.lane_odd[n] = 1'b0;
    end
    u_phy.comma_fault_edges[3] = COMMA_FAULT_EDGES;
    power_up();
    starts = u_phy.link_starts;
    deadline = $realtime + 10000.0;

    // lane 3 sees disparity errors from CGS into WAIT_ILAS, one clock short of losing sync
    wait_all_sync(1'b1, deadline);
    link_quiet = 1'b1;
    #(30.0 * LANE_PERIOD);
    link_quiet = 1'b0;
    if (u_phy.comma_fault_edges[3] != 0) begin
      fail("the disparity faults on lane 3 did not end");
    end

    // SLOT_START 0 names the first instant after alignment, and slot_ok must not rise before it
    at_posedge();
    u_l1.send_config(REG_SLOT_START, 32'd0);
    wait_cycles(200);
    expect_status(-1, 1'b0, 0);

    // lane 1 drops frames while the deskew waits for the other three, and the frame check fails
    wait_all_sync(1'b0, deadline);
    if (u_phy.link_starts != starts + 1) begin
      fail($sformatf("%0d link starts before the failed alignment, expected 1", u_phy.link_starts - starts));
    end
    model_realigns = 1;
    model_frame_errors = 1;
    model_drop_flags = 4'b0010;
    expect_status(-1, 1'b0, 0);
    drain();
    finish_run();
  endtask

  // lane 1 ahead as in the skew run, so that every alignment fails its frame check, until the frame error count has
  // passed 128
  localparam int FAILED_ALIGNMENTS = 130;

  task automatic run_frame_errors();
    real deadline;

    // lane 1's clock phase puts two read-pointer steps into one of its clocks in each drain below a core period of
    // 813.8 ps
    for (int n = 0; n < 4; n++) begin
      u_phy.lane_phase[n] = (n == 1) ? 5.1 : 2.0;
      u_phy.lane_skew[n] = (n == 1) ? 0 : OVERFLOW_SKEW;
      u_phy.lane_odd[n] = 1'b0;
    end
    power_up();
    model_drop_flags = 4'b0010;
    for (int k = 1; k <= FAILED_ALIGNMENTS; k++) begin
      deadline = $realtime + 10000.0;
      wait_all_sync(1'b1, deadline);
      wait_all_sync(1'b0, deadline);
      model_realigns = k;
      model_frame_errors = k;

      // STATUS after the first failure, on both sides of the first carry into bit 7 and at the end, each read while
      // the link is down
      if (k == 1 || k == 127 || k == 128 || k == FAILED_ALIGNMENTS) begin
        expect_status(-1, 1'b0, 0);
      end
    end
    drain();
    finish_run();
  endtask

  // scan_mode high and scan_en low: the core and every lane must follow SCAN_CLK alone, while CORE_CLK and the lane
  // clocks keep running at their own rates
  task automatic scan_edge();
    @(posedge scan_clk);
    #1.0;
  endtask

  // the SCAN_CLK edge, counted from the last reset step, at which each lane's SYNC~ takes the level
  task automatic watch_sync(input int from, input int edges, input bit level, output int seen [4]);
    for (int n = 0; n < 4; n++) begin
      seen[n] = 0;
    end
    for (int e = from + 1; e <= from + edges; e++) begin
      scan_edge();
      for (int n = 0; n < 4; n++) begin
        if (seen[n] == 0 && sync_n[n] === level) begin
          seen[n] = e;
        end
      end
    end
  endtask

  // Every domain's registers take a reset at the third edge of their three-stage synchronizer. The link comes up
  // after 128 cycles DOWN, one more for link_go, and three in each lane (two-stage synchronizer and state register).
  // The other lanes' SYNC~ fall three edges after that of a lane in reset, through the core's copy of the lane reset
  // and link_go.
  localparam int SCAN_RESET_EDGES = 3;
  localparam int SCAN_LINK_EDGES = SCAN_RESET_EDGES + 128 + 4;
  localparam int SCAN_DROP_EDGES = SCAN_RESET_EDGES + 3;
  localparam int SCAN_HOLD_EDGES = 20;

  task automatic run_scan_clocks();
    int rise [4];
    int fall [4];

    lanes_random();
    u_phy.comma_only = 1'b1;
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    repeat (8) begin
      scan_edge();
    end
    if (sync_n !== 4'b0000 || dmrs_in_ready !== 1'b0) begin
      fail($sformatf("in reset on SCAN_CLK: SYNC~ %b, dmrs_in_ready %b", sync_n, dmrs_in_ready));
    end

    // core: dmrs_in_ready is the synchronized core reset, and the link needs the core's DOWN count
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    for (int e = 1; e <= SCAN_RESET_EDGES + 1; e++) begin
      scan_edge();
      if (dmrs_in_ready !== (e >= SCAN_RESET_EDGES)) begin
        fail($sformatf("dmrs_in_ready is %b after SCAN_CLK edge %0d of the core's release", dmrs_in_ready, e));
      end
    end
    watch_sync(SCAN_RESET_EDGES + 1, 200, 1'b1, rise);
    for (int n = 0; n < 4; n++) begin
      if (rise[n] != SCAN_LINK_EDGES) begin
        fail($sformatf("rx%0d_sync_n rises at SCAN_CLK edge %0d of the release, expected %0d", n, rise[n],
                       SCAN_LINK_EDGES));
      end
    end

    // lanes: each reset alone, its own SYNC~ first, then the others, then the link again
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
      watch_sync(0, SCAN_HOLD_EDGES, 1'b0, fall);
      lane_rst_n[lane] = 1'b1;
      watch_sync(SCAN_HOLD_EDGES, 200, 1'b1, rise);
      for (int n = 0; n < 4; n++) begin
        if (fall[n] != ((n == lane) ? SCAN_RESET_EDGES : SCAN_DROP_EDGES) || rise[n] != SCAN_LINK_EDGES) begin
          fail($sformatf("lane %0d reset: rx%0d_sync_n falls at SCAN_CLK edge %0d and rises at %0d", lane, n,
                         fall[n], rise[n]));
        end
      end
    end
    finish_run();
  endtask

  // channel check of PEER_REPORTs, beside the model's
  // The bounds hold for paths of equal antenna gains and amplitude 4,000 at KPT = 1 and KPF = 1: the error of angle_f
  // in 2^-16 turn, and that of D in 1/32 instant.
  localparam real FREQ_ANGLE_NOISE = 22.0;
  localparam int DELAY_NOISE = 4;

  typedef struct {
    bit      active;
    int      n_re;
    word_a_t word_a;
    int      symbol;
    int      jobs;
  } path_watch_t;

  path_watch_t path_watch [128];
  int          path_reports;

  function automatic int freq_bound(input int delta);
    return int'($ceil(FREQ_ANGLE_NOISE * real'(freq_ratio(delta)) / 65536.0)) + 1;
  endfunction

  function automatic void watch_path(input entry_t entry, input real delay, input real freq);
    int peer;
    peer = entry.peer;
    make_channel(peer);
    channel[peer].kind = CHANNEL_DELAY_FREQ;
    channel[peer].amplitude = 4000;
    for (int a = 0; a < 4; a++) begin
      channel[peer].gain[a] = 4;
    end
    channel[peer].delay = delay;
    channel[peer].freq = freq;
    channel[peer].silent_symbol = 0;
    path_watch[peer].active = 1'b1;
    path_watch[peer].n_re = entry.n_re;
    path_watch[peer].word_a = entry.word_a;
    path_watch[peer].symbol = 0;
    path_watch[peer].jobs = 0;
  endfunction

  // A sum is zero where the job has one element per antenna (S_t) or the symbol is silent (S_t and S_f). Such a job
  // must leave D, and for S_f also F, where the peer's previous word A had them.
  function automatic void judge_peer_report(input logic [63:0] word0, input logic [63:0] word1, input logic [63:0] word2);
    int          peer;
    int          symbol;
    word_a_t     word;
    path_watch_t watch;
    channel_t    path;
    longint      delay;
    longint      freq;
    longint      last_delay;
    longint      target;
    bit          zero_t;
    bit          zero_f;
    bit          updated;
    int          bound;
    string       what;

    peer = int'(word0[38:32]);
    if (!path_watch[peer].active) begin
      return;
    end
    watch = path_watch[peer];
    path = channel[peer];
    symbol = int'(word0[31:28]);
    word = word1;
    delay = word_a_delay(word);
    freq = longint'(word.freq);
    last_delay = word_a_delay(watch.word_a);
    target = longint'($floor(path.delay * 32.0 + 0.5));
    zero_f = (symbol == path.silent_symbol);
    zero_t = zero_f || watch.n_re == 1;
    updated = (watch.jobs > 0 && !zero_f);
    what = $sformatf("PEER_REPORT peer %0d symbol %0d against the channel", peer, symbol);
    path_reports = path_reports + 1;

    if (word0[27]) begin
      fail($sformatf("%s: bad", what));
    end

    // timing
    if (zero_t) begin
      if (word2[63:48] != 16'd0 || word2[31:16] != 16'hbc00 || delay != last_delay) begin
        fail($sformatf("%s: zero S_t gives timing angle %0d, magnitude %h and D %0d, expected 0, bc00 and D %0d kept",
                       what, $signed(word2[63:48]), word2[31:16], delay, last_delay));
      end
    end else if (delay < target - DELAY_NOISE || delay > target + DELAY_NOISE) begin
      fail($sformatf("%s: D %0d, channel %0d within %0d", what, delay, target, DELAY_NOISE));
    end

    // frequency
    if (word0[26] != updated) begin
      fail($sformatf("%s: freq_updated %0d, expected %0d", what, word0[26], updated));
    end
    if (updated) begin
      bound = freq_bound(symbol - watch.symbol);
      if (real'(freq) < path.freq - real'(bound) || real'(freq) > path.freq + real'(bound)) begin
        fail($sformatf("%s: F %0d, channel %0.0f within %0d", what, freq, path.freq, bound));
      end
    end else begin
      if (freq != longint'(watch.word_a.freq) || word2[47:32] != 16'd0 || word2[15:0] != 16'd0) begin
        fail($sformatf("%s: F %0d with frequency fields %h and %h, expected F %0d kept and fields 0", what, freq,
                       word2[47:32], word2[15:0], watch.word_a.freq));
      end
    end
    note($sformatf("%s: D %0d (channel %0d), F %0d (channel %0.0f), freq_updated %0d", what, delay, target, freq,
                   path.freq, word0[26]));

    path_watch[peer].word_a = word;
    path_watch[peer].symbol = symbol;
    path_watch[peer].jobs = watch.jobs + 1;
  endfunction

  // in-slot frequency updates: three entries, one per DMRS pattern, each of a fixed delay and frequency, starting from
  // delay 0 and frequency 0
  task automatic run_freq_tracking();
    schedule_t schedule;
    bit used [128];
    int starts;
    int peer;
    int n_re;
    logic [13:0] mask [3];
    real delay [3];
    real freq [3];

    mask = '{14'b00000001111000, 14'b00010010010010, 14'b00100001000010};
    delay = '{13.0 / 32.0, -21.0 / 32.0, 7.0 / 32.0};
    freq = '{-318890.0, -131442.0, -82020.0};
    lanes_random();
    power_up();
    configure(3, 500, 16'h0101, 32'h40404040);
    schedule.tag = 8'h91;
    schedule.count = 3;
    for (int e = 0; e < 3; e++) begin
      peer = pick_peer(used);
      n_re = random_range(100, 300);
      schedule.entries[e] = make_entry(peer, 1'b1, mask[e], n_re);
      schedule.entries[e].word_a.int_offset = 9'sd0;
      schedule.entries[e].word_a.frac = 5'd0;
      schedule.entries[e].word_a.freq = 24'sd0;
      watch_path(schedule.entries[e], delay[e], freq[e]);
    end
    u_l1.send_schedule(schedule);
    starts = u_phy.link_starts;
    start_slot(starts, random_range(0, 40), 1'b1);
    link_quiet = 1'b1;

    wait_passes(33);
    drain();
    if (path_reports != 11) begin
      fail($sformatf("%0d PEER_REPORTs judged against the channel, expected 11", path_reports));
    end
    finish_run();
  endtask

  // zero sums: one resource element in symbol 1 for the first peer, silent elements in symbol 2 for the second, both
  // word A matching the channel
  task automatic run_zero_sums();
    schedule_t schedule;
    bit used [128];
    int starts;
    int peer;
    int n_re;

    lanes_random();
    power_up();
    configure(3, 500, 16'h0101, 32'h40404040);
    schedule.tag = 8'h92;
    schedule.count = 2;
    peer = pick_peer(used);
    schedule.entries[0] = make_entry(peer, 1'b1, 14'b00000000000010, 1);
    peer = pick_peer(used);
    n_re = random_range(24, 64);
    schedule.entries[1] = make_entry(peer, 1'b1, 14'b00000000000110, n_re);
    for (int e = 0; e < 2; e++) begin
      schedule.entries[e].word_a.int_offset = -9'sd2;
      schedule.entries[e].word_a.frac = 5'd15;
      schedule.entries[e].word_a.freq = 24'sd170;
      watch_path(schedule.entries[e], -49.0 / 32.0, 170.0);
    end
    channel[schedule.entries[1].peer].silent_symbol = 2;
    u_l1.send_schedule(schedule);
    starts = u_phy.link_starts;
    start_slot(starts, random_range(0, 40), 1'b1);
    link_quiet = 1'b1;

    wait_passes(4);
    drain();
    if (path_reports != 3) begin
      fail($sformatf("%0d PEER_REPORTs judged against the channel, expected 3", path_reports));
    end
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "estimator": run_estimator();
      "stalls": run_stalls();
      "link": run_link();
      "resets": run_resets();
      "packets": run_packets();
      "skew": run_skew();
      "long", "overflow": run_long_group(test_name);
      "scan_clocks": run_scan_clocks();
      "frame_errors": run_frame_errors();
      "measure_only": run_measure_only();
      "freq_tracking": run_freq_tracking();
      "zero_sums": run_zero_sums();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  endtask
