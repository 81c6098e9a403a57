module scheduler
  import sl_resync_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         sched_entry_valid,
  input  logic [1:0]   sched_entry_index,
  input  sched_entry_t sched_entry,
  input  logic         sched_commit,
  input  logic         sched_abort,
  input  logic [2:0]   sched_count,
  input  logic [7:0]   sched_slot_tag,
  input  config_t      cfg,

  input  logic         inst_valid,
  input  logic [31:0]  inst_count,
  input  logic         slot_ok,
  input  logic [14:0]  slot_instant,
  input  logic [31:0]  written_count,

  output logic         pass_valid,
  output pass_req_t    pass_req,
  input  logic         pass_ready,
  input  logic         pass_done_valid,
  input  pass_done_t   pass_done,

  output logic         job_valid,
  output est_job_t     job,
  input  logic         job_ready,

  output logic         start_valid,
  output peer_start_t  start,
  input  logic         start_ready,
  input  logic         update_done_valid,
  input  logic [6:0]   update_done_peer,

  output logic         event_valid,
  output pass_event_t  event_info,
  output logic [15:0]  skipped_count,
  output logic [15:0]  overtaken_count,
  output logic [7:0]   cur_slot_tag
);

  localparam logic [14:0] SYMBOL1_START = 15'(SYMBOL0_INSTANTS);
  localparam logic [14:0] SYMBOL_STEP = 15'(SYMBOL_INSTANTS);
  localparam logic [31:0] DUE_OFFSET = 32'(SYMBOL_INSTANTS + 128 + FILTER_TAPS);

  // four instants short of overwriting the oldest instant a pass can read, S - 127 - T/2
  localparam logic [31:0] LATE_OFFSET = 32'(STORE_INSTANTS - 137 - FILTER_TAPS / 2);

  localparam logic [3:0] LAST_SYMBOL = 4'd12;

  // $signed(count - mark) >= 0, with the carry into bit 31 formed as a tree
  function automatic logic count_reached(input logic [31:0] count, input logic [31:0] mark);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;

    half_sum = count ^ ~mark;
    generate_bits = count & ~mark;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0];
    for (int span = 1; span < 32; span = span * 2) begin
      for (int position = 30; position >= span; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
      end
    end
    return !(half_sum[31] ^ generate_bits[30]);
  endfunction

  // slot boundary and loss of the slot timer
  logic slot_ok_q;
  logic swap;
  logic drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ok_q <= 1'b0;
    end else begin
      slot_ok_q <= slot_ok;
    end
  end

  assign swap = inst_valid && slot_ok && slot_instant == 15'd0;
  assign drop = slot_ok_q && !slot_ok;

  // staging, next and current schedules
  sched_entry_t [3:0] staging_q;
  sched_entry_t [3:0] next_q;
  sched_entry_t [3:0] current_q;
  logic [3:0]         staging_clk;
  logic               next_clk;
  logic               current_clk;

  for (genvar e = 0; e < 4; e++) begin : g_staging
    clock_gate u_gate (
      .clk     (clk),
      .en      (sched_entry_valid && sched_entry_index == 2'(e)),
      .test_en (test_en),
      .rst_n   (rst_n),
      .gclk    (staging_clk[e])
    );

    sched_entry_t place_q;

    always_ff @(posedge staging_clk[e]) begin
      place_q <= sched_entry;
    end

    assign staging_q[e] = place_q;
  end

  clock_gate u_next_gate (
    .clk     (clk),
    .en      (sched_commit),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= staging_q;
  end

  clock_gate u_current_gate (
    .clk     (clk),
    .en      (swap),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_q <= next_q;
  end

  logic [2:0] next_count_q;
  logic [7:0] next_tag_q;
  logic [2:0] cur_count_q;
  logic [7:0] cur_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_count_q <= 3'd0;
      next_tag_q <= 8'd0;
      cur_count_q <= 3'd0;
      cur_tag_q <= 8'd0;
    end else begin
      if (swap) begin
        cur_count_q <= next_count_q;
        cur_tag_q <= next_tag_q;
      end else if (drop) begin
        cur_count_q <= 3'd0;
        cur_tag_q <= 8'd0;
      end
      if (sched_commit) begin
        next_count_q <= sched_count;
        next_tag_q <= sched_slot_tag;
      end else if (swap || drop) begin
        next_count_q <= 3'd0;
        next_tag_q <= 8'd0;
      end
    end
  end

  assign cur_slot_tag = cur_tag_q;

  // pending flags
  logic [127:0] pending_q;
  logic [127:0] pending_set;
  logic [127:0] pending_clear;
  logic         start_fire;
  logic         issue;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (start_fire) begin
      pending_set[start.peer] = 1'b1;
    end
    if (issue && pass_req.dmrs) begin
      pending_set[pass_req.peer] = 1'b1;
    end
    if (update_done_valid) begin
      pending_clear[update_done_peer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~pending_clear) | pending_set;
    end
  end

  // peer starts, one entry per cycle in index order
  logic       start_busy_q;
  logic [1:0] start_entry_q;
  logic [3:0] start_issued_q;
  logic       start_wanted;
  logic       start_advance;
  logic       start_last;

  assign start.entry = start_entry_q;
  assign start.peer = current_q[start_entry_q].peer;
  assign start.word_a = current_q[start_entry_q].init_word_a;

  assign start_wanted = current_q[start_entry_q].start;
  assign start_valid = start_busy_q && start_wanted && slot_ok && !pending_q[start.peer];
  assign start_fire = start_valid && start_ready;
  assign start_advance = start_busy_q && (!start_wanted || start_fire);
  assign start_last = {1'b0, start_entry_q} + 3'd1 == cur_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_busy_q <= 1'b0;
      start_entry_q <= 2'd0;
      start_issued_q <= 4'd0;
    end else if (swap) begin
      start_busy_q <= next_count_q != 3'd0;
      start_entry_q <= 2'd0;
      start_issued_q <= 4'd0;
    end else if (drop) begin
      start_busy_q <= 1'b0;
    end else begin
      if (start_fire) begin
        start_issued_q[start_entry_q] <= 1'b1;
      end
      if (start_advance) begin
        start_busy_q <= !start_last;
        start_entry_q <= start_entry_q + 2'd1;
      end
    end
  end

  // pass walk in symbol-major order
  logic        pass_busy_q;
  logic [3:0]  pass_symbol_q;
  logic [1:0]  pass_entry_q;
  logic [14:0] sym_slot_q;
  logic [31:0] sym_count_q;
  logic [31:0] due_count_q;
  logic [31:0] late_count_q;
  logic        skip;
  logic        advance;
  logic        entry_last;

  assign advance = issue || skip;
  assign entry_last = {1'b0, pass_entry_q} + 3'd1 == cur_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_busy_q <= 1'b0;
    end else if (swap) begin
      pass_busy_q <= next_count_q != 3'd0;
    end else if (drop) begin
      pass_busy_q <= 1'b0;
    end else if (advance && entry_last && pass_symbol_q == LAST_SYMBOL) begin
      pass_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_symbol_q <= 4'd0;
      pass_entry_q <= 2'd0;
    end else if (swap) begin
      pass_symbol_q <= 4'd1;
      pass_entry_q <= 2'd0;
    end else if (advance) begin
      if (entry_last) begin
        pass_symbol_q <= pass_symbol_q + 4'd1;
        pass_entry_q <= 2'd0;
      end else begin
        pass_entry_q <= pass_entry_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      sym_slot_q <= SYMBOL1_START;
      sym_count_q <= inst_count + 32'(SYMBOL1_START);
      due_count_q <= inst_count + 32'(SYMBOL1_START) + DUE_OFFSET;
      late_count_q <= inst_count + 32'(SYMBOL1_START) + LATE_OFFSET;
    end else if (advance && entry_last) begin
      sym_slot_q <= sym_slot_q + SYMBOL_STEP;
      sym_count_q <= sym_count_q + 32'(SYMBOL_STEP);
      due_count_q <= due_count_q + 32'(SYMBOL_STEP);
      late_count_q <= late_count_q + 32'(SYMBOL_STEP);
    end
  end

  // due and deadline against the written count, one cycle behind
  // The sign of the difference is taken from a carry tree over bits 30 to 0,
  // which passes five levels where the subtraction rippled.
  logic due_q;
  logic late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      due_q <= count_reached(written_count, due_count_q);
      late_q <= count_reached(written_count, late_count_q);
    end
  end

  // head of the walk, reloaded the cycle after every move
  logic             head_valid_q;
  logic             head_start_q;
  logic [13:0]      head_mask;
  logic [15:0]      head_mask_wide;
  logic [3:0][30:0] head_c_init;
  logic [2:0]       dmrs_rank;
  logic [3:0]       dmrs_seen_q;
  logic [3:0][3:0]  prev_symbol_q;

  assign head_mask = current_q[pass_entry_q].dmrs_mask;
  assign head_mask_wide = {2'b00, head_mask};
  assign head_c_init = current_q[pass_entry_q].c_init;

  always_comb begin
    dmrs_rank = 3'd0;
    for (int k = 1; k < 13; k++) begin
      if (4'(k) < pass_symbol_q && head_mask[k]) begin
        dmrs_rank = dmrs_rank + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= !(swap || advance);
    end
  end

  always_ff @(posedge clk) begin
    head_start_q <= current_q[pass_entry_q].start;

    pass_req.entry <= pass_entry_q;
    pass_req.peer <= current_q[pass_entry_q].peer;
    pass_req.symbol <= pass_symbol_q;
    pass_req.dmrs <= head_mask_wide[pass_symbol_q];
    pass_req.sym_start_slot <= sym_slot_q;
    pass_req.sym_start_count <= sym_count_q;

    job.entry <= pass_entry_q;
    job.peer <= current_q[pass_entry_q].peer;
    job.symbol <= pass_symbol_q;
    job.c_init <= head_c_init[dmrs_rank[1:0]];
    job.m0 <= current_q[pass_entry_q].m0;
    job.n_re <= current_q[pass_entry_q].n_re;
    job.k_centre <= current_q[pass_entry_q].k_centre;
    job.first_dmrs <= !dmrs_seen_q[pass_entry_q];
    job.prev_symbol <= prev_symbol_q[pass_entry_q];
    job.next_sym_start <= sym_slot_q + SYMBOL_STEP;
    job.slot_tag <= cur_tag_q;
  end

  // issue and skip decisions
  logic pass_blocked;
  logic pass_go;
  logic overtaken_done;

  assign pass_blocked = pending_q[pass_req.peer] || (head_start_q && !start_issued_q[pass_req.entry]);
  assign pass_go = pass_busy_q && head_valid_q && due_q && !late_q && cfg.pass_enable && slot_ok && !pass_blocked;
  assign pass_valid = pass_go && (!pass_req.dmrs || job_ready);
  assign job_valid = pass_go && pass_req.dmrs && pass_ready;
  assign issue = pass_valid && pass_ready;
  assign overtaken_done = pass_done_valid && pass_done.overtaken;
  assign skip = pass_busy_q && head_valid_q && late_q && slot_ok && !overtaken_done;

  // dmrs history per entry within the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_seen_q <= 4'd0;
      prev_symbol_q <= '0;
    end else if (swap) begin
      dmrs_seen_q <= 4'd0;
      prev_symbol_q <= '0;
    end else if (issue && pass_req.dmrs) begin
      dmrs_seen_q[pass_req.entry] <= 1'b1;
      prev_symbol_q[pass_req.entry] <= pass_req.symbol;
    end
  end

  // slot tags of issued passes, matched to pass_done in issue order
  logic [3:0][7:0] tag_fifo_q;
  logic [1:0]      tag_wr_q;
  logic [1:0]      tag_rd_q;
  logic [2:0]      tag_used_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wr_q <= 2'd0;
      tag_rd_q <= 2'd0;
      tag_used_q <= 3'd0;
    end else begin
      if (issue) begin
        tag_wr_q <= tag_wr_q + 2'd1;
      end
      if (pass_done_valid) begin
        tag_rd_q <= tag_rd_q + 2'd1;
      end
      tag_used_q <= tag_used_q + 3'(issue) - 3'(pass_done_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_fifo_q[tag_wr_q] <= cur_tag_q;
    end
  end

  // pass events and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      skipped_count <= 16'd0;
      overtaken_count <= 16'd0;
    end else begin
      event_valid <= overtaken_done || skip;
      if (skip && skipped_count != 16'hffff) begin
        skipped_count <= skipped_count + 16'd1;
      end
      if (overtaken_done && overtaken_count != 16'hffff) begin
        overtaken_count <= overtaken_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (overtaken_done) begin
      event_info.slot_tag <= tag_fifo_q[tag_rd_q];
      event_info.peer <= pass_done.peer;
      event_info.symbol <= pass_done.symbol;
      event_info.skipped <= 1'b0;
      event_info.overtaken <= 1'b1;
    end else if (skip) begin
      event_info.slot_tag <= cur_tag_q;
      event_info.peer <= pass_req.peer;
      event_info.symbol <= pass_req.symbol;
      event_info.skipped <= 1'b1;
      event_info.overtaken <= 1'b0;
    end
  end

  // staging is only read at a commit, so an abort needs no action here
  logic unused_fields;

  assign unused_fields = ^{sched_abort, cfg.agc_enable, cfg.agc_target, cfg.kpt, cfg.kit, cfg.kpf, cfg.kif,
                           pass_done.entry, pass_done.dmrs};

  // synthesis translate_off
  // The assertions start after two cycles of reset. The synchronizer's power-up state can give a single low
  // cycle, after which the values that the assertions take from earlier cycles are still unknown.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low_q <= !rst_n;
    if (!rst_n && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  // rules of the walk
  pass_not_pending: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pass_valid && pass_ready |-> !pending_q[pass_req.peer]);

  start_not_pending: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    start_valid && start_ready |-> !pending_q[start.peer]);

  dmrs_with_job: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (job_valid && job_ready) == (pass_valid && pass_ready && pass_req.dmrs));

  pass_is_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pass_valid && pass_ready |-> pass_req.symbol == pass_symbol_q && pass_req.entry == pass_entry_q);

  pass_order: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !swap |=> {pass_symbol_q, pass_entry_q} >= $past({pass_symbol_q, pass_entry_q}));

  pass_deadline: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pass_valid && pass_ready |-> $signed(written_count - pass_req.sym_start_count - DUE_OFFSET) >= 0
                                 && $signed(pass_req.sym_start_count + LATE_OFFSET - written_count) >= 0);

  update_of_pending: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    update_done_valid |-> pending_q[update_done_peer]);

  tag_fifo_filled: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pass_done_valid |-> tag_used_q != 3'd0);

  tag_fifo_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    issue |-> tag_used_q != 3'd4 || pass_done_valid);
  // synthesis translate_on

endmodule
