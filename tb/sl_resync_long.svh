  // schedule entries of the long run
  function automatic logic [13:0] dmrs_symbols(input int first, input int second = 0, input int third = 0,
                                               input int fourth = 0);
    logic [13:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    mask[second] = 1'b1;
    mask[third] = 1'b1;
    mask[fourth] = 1'b1;
    mask[0] = 1'b0;
    return mask;
  endfunction

  function automatic entry_t long_entry(input int peer, input bit start, input logic [13:0] mask, input int n_re);
    if (start) begin
      make_channel(peer);
    end
    return make_entry(peer, start, mask, n_re);
  endfunction

  function automatic schedule_t long_schedule(input int tag, input entry_t first, input entry_t second,
                                              input entry_t third, input entry_t fourth);
    schedule_t schedule;
    schedule.tag = tag;
    schedule.count = 4;
    schedule.entries[0] = first;
    schedule.entries[1] = second;
    schedule.entries[2] = third;
    schedule.entries[3] = fourth;
    return schedule;
  endfunction

  // count of passes done when pass (symbol, entry) of the slot after base passes has ended
  function automatic int pass_number(input int base, input int symbol, input int entry);
    return base + 4 * (symbol - 1) + entry + 1;
  endfunction

  // DMRS jobs held back and then sent back to back
  task automatic hold_job(input int number);
    wait_passes(number);
    if (u_fft.passes_done != number || u_fft.jobs.size() == 0 || !u_fft.pass_log[number - 1].pass.dmrs) begin
      fail($sformatf("no DMRS job to hold at the end of pass %0d", number));
      return;
    end
    u_fft.jobs[u_fft.jobs.size() - 1].send_ns = 1.0e15;
  endtask

  // job j + 1 starts gap[j] idle cycles after the last element of job j, strays included
  task automatic release_jobs(input int gap [3]);
    real start;
    int  offset;
    at_posedge();
    start = $realtime;
    offset = 0;
    for (int j = 0; j < u_fft.jobs.size(); j++) begin
      u_fft.jobs[j].send_ns = start + real'(offset) * period_ns;
      offset = offset + u_fft.jobs[j].job.n_re * 4 + ((j < 3) ? gap[j] : 0);
      foreach (u_fft.strays[s]) begin
        if (u_fft.strays[s].peer == u_fft.jobs[j].job.peer && u_fft.strays[s].symbol == u_fft.jobs[j].job.symbol) begin
          offset = offset + 1;
        end
      end
    end
  endtask

  task automatic expect_late(input int count);
    wait (u_fft.jobs.size() == 0);
    if (u_fft.jobs_late != count) begin
      fail($sformatf("%0d DMRS jobs ended late, the run aims at %0d", u_fft.jobs_late, count));
    end
  endtask

  // an element that the estimator must drop: index -1 sends it while no job is due
  function automatic void stray(input int peer, input int symbol, input int index, input int tag_peer,
                                input int tag_symbol, input bit first, input bit last);
    stray_t element;
    logic [31:0] tag;
    tag = '0;
    tag[6:0] = 7'(tag_peer);
    tag[10:7] = 4'(tag_symbol);
    tag[12:11] = 2'(random_range(0, 3));
    tag[13] = first;
    tag[14] = last;
    element.peer = (index < 0) ? -1 : peer;
    element.symbol = symbol;
    element.index = index;
    element.element = {tag, 32'(random64())};
    u_fft.strays.push_back(element);
  endfunction

  // slot boundaries
  // The model takes the next schedule once the last job of the old slot is done and the block has passed the new
  // slot's first instant, so no pass and no STATUS falls between the two swaps.
  task automatic long_swap(input longint origin, input int passes_left);
    wait (u_fft.jobs.size() == 0);
    if (expected_passes.size() != passes_left) begin
      fail($sformatf("%0d passes of the slot left at its end, expected %0d", expected_passes.size(), passes_left));
    end
    while (written_estimate($realtime) < origin + 20) begin
      #(100.0);
    end
    slot_origin = origin;
    slot_swap();
  endtask

  // the slot instant of a STATUS follows from its written_count and the slot origin
  task automatic check_slot_instant(input longint origin);
    longint count;
    longint expected;
    expect_status(1, 1'b1, 3);
    wait (status_reports.size() == 0);
    count = longint'(u_l1.last_status[1][63:32]);
    expected = (count - 1 - origin) % SLOT_INSTANTS;
    if (expected < 0) begin
      expected = expected + SLOT_INSTANTS;
    end
    if (longint'(u_l1.last_status[1][14:0]) != expected) begin
      fail($sformatf("STATUS slot instant %0d at written_count %0d, expected %0d for the slot at %0d",
                     u_l1.last_status[1][14:0], count, expected, origin));
    end
  endtask

  task automatic rewrite_slot_start(input longint value);
    slot_start_swaps = 1'b0;
    at_posedge();
    u_l1.send_config(REG_SLOT_START, 32'(value));
    wait (u_l1.send_queue.size() == 0);
    note($sformatf("SLOT_START %0d written at about instant %0d", value, written_estimate($realtime)));
  endtask

  // lane faults
  // Each fault sits alone in its frame, so it adds exactly one to the lane's code or control errors.
  function automatic longint disparity_fault(input int lane, input longint from, input int octet);
    longint g;
    logic [8:0] sent;
    g = from;
    sent = u_phy.data_octet(lane, g, octet);
    // octet 3 only where the transmitter sends /F/, which the receiver still restores
    while (!u_phy.two_columns(sent) || (octet == 3 && sent != {1'b1, 8'hfc})) begin
      g = g + 1;
      sent = u_phy.data_octet(lane, g, octet);
    end
    u_phy.disparity_faults.push_back('{lane, g, octet});
    model_code_errors[lane] = model_code_errors[lane] + 1;
    return g;
  endfunction

  // /A/ in frames 0 to 30 or /F/ in frame 31, in a frame whose octet 3 differs from the frame before, so the
  // restored value differs from the data. The frame after must not be replaced, since the model does not follow a
  // restore register that a fault has changed.
  function automatic longint marker_fault(input int lane, input longint from, input bit last_frame);
    longint g;
    logic [8:0] here;
    logic [8:0] after;
    g = from;
    here = u_phy.data_octet(lane, g, 3);
    after = u_phy.data_octet(lane, g + 1, 3);
    while ((g % 32 == 31) != last_frame || here[8] || after[8]) begin
      g = g + 1;
      here = after;
      after = u_phy.data_octet(lane, g + 1, 3);
    end
    marker_errors.push_back('{lane, g, 3});
    model_ctrl_errors[lane] = model_ctrl_errors[lane] + 1;
    return g;
  endfunction

  function automatic void lane_faults(input longint origin);
    longint first;
    longint g;
    first = link_first_sample + origin + sym_start(5) + 400;
    g = disparity_fault(0, first, 0);
    g = marker_fault(1, g + 40, 1'b0);
    g = disparity_fault(2, g + 40, 3);
    g = marker_fault(3, g + 40, 1'b1);
    g = disparity_fault(0, g + 40, 2);
    note($sformatf("disparity and marker faults in instants %0d to %0d", first - link_first_sample,
                   g - link_first_sample));
  endfunction

  // Three full slots of four peers, with late and dropped DMRS elements, peers carried and restarted, an index
  // reused, lane faults in the passes' instants, and SLOT_START rewritten twice while a slot runs.
  task automatic run_long();
    schedule_t schedule;
    bit used [128];
    int peer_a;
    int peer_b;
    int peer_c;
    int peer_d;
    int peer_e;
    int starts;
    int base;
    longint origin;
    longint restart;

    lanes_random();
    power_up();
    configure(3, 520, 16'h3232, 32'h50505050);
    peer_a = pick_peer(used);
    peer_b = pick_peer(used);
    peer_c = pick_peer(used);
    peer_d = pick_peer(used);
    peer_e = pick_peer(used);
    schedule = long_schedule(8'ha1, long_entry(peer_a, 1'b1, dmrs_symbols(2, 5, 9, 12), 24),
                             long_entry(peer_b, 1'b1, dmrs_symbols(3, 6, 10), 32),
                             long_entry(peer_c, 1'b1, dmrs_symbols(2, 5, 8, 11), 4),
                             long_entry(peer_d, 1'b1, dmrs_symbols(2, 7, 11), 1));
    u_l1.send_schedule(schedule);
    starts = u_phy.link_starts;
    origin = random_range(0, 40);
    start_slot(starts, origin, 1'b1);
    u_rf.expect_measurement(origin + SLOT_INSTANTS);
    u_rf.expect_measurement_only(origin + 2 * SLOT_INSTANTS);
    u_rf.expect_measurement(origin + 3 * SLOT_INSTANTS);
    link_quiet = 1'b1;

    // slot 1: A's symbol 2 job held until D's, with strays inside it; C ends 16 cycles after A and D 4 after C
    base = 0;
    hold_job(pass_number(base, 2, 0));
    stray(peer_a, 2, 0, peer_c, 2, 1'b1, 1'b0);
    stray(peer_a, 2, 5, peer_a, 3, 1'b0, 1'b1);
    stray(peer_a, 2, 50, peer_d, 2, 1'b1, 1'b1);
    stray(peer_a, 2, 95, peer_c, 2, 1'b0, 1'b1);
    wait_passes(pass_number(base, 2, 3));
    release_jobs('{0, 0, 0});
    expect_late(2);

    // slot 2: B and A carried to other entries, C carried, E new, D retired
    schedule = long_schedule(8'ha2, long_entry(peer_b, 1'b0, dmrs_symbols(1, 4, 8), 32),
                             long_entry(peer_a, 1'b0, dmrs_symbols(3, 6, 9, 12), 24),
                             long_entry(peer_c, 1'b0, dmrs_symbols(3, 6, 10, 12), 4),
                             long_entry(peer_e, 1'b1, dmrs_symbols(3, 7, 11), 3));
    u_l1.send_schedule(schedule);
    wait_passes(48);
    origin = origin + SLOT_INSTANTS;
    long_swap(origin, 0);
    check_slot_instant(origin);
    stray(0, 0, -1, peer_a, 3, 1'b1, 1'b0);
    stray(0, 0, -1, peer_c, 3, 1'b1, 1'b1);
    stray(0, 0, -1, peer_b, 1, 1'b0, 1'b1);
    lane_faults(origin);

    // C ends 18 cycles after A and is late, E ends 12 cycles after C and is not
    base = 48;
    hold_job(pass_number(base, 3, 1));
    wait_passes(pass_number(base, 3, 3));
    release_jobs('{2, 0, 0});
    expect_late(3);

    // slot 3 is measured with CTRL[2] set, so its report shows the codes of slot 2 and no code changes
    at_posedge();
    u_l1.send_config(REG_CTRL, 32'd7);

    // slot 3: C's index goes to a new peer while C's last job is still out, and D's index to another
    schedule = long_schedule(8'ha3, long_entry(peer_c, 1'b1, dmrs_symbols(2, 5, 9), 16),
                             long_entry(peer_a, 1'b0, dmrs_symbols(1, 4, 7, 10), 24),
                             long_entry(peer_d, 1'b1, dmrs_symbols(4, 8, 12), 4),
                             long_entry(peer_e, 1'b0, dmrs_symbols(4, 8, 12), 3));
    u_l1.send_schedule(schedule);

    // SLOT_START names the next slot's first instant, which must change nothing
    wait_passes(pass_number(base, 6, 3));
    rewrite_slot_start(origin + SLOT_INSTANTS);

    // C's symbol 12 job comes 200 instants into the next slot, and the new peer's start must wait for it
    hold_job(pass_number(base, 12, 2));
    wait_passes(96);
    origin = origin + SLOT_INSTANTS;
    while (written_estimate($realtime) < origin + 200) begin
      #(100.0);
    end
    release_jobs('{0, 0, 0});
    long_swap(origin, 0);
    check_slot_instant(origin);

    // D's new peer ends 19 cycles after A and is not late, and E ends 12 cycles after it and is
    base = 96;
    hold_job(pass_number(base, 4, 1));
    wait_passes(pass_number(base, 4, 3));
    release_jobs('{3, 0, 0});
    expect_late(4);
    at_posedge();
    u_l1.send_config(REG_CTRL, 32'd3);

    // slot 4: four carried peers
    schedule = long_schedule(8'ha4, long_entry(peer_a, 1'b0, dmrs_symbols(2, 6, 10), 24),
                             long_entry(peer_e, 1'b0, dmrs_symbols(5, 9), 3),
                             long_entry(peer_d, 1'b0, dmrs_symbols(3, 7), 4),
                             long_entry(peer_c, 1'b0, dmrs_symbols(1, 4, 8), 16));
    u_l1.send_schedule(schedule);
    wait_passes(144);
    origin = origin + SLOT_INSTANTS;
    long_swap(origin, 0);
    check_slot_instant(origin);

    // slot 5 is committed while slot 4 runs, and B's index goes to a new peer
    schedule = long_schedule(8'ha5, long_entry(peer_a, 1'b0, dmrs_symbols(1, 2), 24),
                             long_entry(peer_b, 1'b1, dmrs_symbols(2), 8),
                             long_entry(peer_d, 1'b0, dmrs_symbols(1), 4),
                             long_entry(peer_c, 1'b0, dmrs_symbols(2), 16));
    u_l1.send_schedule(schedule);

    // SLOT_START rewritten during E's symbol 5 pass: the slot runs on until the named instant, the pass ends in
    // full, and the passes after it are abandoned without a report
    base = 144;
    wait_passes(pass_number(base, 5, 0));
    wait (u_fft.in_pass && u_fft.pass_index > 1000);
    restart = written_estimate($realtime) + 100;
    rewrite_slot_start(restart);
    u_rf.expect_measurement(restart);
    check_slot_instant(origin);
    wait_passes(pass_number(base, 5, 1));
    long_swap(restart, 30);
    check_slot_instant(restart);

    // slot 5 from the new origin, through symbol 2
    wait_passes(162 + 8);
    drain();
    expect_status(1, 1'b1, 3);
    drain();
    finish_run();
  endtask

  // buffer depth against lane skew, as in the deskew document
  // Lane 1 holds frame f in its head and 32 frames in its buffer, so it writes frame f + 33 only if the read of
  // frame f + 1 has moved the read pointer before the lane edge that captures that frame's last octet. The read
  // follows the other lanes' capture of frame f by 3 lane cycles and at most 10 core cycles: up to one to the first
  // core edge after their write pointer moves, 6 to the release, one more at the first release after alignment, and
  // 2 to the read pointer. At least 9 core cycles pass at that release, and 8 at the others.
  localparam int HELD_FRAMES = 33;
  localparam int POINTER_LANE_CYCLES = 3;
  localparam int RELEASE_CORE_CYCLES = 10;

  // time left between the read and the lane edge that samples it, at a lead of whole frames
  function automatic real lead_margin_ns(input int lead, input int core_cycles);
    return real'(2 * (HELD_FRAMES - lead) - POINTER_LANE_CYCLES) * LANE_PERIOD - real'(core_cycles) * period_ns;
  endfunction

  function automatic int absorbed_frames();
    int lead;
    lead = 0;
    while (lead_margin_ns(lead + 1, RELEASE_CORE_CYCLES) > 0.0) begin
      lead = lead + 1;
    end
    return lead;
  endfunction

  // Lane 1 leads by the largest lead that the buffers absorb at this period, then by one frame more, at which it
  // drops frames and three alignments in a row fail, and then by the absorbed lead again. Lane 1 moves by its own
  // skew, which the transmitter takes only as zero or more.
  task automatic run_overflow();
    int starts;
    int absorbed;
    real deadline;

    absorbed = absorbed_frames();
    note($sformatf("lane 1 leads by %0d frames (%0.3f ns to spare), then by %0d (%0.3f ns short)", absorbed,
                   lead_margin_ns(absorbed, RELEASE_CORE_CYCLES), absorbed + 1,
                   -lead_margin_ns(absorbed + 1, RELEASE_CORE_CYCLES - 1)));
    // a lead that fails only at some phases of the core clock can't be judged in one run
    if (lead_margin_ns(absorbed + 1, RELEASE_CORE_CYCLES - 1) >= 0.0) begin
      fail($sformatf("at %0.3f ns a lead of %0d frames fails only at some core clock phases", period_ns,
                     absorbed + 1));
    end
    for (int n = 0; n < 4; n++) begin
      u_phy.lane_phase[n] = 2.0;
      u_phy.lane_skew[n] = (n == 1) ? 2 : 2 * absorbed + 2;
      u_phy.lane_odd[n] = 1'b0;
    end
    power_up();
    starts = u_phy.link_starts;
    wait_link(starts);
    #(400.0 * LANE_PERIOD);
    link_quiet = 1'b1;
    #(300.0 * LANE_PERIOD);
    link_quiet = 1'b0;
    expect_status(1, 1'b0, 3);
    drain();

    // a lane reset takes the link down, and lane 1 moves one frame further ahead while every lane sends /K/
    lane_reset(0, RESET_MIN_NS);
    expect_link_down();
    starts = u_phy.link_starts;
    #(10.0 * LANE_PERIOD);
    u_phy.lane_skew[1] = 0;
    deadline = $realtime + 20000.0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_link(starts);
      wait_all_sync(1'b0, deadline);
      starts = u_phy.link_starts;
      model_frame_errors = model_frame_errors + 1;
      model_drop_flags = 4'b0010;
    end

    // back to the absorbed lead before the next link start
    #(10.0 * LANE_PERIOD);
    u_phy.lane_skew[1] = 2;
    if (u_phy.link_starts != starts) begin
      fail("the link restarted before lane 1 moved back");
    end
    expect_status(-1, 1'b0, 0);
    wait_link(starts);
    #(400.0 * LANE_PERIOD);
    link_quiet = 1'b1;
    #(300.0 * LANE_PERIOD);
    expect_status(1, 1'b0, 3);
    drain();
    finish_run();
  endtask

  task automatic run_long_group(input string name);
    if (name == "long") begin
      run_long();
    end else begin
      run_overflow();
    end
  endtask
