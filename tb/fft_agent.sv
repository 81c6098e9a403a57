`timescale 1ns / 1ps

module fft_agent (
  input  logic        clk,
  input  logic        in_reset,
  input  logic [47:0] fft_out_data,
  input  logic        fft_out_valid,
  output logic        fft_out_ready,
  output logic [63:0] dmrs_in_data,
  output logic        dmrs_in_valid,
  input  logic        dmrs_in_ready
);

  import sl_resync_pkg::*;
  import resync_model_pkg::*;
  import resync_tb_pkg::*;

  // ready pattern
  typedef struct {
    int peer;
    int symbol;
    int index;
    int length;
  } stall_t;

  int      ready_percent;
  stall_t  stalls [$];
  int      stall_left;
  int      skips_allowed;

  // DMRS return
  int      dmrs_latency;
  int      dmrs_gap_percent;
  int      next_pass_offsets [$];
  real     symbol_period_ns;
  real     period_ns;

  // pass being received
  bit      in_pass;
  pass_t   pass;
  word_a_t pass_word_a;
  int      pass_prev_symbol;
  int      pass_index;
  longint  pass_first_cycle;
  real     pass_first_ns;
  bit      pass_ready_throughout;
  bit      pass_check_data;
  logic [31:0] expected [4];

  // results
  typedef struct {
    pass_t  pass;
    longint first_cycle;
    longint last_cycle;
  } pass_record_t;

  pass_record_t pass_log [$];
  int      pass_cycles;
  int      passes_done;
  int      samples_done;
  pass_t   skipped_passes [$];
  pass_t   overtaken_expected [$];

  // jobs waiting to be returned
  typedef struct {
    est_job_model_t job;
    logic [31:0]    elements [];
    real            send_ns;
  } dmrs_job_t;

  dmrs_job_t jobs [$];
  longint    job_release;
  int        jobs_late;
  stray_t    strays [$];
  real       aimed_ns [int];
  int        element_index;
  int        jobs_sent;
  bit        verbose;

  initial begin
    ready_percent = 100;
    stall_left = 0;
    skips_allowed = 0;
    dmrs_latency = 200;
    dmrs_gap_percent = 0;
    in_pass = 1'b0;
    pass_cycles = 0;
    passes_done = 0;
    samples_done = 0;
    element_index = 0;
    jobs_sent = 0;
    job_release = -1000;
    jobs_late = 0;
    verbose = $test$plusargs("verbose");
    symbol_period_ns = real'(SYMBOL_INSTANTS) * 2.0 * 8.138;
    period_ns = 0.941;
    fft_out_ready = 1'b0;
    dmrs_in_valid = 1'b0;
    dmrs_in_data = '0;
  end

  // a pass that a disturbance of the link or the store may have spoilt is not compared
  function automatic void forgive_pass();
    pass_check_data = 1'b0;
  endfunction

  function automatic longint first_cycle_of(input int symbol, input int entry);
    foreach (pass_log[i]) begin
      if (pass_log[i].pass.symbol == symbol && pass_log[i].pass.entry == entry) begin
        return pass_log[i].first_cycle;
      end
    end
    return -1;
  endfunction

  function automatic void flush();
    in_pass = 1'b0;
    jobs.delete();
    strays.delete();
    job_release = -1000;
    element_index = 0;
    stall_left = 0;
  endfunction

  function automatic bit expect_overtaken(input pass_t candidate);
    foreach (overtaken_expected[i]) begin
      if (overtaken_expected[i].peer == candidate.peer && overtaken_expected[i].symbol == candidate.symbol) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // phase in turns of a delay and frequency path at element m, through the pass's word A at the window centre
  function automatic real path_turns(input est_job_model_t job, input channel_t path, input int m);
    longint centre2;
    longint nco;
    real    bin;
    real    residual;
    real    carrier;
    centre2 = window_centre2(job.symbol);
    nco = ((longint'(job.old_word_a.phase) << 7) + longint'(job.old_word_a.freq) * centre2) & ((longint'(1) << 33) - 1);
    bin = real'(job.k_centre + 2 * m - (job.n_re - 1));
    residual = path.delay - real'(word_a_delay(job.old_word_a)) / 32.0;
    carrier = path.freq * real'(centre2) / 8589934592.0;
    carrier = carrier - $floor(carrier);
    return -bin * residual / 2048.0 + carrier - real'(nco) / 8589934592.0;
  endfunction

  // elements of one DMRS job through the peer's channel
  function automatic void make_elements(input est_job_model_t job, output logic [31:0] elements []);
    int  re_i [];
    int  re_q [];
    real angle;
    real amplitude;
    real value_i;
    real value_q;
    real pi;
    channel_t path;
    pi = 3.14159265358979323846;
    path = channel[job.peer];
    dmrs_sequence(job.c_init, job.m0, job.n_re, re_i, re_q);
    elements = new[job.n_re * 4];
    for (int m = 0; m < job.n_re; m++) begin
      for (int a = 0; a < 4; a++) begin
        if (path.kind == CHANNEL_DELAY_FREQ) begin
          angle = path.phase[a] + 2.0 * pi * path_turns(job, path, m);
        end else begin
          angle = path.phase[a] + path.slope * real'(m) + path.rotation * real'(job.symbol);
          if (path.step_symbol > 0 && job.symbol >= path.step_symbol) begin
            angle = angle + path.slope_step * real'(m) + path.rotation_step * real'(job.symbol - path.step_symbol + 1);
          end
        end
        amplitude = real'(path.amplitude * path.gain[a]) / 4.0;
        if (path.kind == CHANNEL_DELAY_FREQ && job.symbol == path.silent_symbol) begin
          amplitude = 0.0;
        end
        value_i = amplitude * (real'(re_i[m]) * $cos(angle) - real'(re_q[m]) * $sin(angle));
        value_q = amplitude * (real'(re_i[m]) * $sin(angle) + real'(re_q[m]) * $cos(angle));
        elements[m * 4 + a] = {saturate16(longint'($floor(value_q + 0.5))), saturate16(longint'($floor(value_i + 0.5)))};
      end
    end
  endfunction

  function automatic void queue_job(input pass_t done, input word_a_t used, input bit bad, input real first_ns);
    dmrs_job_t item;
    entry_t    entry;
    int        offset;
    entry = current_schedule.entries[done.entry];
    item.job.entry = done.entry;
    item.job.peer = done.peer;
    item.job.symbol = done.symbol;
    item.job.c_init = entry.c_init[dmrs_index(entry.dmrs_mask, done.symbol)];
    item.job.m0 = entry.m0;
    item.job.n_re = entry.n_re;
    item.job.k_centre = entry.k_centre;
    item.job.prev_symbol = pass_prev_symbol;
    item.job.first_dmrs = (item.job.prev_symbol == 0);
    item.job.next_sym_start = sym_start(done.symbol + 1);
    item.job.slot_tag = current_schedule.tag;
    item.job.bad = bad;
    item.job.late = 1'b0;
    item.job.old_word_a = used;
    make_elements(item.job, item.elements);
    item.send_ns = $realtime + real'(dmrs_latency) * period_ns;
    // aim the last element so that the update lands just before the peer's next pass reads word A
    if (next_pass_offsets.size() != 0) begin
      offset = next_pass_offsets.pop_front();
      item.send_ns = first_ns + symbol_period_ns - real'(TAPS + 15 + 22 + offset + item.job.n_re * 4 - 1) * period_ns;
      aimed_ns[done.peer] = first_ns + symbol_period_ns;
      note($sformatf("DMRS of peer %0d symbol %0d aimed %0d cycles before its next pass", done.peer, done.symbol, offset));
    end
    jobs.push_back(item);
  endfunction

  // cycle is the first in which the job's last element is valid; a job is late while the job ahead is still held
  // in its cycle 4, and a late job is released two cycles after the job ahead
  function automatic void finish_job(input dmrs_job_t item);
    est_result_t result;
    report_t     report;
    item.job.late = (job_release >= cycle + 4);
    job_release = item.job.late ? job_release + 2 : cycle + 22;
    jobs_late = jobs_late + int'(item.job.late);
    if (verbose || item.job.late) begin
      note($sformatf("DMRS job of peer %0d symbol %0d ends in cycle %0d%s", item.job.peer, item.job.symbol, cycle,
                     item.job.late ? ", late" : ""));
    end
    estimate(item.job, item.elements, result);
    if (!result.bad) begin
      peer_word_a[item.job.peer] = result.word_a;
    end
    jobs_sent = jobs_sent + 1;
    if (!report_queued(1'b0)) begin
      return;
    end
    report.length = 3;
    report.what = $sformatf("PEER_REPORT peer %0d symbol %0d", item.job.peer, item.job.symbol);
    for (int w = 0; w < 3; w++) begin
      report.words[w] = result.words[w];
      report.mask[w] = '1;
    end
    report.count_check = 1'b0;
    peer_reports.push_back(report);
  endfunction

  // one sample that the FFT takes at the coming edge
  function automatic void take_sample(input logic [47:0] data);
    int    peer;
    int    symbol;
    int    antenna;
    bit    first;
    bit    last;
    bit    dmrs;
    int    n;
    peer = int'(data[38:32]);
    symbol = int'(data[42:39]);
    antenna = int'(data[44:43]);
    first = data[45];
    last = data[46];
    dmrs = data[47];

    if (first) begin
      if (in_pass) begin
        fail($sformatf("pass of peer %0d symbol %0d starts after %0d samples of the previous one", peer, symbol, pass_index));
      end
      in_pass = 1'b1;
      pass_index = 0;
      pass_first_cycle = cycle;
      pass_first_ns = $realtime;
      pass_ready_throughout = 1'b1;
      // only a run that stalls the FFT beyond what a symbol absorbs may lose a pass
      while (expected_passes.size() != 0 && (expected_passes[0].peer != peer || expected_passes[0].symbol != symbol)) begin
        if (skips_allowed == 0) begin
          fail($sformatf("pass of peer %0d symbol %0d skipped with no stall to explain it", expected_passes[0].peer,
                         expected_passes[0].symbol));
        end else begin
          skips_allowed = skips_allowed - 1;
        end
        skipped_passes.push_back(expected_passes.pop_front());
      end
      if (expected_passes.size() == 0) begin
        fail($sformatf("pass of peer %0d symbol %0d is not in the schedule", peer, symbol));
        pass.entry = 0;
        pass.peer = peer;
        pass.symbol = symbol;
        pass.dmrs = dmrs;
      end else begin
        pass = expected_passes.pop_front();
      end
      if (!peer_known[peer]) begin
        fail($sformatf("pass of peer %0d that was never started", peer));
      end
      pass_word_a = peer_word_a[peer];
      if (aimed_ns.exists(peer)) begin
        note($sformatf("next pass of peer %0d starts %0.1f cycles after the aimed time", peer,
                       ($realtime - aimed_ns[peer]) / period_ns));
        aimed_ns.delete(peer);
      end
      if (pass.dmrs) begin
        pass_prev_symbol = last_job_symbol[pass.entry];
        last_job_symbol[pass.entry] = pass.symbol;
      end
      pass_check_data = !expect_overtaken(pass);
    end

    if (!in_pass) begin
      fail($sformatf("sample outside a pass (tag %h)", data[47:32]));
      return;
    end

    n = pass_index / 4;
    if (peer != pass.peer || symbol != pass.symbol || antenna != pass_index % 4 || first != (pass_index == 0) ||
        last != (pass_index == PASS_SAMPLES - 1) || dmrs != pass.dmrs) begin
      fail($sformatf("tag %h at sample %0d of pass peer %0d symbol %0d dmrs %0d", data[47:32], pass_index,
                     pass.peer, pass.symbol, pass.dmrs));
    end
    if (pass_check_data) begin
      if (pass_index % 4 == 0) begin
        correct_instant(pass_word_a, sym_start(pass.symbol), slot_origin + sym_start(pass.symbol), n, expected);
      end
      if (data[31:0] !== expected[pass_index % 4]) begin
        fail($sformatf("peer %0d symbol %0d instant %0d antenna %0d: sample %h, model %h (word A %h)", pass.peer,
                       pass.symbol, n, pass_index % 4, data[31:0], expected[pass_index % 4], pass_word_a));
      end
    end
    samples_done = samples_done + 1;

    foreach (stalls[s]) begin
      if (stalls[s].peer == pass.peer && stalls[s].symbol == pass.symbol && stalls[s].index == pass_index) begin
        stall_left = stalls[s].length;
        note($sformatf("FFT stalls %0d cycles after sample %0d of peer %0d symbol %0d", stalls[s].length, pass_index,
                       pass.peer, pass.symbol));
      end
    end

    pass_index = pass_index + 1;
    if (last || pass_index == PASS_SAMPLES) begin
      pass_record_t record;
      in_pass = 1'b0;
      passes_done = passes_done + 1;
      record.pass = pass;
      record.first_cycle = pass_first_cycle;
      record.last_cycle = cycle;
      pass_log.push_back(record);
      if (verbose) begin
        note($sformatf("pass of peer %0d symbol %0d entry %0d from cycle %0d to %0d", pass.peer, pass.symbol, pass.entry,
                       pass_first_cycle, cycle));
      end
      if (pass_ready_throughout && int'(cycle - pass_first_cycle + 1) > pass_cycles) begin
        pass_cycles = int'(cycle - pass_first_cycle + 1);
      end
      if (pass.dmrs) begin
        queue_job(pass, pass_word_a, expect_overtaken(pass), pass_first_ns);
      end
    end
  endfunction

  always @(negedge clk) begin
    logic ready;
    stray_t stray;
    if (in_reset) begin
      fft_out_ready = 1'b0;
      dmrs_in_valid = 1'b0;
      flush();
    end else begin
      // ready for the coming edge
      if (stall_left > 0) begin
        ready = 1'b0;
        stall_left = stall_left - 1;
      end else if (ready_percent >= 100) begin
        ready = 1'b1;
      end else begin
        ready = (random_range(0, 99) < ready_percent);
      end
      fft_out_ready = ready;
      if (in_pass && !ready) begin
        pass_ready_throughout = 1'b0;
      end
      if (fft_out_valid === 1'b1 && ready) begin
        take_sample(fft_out_data);
      end else if (fft_out_valid !== 1'b0 && fft_out_valid !== 1'b1) begin
        fail("fft_out_valid is unknown out of reset");
      end

      // DMRS elements, one per cycle
      dmrs_in_valid = 1'b0;
      if (strays.size() != 0 && (strays[0].peer < 0 ? jobs.size() == 0 || $realtime < jobs[0].send_ns :
          jobs.size() != 0 && $realtime >= jobs[0].send_ns && strays[0].peer == jobs[0].job.peer &&
          strays[0].symbol == jobs[0].job.symbol && strays[0].index == element_index)) begin
        stray = strays.pop_front();
        dmrs_in_data = stray.element;
        dmrs_in_valid = 1'b1;
      end else if (jobs.size() != 0 && $realtime >= jobs[0].send_ns && !(dmrs_gap_percent > 0 && random_range(0, 99) < dmrs_gap_percent)) begin
        logic [31:0] tag;
        int m;
        int a;
        m = element_index / 4;
        a = element_index % 4;
        tag = '0;
        tag[6:0] = 7'(jobs[0].job.peer);
        tag[10:7] = 4'(jobs[0].job.symbol);
        tag[12:11] = 2'(a);
        tag[13] = (element_index == 0);
        tag[14] = (element_index == jobs[0].job.n_re * 4 - 1);
        dmrs_in_data = {tag, jobs[0].elements[element_index]};
        if (verbose && (tag[13] || tag[14])) begin
          note($sformatf("DMRS element %0d of peer %0d symbol %0d offered", element_index, jobs[0].job.peer, jobs[0].job.symbol));
        end
        dmrs_in_valid = 1'b1;
        if (dmrs_in_ready === 1'b1) begin
          element_index = element_index + 1;
          if (element_index == jobs[0].job.n_re * 4) begin
            finish_job(jobs.pop_front());
            element_index = 0;
          end
        end
      end
    end
  end

endmodule
