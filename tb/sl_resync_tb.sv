`timescale 1ns / 1ps

module sl_resync_tb;

  import sl_resync_pkg::*;
  import resync_model_pkg::*;
  import resync_tb_pkg::*;

  localparam real LANE_PERIOD = 8.138;
  localparam real RESET_MIN_NS = 33.0;
  localparam int OVERFLOW_SKEW = 68;
  localparam int COMMA_FAULT_EDGES = 1;

  // clocks
  real         period_ns;
  real         high_ns;
  logic        core_clk;
  logic        scan_clk;
  logic        scan_mode;

  // resets at the pins
  logic        core_rst_n;
  logic [3:0]  lane_rst_n;

  // ports
  logic [3:0]       rx_clk;
  logic [3:0][19:0] rx_data;
  logic [3:0]       sync_n;
  logic [47:0]      fft_out_data;
  logic             fft_out_valid;
  logic             fft_out_ready;
  logic [63:0]      dmrs_in_data;
  logic             dmrs_in_valid;
  logic             dmrs_in_ready;
  logic [63:0]      pkt_in_data;
  logic             pkt_in_valid;
  logic             pkt_in_last;
  logic             pkt_in_ready;
  logic [63:0]      pkt_out_data;
  logic             pkt_out_valid;
  logic             pkt_out_last;
  logic             pkt_out_ready;
  logic [7:0]       agc_gain0;
  logic [7:0]       agc_gain1;
  logic [7:0]       agc_gain2;
  logic [7:0]       agc_gain3;
  logic             agc_strobe;
  logic [7:0]       scan_out;

  // the reset synchronizers as the specification defines them, so the bench knows when each domain is in reset
  logic [2:0]  core_sync;
  logic        in_reset;
  int          reset_edges;
  logic [3:0][2:0] lane_sync;
  int          lane_reset_edges [4];

  // link watch
  bit          link_quiet;

  jesd_tx u_phy (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .sync_n  (sync_n)
  );

  sl_resync dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx0_clk       (rx_clk[0]),
    .rx0_rst_n     (lane_rst_n[0]),
    .rx0_data      (rx_data[0]),
    .rx0_sync_n    (sync_n[0]),
    .rx1_clk       (rx_clk[1]),
    .rx1_rst_n     (lane_rst_n[1]),
    .rx1_data      (rx_data[1]),
    .rx1_sync_n    (sync_n[1]),
    .rx2_clk       (rx_clk[2]),
    .rx2_rst_n     (lane_rst_n[2]),
    .rx2_data      (rx_data[2]),
    .rx2_sync_n    (sync_n[2]),
    .rx3_clk       (rx_clk[3]),
    .rx3_rst_n     (lane_rst_n[3]),
    .rx3_data      (rx_data[3]),
    .rx3_sync_n    (sync_n[3]),
    .fft_out_data  (fft_out_data),
    .fft_out_valid (fft_out_valid),
    .fft_out_ready (fft_out_ready),
    .dmrs_in_data  (dmrs_in_data),
    .dmrs_in_valid (dmrs_in_valid),
    .dmrs_in_ready (dmrs_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_ready (pkt_out_ready),
    .agc_gain0     (agc_gain0),
    .agc_gain1     (agc_gain1),
    .agc_gain2     (agc_gain2),
    .agc_gain3     (agc_gain3),
    .agc_strobe    (agc_strobe),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  l1_agent u_l1 (
    .clk           (core_clk),
    .in_reset      (in_reset),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_ready (pkt_out_ready)
  );

  fft_agent u_fft (
    .clk           (core_clk),
    .in_reset      (in_reset),
    .fft_out_data  (fft_out_data),
    .fft_out_valid (fft_out_valid),
    .fft_out_ready (fft_out_ready),
    .dmrs_in_data  (dmrs_in_data),
    .dmrs_in_valid (dmrs_in_valid),
    .dmrs_in_ready (dmrs_in_ready)
  );

  rf_checker u_rf (
    .clk        (core_clk),
    .in_reset   (in_reset),
    .agc_gain0  (agc_gain0),
    .agc_gain1  (agc_gain1),
    .agc_gain2  (agc_gain2),
    .agc_gain3  (agc_gain3),
    .agc_strobe (agc_strobe)
  );

  // clock generation
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    u_fft.period_ns = period_ns;
    core_clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // reset shadows
  initial begin
    core_sync = 3'b000;
    lane_sync = '0;
    // nothing is judged before the first reset, nor in the two edges in which the block's own synchronizer may
    // still hold its power-up state
    reset_edges = -1000000;
    for (int n = 0; n < 4; n++) begin
      lane_reset_edges[n] = -1000000;
    end
  end

  always @(negedge core_rst_n) begin
    if (reset_edges < -2) begin
      reset_edges = -2;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync[0] <= 1'b0;
    end else begin
      core_sync[0] <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    core_sync[2:1] <= core_sync[1:0];
    if (reset_edges >= -2) begin
      reset_edges <= core_sync[2] ? 0 : reset_edges + 1;
    end
  end

  assign in_reset = !core_sync[2];

  for (genvar n = 0; n < 4; n++) begin : g_lane_shadow
    wire lane_arst_n = lane_rst_n[n] & core_rst_n;

    always @(negedge lane_arst_n) begin
      if (lane_reset_edges[n] < -2) begin
        lane_reset_edges[n] = -2;
      end
    end

    always @(posedge rx_clk[n] or negedge lane_arst_n) begin
      if (!lane_arst_n) begin
        lane_sync[n][0] <= 1'b0;
      end else begin
        lane_sync[n][0] <= 1'b1;
      end
    end

    always @(posedge rx_clk[n]) begin
      lane_sync[n][2:1] <= lane_sync[n][1:0];
      if (lane_reset_edges[n] >= -2) begin
        lane_reset_edges[n] <= lane_sync[n][2] ? 0 : lane_reset_edges[n] + 1;
      end
    end

    // SYNC~ low once the lane's reset has acted
    always @(negedge rx_clk[n]) begin
      if (!scan_mode && lane_reset_edges[n] >= 2 && sync_n[n] !== 1'b0) begin
        fail($sformatf("rx%0d_sync_n is %b while lane %0d is in reset", n, sync_n[n], n));
      end
    end

    always @(sync_n[n]) begin
      if (link_quiet && sync_n[n] !== 1'b1) begin
        fail($sformatf("rx%0d_sync_n falls with no reset or error on the link", n));
      end
    end
  end

  // every output port once per core cycle, for the comparison of two releases
  bit port_trace;

  initial begin
    port_trace = $test$plusargs("port_trace");
  end

  always @(negedge core_clk) begin
    if (port_trace) begin
      $display("PORTS %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, sync_n, fft_out_valid, fft_out_data,
               dmrs_in_ready, pkt_in_ready, pkt_out_valid, pkt_out_last, pkt_out_data, agc_gain0, agc_gain1,
               agc_gain2, agc_gain3, agc_strobe, scan_out);
    end
  end

  // PEER_REPORTs as the block sends them, read a quarter cycle after the agent has set pkt_out_ready
  logic [63:0] report_words [$];

  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    if (in_reset) begin
      report_words.delete();
    end else if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      report_words.push_back(pkt_out_data);
      if (pkt_out_last === 1'b1) begin
        if (report_words.size() == 3 && report_words[0][63:56] == 8'h81) begin
          judge_peer_report(report_words[0], report_words[1], report_words[2]);
        end
        report_words.delete();
      end
    end
  end

  // handshake outputs while the core is in reset, and dmrs_in_ready out of it
  // The shadows follow the functional clocks, so these checks pause while scan_mode is high.
  // The count moves after every process of this edge has read it: the agents also work on the falling edge, and
  // in a netlist the order of processes within one edge is the simulator's choice.
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (in_reset) begin
      if (!scan_mode && reset_edges >= 0 && (fft_out_valid !== 1'b0 || pkt_out_valid !== 1'b0 ||
                                             pkt_in_ready !== 1'b0 || dmrs_in_ready !== 1'b0 || agc_strobe !== 1'b0)) begin
        fail($sformatf("handshake output active in reset: fft_out_valid %b pkt_out_valid %b pkt_in_ready %b %s %b %s %b",
                       fft_out_valid, pkt_out_valid, pkt_in_ready, "dmrs_in_ready", dmrs_in_ready, "agc_strobe",
                       agc_strobe));
      end
    end else if (dmrs_in_ready !== 1'b1 && !scan_mode) begin
      fail("dmrs_in_ready is low out of reset");
    end
    if (!scan_mode && scan_out !== 8'h00) begin
      fail("scan_out is not constant in func mode");
    end
    if (error_count > error_limit) begin
      finish_run();
    end
  end

  // a core reset clears every register of the block, but not the peer-state macros
  always @(posedge in_reset) begin
    if (reset_edges >= 0) begin
      model_reset();
      u_fft.skipped_passes.delete();
      u_fft.overtaken_expected.delete();
      pass_events_seen.delete();
    end
  end

  // helpers
  task automatic wait_cycles(input int count);
    #(real'(count) * period_ns);
  endtask

  task automatic at_posedge();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  function automatic void model_reset();
    reset_model();
    agc_target = 0;
    loop_kpt = 0;
    loop_kit = 0;
    loop_kpf = 0;
    loop_kif = 0;
    for (int e = 0; e < 4; e++) begin
      records[e].valid = 1'b0;
    end
    status_model_reset();
  endfunction

  // status counters the model keeps
  int model_realigns;
  int model_pkt_errors;
  int model_code_errors [4];
  int model_ctrl_errors [4];
  int model_frame_errors;
  logic [3:0] model_drop_flags;

  function automatic void status_model_reset();
    model_realigns = 0;
    model_pkt_errors = 0;
    model_frame_errors = 0;
    model_drop_flags = 4'h0;
    report_drops = 0;
    queue_hold = 1'b0;
    queue_held = 0;
    status_waiting = 1'b0;
    for (int n = 0; n < 4; n++) begin
      model_code_errors[n] = 0;
      model_ctrl_errors[n] = 0;
    end
  endfunction

  // instants the block should have stored by now, from the transmitter's timing
  function automatic longint written_estimate(input real at_ns);
    real    latest;
    longint frames;
    latest = 0.0;
    for (int n = 0; n < 4; n++) begin
      real lane_ns;
      lane_ns = u_phy.lane_phase[n] + LANE_PERIOD * (real'(u_phy.lane_skew[n]) + (u_phy.lane_odd[n] ? 0.5 : 0.0));
      if (lane_ns > latest) begin
        latest = lane_ns;
      end
    end
    frames = longint'($floor((at_ns - latest - 33.0 * period_ns + 0.5 * LANE_PERIOD) / (2.0 * LANE_PERIOD))) - link_first_sample;
    return frames;
  endfunction

  // linked: 1 up and aligned, 0 down, -1 either (the link is still coming up)
  function automatic void expect_status(input int linked, input bit slot_running, input int tolerance);
    report_t report;
    report.length = 4;
    report.what = "STATUS";
    report.words[0] = {8'h82, 8'd4, 8'(slot_running ? current_schedule.tag : 0), 32'd0, linked == 1, linked == 1,
                       slot_running, 1'b0, model_drop_flags};
    report.mask[0] = '1;
    if (linked < 0) begin
      report.mask[0][7:6] = 2'b00;
    end
    if (slot_running && !current_schedule.valid) begin
      report.words[0][47:40] = 8'd0;
    end
    report.words[1] = '0;
    report.mask[1] = {32'd0, 17'h1ffff, 15'd0};
    if (!slot_running) begin
      report.mask[1] = {32'd0, 32'hffff_ffff};
    end
    report.count_check = (linked == 1) && tolerance > 0;
    if (report.count_check) begin
      longint estimate;
      estimate = written_estimate($realtime + 4.0 * period_ns);
      report.count_low = estimate - tolerance;
      report.count_high = estimate + tolerance;
    end
    report.words[2] = {8'(model_frame_errors), 8'(model_realigns), 8'(model_pkt_errors), 8'(report_drops),
                       8'(model_code_errors[3]), 8'(model_code_errors[2]), 8'(model_code_errors[1]), 8'(model_code_errors[0])};
    report.mask[2] = '1;
    report.words[3] = {8'(model_ctrl_errors[3]), 8'(model_ctrl_errors[2]), 8'(model_ctrl_errors[1]), 8'(model_ctrl_errors[0]),
                       16'(u_fft.skipped_passes.size()), 16'(u_fft.overtaken_expected.size())};
    report.mask[3] = '1;
    if (report_queued(1'b1)) begin
      status_reports.push_back(report);
    end
    u_l1.send_status_request();
  endfunction

  // schedules
  function automatic entry_t make_entry(input int peer, input bit start, input logic [13:0] mask, input int n_re);
    entry_t entry;
    entry.start = start;
    entry.peer = peer;
    entry.dmrs_mask = mask;
    entry.m0 = random_range(0, 4095);
    entry.n_re = n_re;
    entry.k_centre = random_range(-1500, 1500);
    for (int i = 0; i < 4; i++) begin
      entry.c_init[i] = 31'(random64());
    end
    entry.word_a.int_offset = 9'(random_range(-24, 24));
    entry.word_a.frac = 5'(random_range(0, 31));
    entry.word_a.freq = 24'(random_range(-40000, 40000));
    entry.word_a.phase = 26'(random64());
    return entry;
  endfunction

  function automatic void make_channel(input int peer);
    real pi;
    pi = 3.14159265358979323846;
    channel[peer].kind = CHANNEL_SLOPE;
    channel[peer].amplitude = random_range(1500, 5000);
    for (int a = 0; a < 4; a++) begin
      channel[peer].phase[a] = real'(random_range(0, 6283)) / 1000.0;
      channel[peer].gain[a] = random_range(2, 5);
    end
    // a delay of tau instants turns adjacent elements by -tau / 1024 turn
    channel[peer].slope = -2.0 * pi * real'(random_range(-1500, 1500)) / 1000.0 / 1024.0;
    channel[peer].rotation = real'(random_range(-600, 600)) / 1000.0;
  endfunction

  function automatic int pick_peer(inout bit used [128]);
    int peer;
    do begin
      peer = random_range(0, 127);
    end while (used[peer]);
    used[peer] = 1'b1;
    return peer;
  endfunction

  // power-up and link
  task automatic lanes_random();
    for (int n = 0; n < 4; n++) begin
      u_phy.lane_phase[n] = real'(random_range(50, 8000)) / 1000.0;
      u_phy.lane_skew[n] = random_range(0, 4);
      u_phy.lane_odd[n] = random_range(0, 1);
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    #0.2;
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    #(RESET_MIN_NS + 20.0);
    lane_rst_n = 4'hf;
    #(real'(random_range(0, 20)));
    core_rst_n = 1'b1;
    model_reset();
  endtask

  task automatic wait_link(input int starts_before);
    wait (u_phy.link_starts > starts_before);
    model_realigns = model_realigns + 1;
  endtask

  // arm the slot timer right after the transmitter has chosen its ILAS boundary
  task automatic start_slot(input int starts_before, input int origin, input bit measure);
    wait_link(starts_before);
    at_posedge();
    u_l1.send_config(REG_SLOT_START, 32'(origin));
    if (measure) begin
      u_rf.expect_measurement(origin);
    end
  endtask

  task automatic configure(input int ctrl, input int target, input int gains, input logic [31:0] codes);
    at_posedge();
    u_l1.send_config(REG_LOOP_GAINS, 32'(gains));
    u_l1.send_config(REG_AGC_TARGET, 32'(target));
    u_l1.send_config(REG_CTRL, 32'(ctrl));
    u_l1.send_config(REG_AGC_GAIN, codes);
  endtask

  task automatic wait_passes(input int count);
    wait (u_fft.passes_done >= count);
  endtask

  task automatic drain();
    wait (u_fft.jobs.size() == 0 && !u_fft.in_pass);
    wait_cycles(200);
    wait (u_l1.send_queue.size() == 0);
    wait_cycles(100);
  endtask

  // every PASS_EVENT against the passes that the FFT saw skipped and the ones the run made overtaken
  function automatic void check_pass_events();
    pass_t skipped [$];
    pass_t overtaken [$];
    skipped = u_fft.skipped_passes;
    overtaken = u_fft.overtaken_expected;
    foreach (pass_events_seen[i]) begin
      logic [63:0] event_word;
      int found;
      event_word = pass_events_seen[i];
      found = -1;
      if (event_word[1:0] == 2'b10) begin
        foreach (skipped[s]) begin
          if (found < 0 && skipped[s].peer == int'(event_word[38:32]) && skipped[s].symbol == int'(event_word[31:28])) begin
            found = s;
          end
        end
        if (found >= 0) begin
          skipped.delete(found);
        end
      end else if (event_word[1:0] == 2'b01) begin
        foreach (overtaken[s]) begin
          if (found < 0 && overtaken[s].peer == int'(event_word[38:32]) && overtaken[s].symbol == int'(event_word[31:28])) begin
            found = s;
          end
        end
        if (found >= 0) begin
          overtaken.delete(found);
        end
      end
      if (found < 0) begin
        fail($sformatf("PASS_EVENT %h matches no skipped or overtaken pass", event_word));
      end
    end
    foreach (skipped[s]) begin
      fail($sformatf("pass of peer %0d symbol %0d skipped without a PASS_EVENT", skipped[s].peer, skipped[s].symbol));
    end
    foreach (overtaken[s]) begin
      fail($sformatf("pass of peer %0d symbol %0d not reported overtaken", overtaken[s].peer, overtaken[s].symbol));
    end
  endfunction

  function automatic void finish_run();
    check_pass_events();
    if (peer_reports.size() != 0) begin
      fail($sformatf("%0d PEER_REPORTs missing, first %s", peer_reports.size(), peer_reports[0].what));
    end
    if (agc_reports.size() != 0) begin
      fail($sformatf("%0d AGC_REPORTs missing", agc_reports.size()));
    end
    if (status_reports.size() != 0) begin
      fail($sformatf("%0d STATUS reports missing", status_reports.size()));
    end
    if (agc_arrivals.size() != 0) begin
      fail($sformatf("%0d AGC_REPORTs left unchecked, first in cycle %0d", agc_arrivals.size(), agc_arrivals[0].cycle));
    end
    if (u_rf.measurement_origin.size() != 0) begin
      fail($sformatf("%0d AGC measurements did not happen", u_rf.measurement_origin.size()));
    end
    $display("SUMMARY test %s at %0.3f ns: %0d passes, %0d samples, %0d DMRS jobs, %0d reports, %0d gain strobes, %0d link starts, %0.1f us",
             test_name, period_ns, u_fft.passes_done, u_fft.samples_done, u_fft.jobs_sent, u_l1.received, u_rf.strobes,
             u_phy.link_starts, $realtime / 1000.0);
    if (test_name == "workload") begin
      $display("FIGURE pass_cycles %0d", u_fft.pass_cycles);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  `include "sl_resync_runs.svh"
  `include "sl_resync_long.svh"
  `include "sl_resync_agc.svh"

  // run selection and watchdog
  initial begin
    int seed;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    scan_mode = 1'b0;
    link_quiet = 1'b0;
    for (int p = 0; p < 128; p++) begin
      peer_known[p] = 1'b0;
      path_watch[p].active = 1'b0;
    end
    path_reports = 0;
    error_count = 0;
    cycle = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_seed = longint'(seed);
    rng_state = 64'h1234_5678 + longint'(seed);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int a = 0; a < 4; a++) begin
      amplitude_shift[a] = 1;
    end
    build_tables();
    run_test();
  end

  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
