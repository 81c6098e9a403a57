module peer_bypass
  import sl_resync_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pkt_in_valid,
  input  logic          pkt_in_last,
  input  logic [63:0]   pkt_in_data,
  input  logic          inst_valid,
  input  logic [31:0]   inst_count,
  input  logic          slot_ok,
  input  logic [14:0]   slot_instant,
  input  logic [31:0]   written_count,
  input  logic          store_rd_valid,
  input  logic [127:0]  store_rd_data,
  input  logic          fft_out_ready,
  input  logic          dmrs_in_valid,
  input  logic [63:0]   dmrs_in_data,
  input  logic [63:0]   word_a_read,
  input  logic [63:0]   word_a_write,
  input  logic [63:0]   word_b_write,
  input  logic [6:0]    watch
);

  // packets in
  config_t      cfg;
  logic         sched_entry_valid;
  logic [1:0]   sched_entry_index;
  sched_entry_t sched_entry;
  logic         sched_commit;
  logic         sched_abort;
  logic [2:0]   sched_count;
  logic [7:0]   sched_slot_tag;

  packet_rx u_pkt_rx (
    .clk               (clk),
    .rst_n             (rst_n),
    .pkt_valid         (pkt_in_valid),
    .pkt_last          (pkt_in_last),
    .pkt_data          (pkt_in_data),
    .pkt_ready         (),
    .cfg               (cfg),
    .cfg_slot_start_wr (),
    .cfg_slot_start    (),
    .cfg_gain_wr       (),
    .cfg_gain          (),
    .sched_entry_valid (sched_entry_valid),
    .sched_entry_index (sched_entry_index),
    .sched_entry       (sched_entry),
    .sched_commit      (sched_commit),
    .sched_abort       (sched_abort),
    .sched_count       (sched_count),
    .sched_slot_tag    (sched_slot_tag),
    .status_req        (),
    .pkt_errors        ()
  );

  // peer state
  // Both macros take the words written as free values, which keeps the estimator's arithmetic out of the proof.
  // Enables and addresses are the estimator's own.
  logic        a_rd_en;
  logic [6:0]  a_rd_addr;
  logic [63:0] a_rd_data;
  logic        a_wr_en;
  logic [6:0]  a_wr_addr;
  logic [63:0] a_wr_data;
  logic        b_rd_en;
  logic [6:0]  b_rd_addr;
  logic [63:0] b_rd_data;
  logic        b_wr_en;
  logic [6:0]  b_wr_addr;
  logic [63:0] b_wr_data;
  logic [63:0] est_a_wr_data;
  logic [63:0] est_b_wr_data;

  assign a_wr_data = word_a_write;
  assign b_wr_data = word_b_write;

  peer_state u_peer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .a_rd_en   (a_rd_en),
    .a_rd_addr (a_rd_addr),
    .a_rd_data (a_rd_data),
    .a_wr_en   (a_wr_en),
    .a_wr_addr (a_wr_addr),
    .a_wr_data (a_wr_data),
    .b_rd_en   (b_rd_en),
    .b_rd_addr (b_rd_addr),
    .b_rd_data (b_rd_data),
    .b_wr_en   (b_wr_en),
    .b_wr_addr (b_wr_addr),
    .b_wr_data (b_wr_data)
  );

  // scheduler
  logic        pass_valid;
  logic        pass_ready;
  pass_req_t   pass_req;
  logic        pass_start_valid;
  pass_start_t pass_start;
  logic        pass_done_valid;
  pass_done_t  pass_done;
  logic        job_valid;
  logic        job_ready;
  est_job_t    job;
  logic        start_valid;
  logic        start_ready;
  peer_start_t start;
  logic        update_done_valid;
  logic [6:0]  update_done_peer;

  scheduler u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (1'b0),
    .sched_entry_valid (sched_entry_valid),
    .sched_entry_index (sched_entry_index),
    .sched_entry       (sched_entry),
    .sched_commit      (sched_commit),
    .sched_abort       (sched_abort),
    .sched_count       (sched_count),
    .sched_slot_tag    (sched_slot_tag),
    .cfg               (cfg),
    .inst_valid        (inst_valid),
    .inst_count        (inst_count),
    .slot_ok           (slot_ok),
    .slot_instant      (slot_instant),
    .written_count     (written_count),
    .pass_valid        (pass_valid),
    .pass_req          (pass_req),
    .pass_ready        (pass_ready),
    .pass_done_valid   (pass_done_valid),
    .pass_done         (pass_done),
    .job_valid         (job_valid),
    .job               (job),
    .job_ready         (job_ready),
    .start_valid       (start_valid),
    .start             (start),
    .start_ready       (start_ready),
    .update_done_valid (update_done_valid),
    .update_done_peer  (update_done_peer),
    .event_valid       (),
    .event_info        (),
    .skipped_count     (),
    .overtaken_count   (),
    .cur_slot_tag      ()
  );

  // correction pipe
  // The pipe reads word A as a free value, which keeps the estimator's arithmetic out of the proof. Every word that
  // the peer state can return is among its values.
  correction u_corr (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (1'b0),
    .pass_valid       (pass_valid),
    .pass_req         (pass_req),
    .pass_ready       (pass_ready),
    .peer_rd_en       (a_rd_en),
    .peer_rd_addr     (a_rd_addr),
    .peer_rd_data     (word_a_read),
    .store_rd_req     (),
    .store_rd_addr    (),
    .store_rd_valid   (store_rd_valid),
    .store_rd_data    (store_rd_data),
    .written_count    (written_count),
    .fft_valid        (),
    .fft_data         (),
    .fft_ready        (fft_out_ready),
    .pass_start_valid (pass_start_valid),
    .pass_start       (pass_start),
    .pass_done_valid  (pass_done_valid),
    .pass_done        (pass_done)
  );

  // estimator
  estimator u_est (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (1'b0),
    .dmrs_valid        (dmrs_in_valid),
    .dmrs_data         (dmrs_in_data),
    .job_valid         (job_valid),
    .job               (job),
    .job_ready         (job_ready),
    .pass_start_valid  (pass_start_valid),
    .pass_start        (pass_start),
    .pass_done_valid   (pass_done_valid),
    .pass_done         (pass_done),
    .start_valid       (start_valid),
    .start             (start),
    .start_ready       (start_ready),
    .a_wr_en           (a_wr_en),
    .a_wr_addr         (a_wr_addr),
    .a_wr_data         (est_a_wr_data),
    .b_rd_en           (b_rd_en),
    .b_rd_addr         (b_rd_addr),
    .b_rd_data         (b_rd_data),
    .b_wr_en           (b_wr_en),
    .b_wr_addr         (b_wr_addr),
    .b_wr_data         (est_b_wr_data),
    .cfg               (cfg),
    .update_done_valid (update_done_valid),
    .update_done_peer  (update_done_peer),
    .report_valid      (),
    .report            ()
  );

  // the first cycle is in reset, and the claim holds from the first reset on
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // last word written at the watched peer index, in each macro
  logic [6:0]  watch_q;
  logic        a_known_q = 1'b0;
  logic [63:0] a_word_q;
  logic        a_check_q = 1'b0;
  logic        b_known_q = 1'b0;
  logic [63:0] b_word_q;
  logic        b_check_q = 1'b0;

  // The units' requests are followed from the first reset on, because before it their registers are unknown. A read
  // in reset is not checked, because reset clears the bypass flag.
  logic a_write_watch;
  logic b_write_watch;

  assign a_write_watch = reset_done && a_wr_en && a_wr_addr == watch;
  assign b_write_watch = reset_done && b_wr_en && b_wr_addr == watch;

  always_ff @(posedge clk) begin
    watch_q <= watch;
    if (a_write_watch) begin
      a_known_q <= 1'b1;
      a_word_q <= a_wr_data;
    end
    if (b_write_watch) begin
      b_known_q <= 1'b1;
      b_word_q <= b_wr_data;
    end
    a_check_q <= reset_done && rst_n && a_rd_en && a_rd_addr == watch && (a_known_q || a_write_watch);
    b_check_q <= reset_done && rst_n && b_rd_en && b_rd_addr == watch && (b_known_q || b_write_watch);
  end

  // the entries of the current schedule name distinct peers and number at most four
  logic distinct;

  always_comb begin
    distinct = (u_sched.cur_count_q <= 3'd4);
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (j < int'(u_sched.cur_count_q) && u_sched.current_q[i].peer == u_sched.current_q[j].peer) begin
          distinct = 1'b0;
        end
      end
    end
  end

  // The claim needs these facts, each proved with it by induction. A job in the estimator's queue keeps its
  // peer's pending flag set, so no pass of that peer issues while the job's update can be written, and no two
  // jobs share a peer. The back end works on the oldest job, which is complete and not late, and elements in the
  // pipeline belong to open jobs. The start walk and the pass walk stay within the schedule, and a started entry
  // lies behind the start walk. The queue's registered decodes equal the pointers, flags and count that they copy.
  logic queue_pending;
  logic queue_distinct;
  logic back_oldest;
  logic late_ended;
  logic elements_open;
  logic head_current;
  logic walks_inside;
  logic started_behind;
  logic push_copies;
  logic prep_copies;

  always_comb begin
    queue_pending = 1'b1;
    queue_distinct = 1'b1;
    late_ended = 1'b1;
    started_behind = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (u_est.held[i] && !u_sched.pending_q[u_est.job_peer[i]]) begin
        queue_pending = 1'b0;
      end
      for (int j = i + 1; j < 4; j++) begin
        if (u_est.held[i] && u_est.held[j] && u_est.job_peer[i] == u_est.job_peer[j]) begin
          queue_distinct = 1'b0;
        end
      end
      if (u_est.late[i] && u_est.held[i] && !u_est.ended[i]) begin
        late_ended = 1'b0;
      end
      if (u_sched.start_busy_q && u_sched.start_issued_q[i] && i >= int'(u_sched.start_entry_q)) begin
        started_behind = 1'b0;
      end
    end
    back_oldest = !u_est.back_busy
               || (u_est.held[u_est.back_index] && u_est.back_index == u_est.oldest_ptr
                   && !u_est.late[u_est.back_index] && u_est.ended[u_est.back_index]
                   && u_est.back_cycle >= 5'd4 && u_est.back_cycle <= 5'd22
                   && (u_est.back_cycle == 5'd4 || u_est.back_peer == u_est.job_peer[u_est.back_index]));
    elements_open = (!u_est.elem2_valid
                     || (u_est.held[u_est.elem2_index] && !u_est.late[u_est.elem2_index]
                         && !(u_est.back_busy && u_est.back_index == u_est.elem2_index)
                         && (!u_est.elem2_last || u_est.ended[u_est.elem2_index])))
                 && (!u_est.elem3_valid
                     || (u_est.held[u_est.elem3_index] && !u_est.late[u_est.elem3_index]
                         && !(u_est.back_busy && u_est.back_index == u_est.elem3_index)
                         && (!u_est.elem3_last || u_est.ended[u_est.elem3_index])))
                 && !(u_est.elem3_valid && u_est.elem3_last && u_est.elem2_valid
                      && u_est.elem2_index == u_est.elem3_index);
    head_current = !u_sched.head_valid_q
                || (u_sched.pass_req.entry == u_sched.pass_entry_q
                    && u_sched.pass_req.peer == u_sched.current_q[u_sched.pass_entry_q].peer
                    && u_sched.head_start_q == u_sched.current_q[u_sched.pass_entry_q].start);
    push_copies = u_est.push_free == !u_est.held[u_est.push_ptr]
               && u_est.push_onehot == 4'd1 << u_est.push_ptr;
    prep_copies = u_est.prep_onehot == 4'd1 << u_est.prep_ptr
               && (!u_est.u_prepare.busy || u_est.u_prepare.remaining_zero == (u_est.u_prepare.remaining == 14'd0));
    walks_inside = (!u_sched.start_busy_q || {1'b0, u_sched.start_entry_q} < u_sched.cur_count_q)
                && (!u_sched.pass_busy_q || {1'b0, u_sched.pass_entry_q} < u_sched.cur_count_q)
                && job.peer == pass_req.peer;
  end

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end else begin
      assume (watch == watch_q);
      schedule_distinct: assert (distinct);
      queue_pending_holds: assert (queue_pending);
      queue_distinct_holds: assert (queue_distinct);
      back_oldest_holds: assert (back_oldest);
      late_ended_holds: assert (late_ended);
      elements_open_holds: assert (elements_open);
      head_current_holds: assert (head_current);
      walks_inside_holds: assert (walks_inside);
      started_behind_holds: assert (started_behind);
      push_copies_hold: assert (push_copies);
      prep_copies_hold: assert (prep_copies);
      never_meet: assert (!u_peer.a_meet);
      bypass_clear: assert (!u_peer.a_bypass_q);
      never_meet_b: assert (!u_peer.b_meet);
      bypass_b_clear: assert (!u_peer.b_bypass_q);
      a_last_word_held: assert (!a_known_q || u_peer.u_word_a.u_macro.mem[watch] == a_word_q);
      a_last_word_read: assert (!a_check_q || a_rd_data == a_word_q);
      b_last_word_held: assert (!b_known_q || u_peer.u_word_b.u_macro.mem[watch] == b_word_q);
      b_last_word_read: assert (!b_check_q || b_rd_data == b_word_q);
    end
  end

  // reachable cases near the claim: a read of word A in the cycle of a peer start's write, an estimator update's
  // write, and a checked read of word A
  always_comb begin
    if (reset_done && rst_n) begin
      read_with_start: cover (a_rd_en && a_wr_en && u_est.update_done_valid && u_est.b_wr_en);
      update_written: cover (a_wr_en && u_est.back_busy && u_est.back_cycle == 5'd22);
      a_word_checked: cover (a_check_q);
    end
  end

endmodule
