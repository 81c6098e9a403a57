module peer_bypass_repeat
  import sl_resync_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // the schedule arrives without the packet parser, so its entries may repeat a peer
  input  config_t              cfg,
  input  logic                 sched_entry_valid,
  input  logic [1:0]           sched_entry_index,
  input  sched_entry_t         sched_entry,
  input  logic                 sched_commit,
  input  logic                 sched_abort,
  input  logic [2:0]           sched_count,
  input  logic [7:0]           sched_slot_tag,
  input  logic                 inst_valid,
  input  logic [31:0]          inst_count,
  input  logic                 slot_ok,
  input  logic [14:0]          slot_instant,
  input  logic [31:0]          written_count,
  input  logic                 store_rd_valid,
  input  logic [127:0]         store_rd_data,
  input  logic                 fft_out_ready,
  input  logic                 dmrs_in_valid,
  input  logic [63:0]          dmrs_in_data,
  input  logic [63:0]          word_a_read,
  input  logic [63:0]          word_a_write,
  input  logic [63:0]          word_b_write,
  input  logic [6:0]           watch
);

  // peer state, with free words written as in the proof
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
  logic        a_write_watch;
  logic        b_write_watch;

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

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end else begin
      assume (watch == watch_q);
      never_meet: assert (!u_peer.a_meet);
      a_last_word_held: assert (!a_known_q || u_peer.u_word_a.u_macro.mem[watch] == a_word_q);
      a_last_word_read: assert (!a_check_q || a_rd_data == a_word_q);
      b_last_word_held: assert (!b_known_q || u_peer.u_word_b.u_macro.mem[watch] == b_word_q);
      b_last_word_read: assert (!b_check_q || b_rd_data == b_word_q);
    end
  end

endmodule
