module store_equal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [11:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_req,
  input  logic [11:0]  rd_addr,
  input  logic [10:0]  pair,
  input  logic [1:0]   preset
);

  // both stores on the same inputs
  logic         r30_rd_valid;
  logic [127:0] r30_rd_data;
  logic         b8_rd_valid;
  logic [127:0] b8_rd_data;

  symbol_store_r30 u_r30 (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_valid (r30_rd_valid),
    .rd_data  (r30_rd_data)
  );

  symbol_store u_b8 (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_valid (b8_rd_valid),
    .rd_data  (b8_rd_data)
  );

  // tracked pair
  // The proof follows the instants 2w and 2w + 1 of a free word w, which share one derivative word, so the
  // read-modify-write that keeps the odd half is inside it. Every macro keeps row w[10:3], which holds both
  // instants in both stores.
  logic [7:0]             track_row;
  logic [15:0][127:0]     r30_kept;
  logic [127:0]           r30_even_word;
  logic [127:0]           r30_odd_word;

  assign track_row = pair[10:3];

  for (genvar b = 0; b < 16; b++) begin : g_r30_macro
    assign r30_kept[b] = u_r30.g_bank[b].u_bank.u_macro.kept_word;

    always_comb begin
      kept_row: assume (u_r30.g_bank[b].u_bank.u_macro.kept_row == track_row);
    end
  end

  assign r30_even_word = r30_kept[{pair[2:0], 1'b0}];
  assign r30_odd_word = r30_kept[{pair[2:0], 1'b1}];

  logic [7:0][255:0]      b8_kept;
  logic [7:0]             b8_kept_write;
  logic [127:0]           b8_even_word;
  logic [127:0]           b8_odd_word;

  for (genvar b = 0; b < 8; b++) begin : g_b8_macro
    assign b8_kept[b] = u_b8.g_bank[b].u_bank.u_macro.kept_word;
    assign b8_kept_write[b] = u_b8.g_bank[b].u_bank.u_macro.kept_write;

    always_comb begin
      kept_row: assume (u_b8.g_bank[b].u_bank.u_macro.kept_row == track_row);
    end
  end

  assign b8_even_word = b8_kept[pair[2:0]][127:0];
  assign b8_odd_word = b8_kept[pair[2:0]][255:128];

  // reset history
  logic reset_done = 1'b0;
  logic reset_done_q = 1'b0;
  logic reset_q = 1'b0;
  logic started = 1'b0;
  logic first_cycle;
  logic traffic;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
    reset_done_q <= reset_done;
    reset_q <= !rst_n;
    if (reset_done && rst_n) begin
      started <= 1'b1;
    end
  end

  assign first_cycle = reset_done && rst_n && !started;
  assign traffic = started || first_cycle;

  // requester history
  logic [10:0] pair_q;
  logic [1:0]  preset_q;
  logic [3:0]  write_gap_q = 4'd9;
  logic [11:0] last_write_q;
  logic        restart_due_q = 1'b1;
  logic        wrote_q;
  logic        read_q = 1'b0;
  logic [11:0] last_read_q;
  logic [3:0]  read_run_q = 4'd0;

  always_ff @(posedge clk) begin
    pair_q <= pair;
    preset_q <= preset;
    if (wr_valid) begin
      write_gap_q <= 4'd0;
      last_write_q <= wr_addr;
    end else if (write_gap_q != 4'd9) begin
      write_gap_q <= write_gap_q + 4'd1;
    end
    if (!rst_n) begin
      restart_due_q <= 1'b1;
    end else if (wr_valid) begin
      restart_due_q <= 1'b0;
    end
    wrote_q <= rst_n && wr_valid;
    read_q <= rd_req;
    last_read_q <= rd_addr;
    read_run_q <= rd_req ? read_run_q + 4'd1 : 4'd0;
  end

  // requester rules
  // A requester may still request in the first cycle of a reset, from registers that the reset has not yet
  // cleared, but not later in it.
  always_comb begin
    if (!reset_done) begin
      rule_first_reset: assume (!rst_n);
    end else begin
      rule_pair: assume (pair == pair_q);
      rule_preset: assume (preset == preset_q);
    end
    if (reset_q && !rst_n) begin
      rule_reset_write: assume (!wr_valid);
      rule_reset_read: assume (!rd_req);
    end
    if (wr_valid) begin
      rule_write_gap: assume (write_gap_q == 4'd9);
      rule_write_address: assume (wr_addr == 12'd0 || (!restart_due_q && wr_addr == last_write_q + 12'd1));
    end
    if (rd_req) begin
      rule_read_run: assume (read_run_q < 4'd8);
      rule_read_step: assume (!read_q || rd_addr == last_read_q + 12'd1);
    end
  end

  // record of the tracked pair
  // A write requested in cycle c is returned by reads from cycle c + 2 on, as release 3.0's outcome table gives.
  // A reset empties the record, since the derivative drops its held instant. After the first reset the record may
  // start full (preset), with words that both stores hold, as after earlier traffic, which keeps the covers short.
  logic [1:0]        written_q;
  logic [1:0][127:0] word_q;
  logic [1:0]        known_q;
  logic [1:0][127:0] visible_q;
  logic              track_write_q = 1'b0;
  logic              track_half_q;

  always_ff @(posedge clk) begin
    track_write_q <= rst_n && wr_valid && wr_addr[11:1] == pair;
    track_half_q <= wr_addr[0];
    if (!rst_n) begin
      written_q <= started ? 2'b00 : preset;
    end else if (wr_valid && wr_addr[11:1] == pair) begin
      written_q[wr_addr[0]] <= 1'b1;
      word_q[wr_addr[0]] <= wr_data;
    end
    if (!rst_n) begin
      known_q <= started ? 2'b00 : preset;
    end else if (track_write_q) begin
      known_q[track_half_q] <= 1'b1;
      visible_q[track_half_q] <= word_q[track_half_q];
    end
  end

  always_comb begin
    if (first_cycle && preset[0]) begin
      preset_even: assume (visible_q[0] == word_q[0]);
      preset_r30_even: assume (r30_even_word == word_q[0]);
      preset_b8_even: assume (b8_even_word == word_q[0]);
    end
    if (first_cycle && preset[1]) begin
      preset_odd: assume (visible_q[1] == word_q[1]);
      preset_r30_odd: assume (r30_odd_word == word_q[1]);
      preset_b8_odd: assume (b8_odd_word == word_q[1]);
    end
  end

  // expected read results
  // A read result is compared unless it is of an instant outside the tracked pair or of one not in the record.
  logic         skip_q;
  logic         skip_qq;
  logic         valid_q;
  logic         valid_qq;
  logic         result_q;
  logic [127:0] expect_q;
  logic [127:0] expect_qq;

  always_ff @(posedge clk) begin
    skip_q <= rd_req && !(rd_addr[11:1] == pair && known_q[rd_addr[0]]);
    skip_qq <= skip_q;
    valid_q <= rst_n && rd_req;
    valid_qq <= rst_n && valid_q;
    result_q <= valid_q;
    expect_q <= (rst_n && rd_req) ? visible_q[rd_addr[0]] : 128'd0;
    expect_qq <= expect_q;
  end

  // claim
  always_comb begin
    if (reset_done) begin
      valid_equal: assert (b8_rd_valid == r30_rd_valid);
    end
    if (reset_done_q && !skip_qq) begin
      data_equal: assert (b8_rd_data == r30_rd_data);
    end
  end

  // each store against the record
  always_comb begin
    if (reset_done) begin
      r30_valid_expected: assert (r30_rd_valid == valid_qq);
      b8_valid_expected: assert (b8_rd_valid == valid_qq);
    end
    if (reset_done_q && !skip_qq) begin
      r30_data_expected: assert (r30_rd_data == expect_qq);
      b8_data_expected: assert (b8_rd_data == expect_qq);
    end
  end

  // invariants of the record
  for (genvar h = 0; h < 2; h++) begin : g_record
    always_comb begin
      if (traffic && known_q[h]) begin
        known_written: assert (written_q[h]);
      end
      if (traffic && written_q[h] && !known_q[h]) begin
        first_write: assert (track_write_q && track_half_q == 1'(h));
      end
      if (traffic && known_q[h] && !(track_write_q && track_half_q == 1'(h))) begin
        visible: assert (visible_q[h] == word_q[h]);
      end
    end
  end

  always_comb begin
    if (reset_done && !valid_q) begin
      record_no_read: assert (expect_q == 128'd0);
    end
    if (reset_done && !started) begin
      record_first_reset: assert (reset_q);
    end
    if (reset_done && reset_q) begin
      record_reset: assert (!track_write_q && !valid_q);
    end
    if (traffic && track_write_q) begin
      record_write_gap: assert (wrote_q && write_gap_q == 4'd0 && last_write_q[11:1] == pair
                                && last_write_q[0] == track_half_q && written_q[track_half_q]);
    end
  end

  // invariants of release 3.0's store
  // A tracked macro word may be stale only while its write waits, and no read can reach its bank then.
  logic [15:0][127:0] r30_out;

  for (genvar b = 0; b < 16; b++) begin : g_r30_out
    assign r30_out[b] = u_r30.g_bank[b].u_bank.u_macro.rd_out;
  end

  logic [1:0][127:0] r30_pair_word;
  logic [1:0]        r30_held;

  assign r30_pair_word[0] = r30_even_word;
  assign r30_pair_word[1] = r30_odd_word;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      r30_held[h] = u_r30.wr_wait_q && u_r30.wr_bank_q[{pair[2:0], 1'(h)}] && u_r30.wr_row_q == track_row;
    end
  end

  always_comb begin
    if (reset_done) begin
      r30_pending_read: assert (u_r30.rd_pending_q == valid_q);
      r30_read_select: assert (u_r30.rd_sel_q == (valid_q ? 16'd1 << last_read_q[3:0] : 16'd0));
      if (valid_q && !skip_q) begin
        r30_read_word: assert (r30_out[last_read_q[3:0]] == expect_q);
      end
      r30_write_buffer: assert (u_r30.wr_bank_q == 16'd0
                               || (u_r30.wr_bank_q == 16'd1 << last_write_q[3:0]
                                   && u_r30.wr_row_q == last_write_q[11:4]
                                   && (write_gap_q == 4'd0 || (write_gap_q == 4'd1 && u_r30.wr_wait_q))));
      if (wrote_q) begin
        r30_write_taken: assert (u_r30.wr_bank_q == 16'd1 << last_write_q[3:0]);
      end
      if (u_r30.wr_wait_q) begin
        r30_wait: assert (u_r30.wr_bank_q != 16'd0 && read_q && last_read_q[3:0] == last_write_q[3:0]);
      end
      if (u_r30.wr_bank_q != 16'd0 && last_write_q[11:1] == pair) begin
        r30_buffer_word: assert (written_q[last_write_q[0]] && u_r30.wr_data_q == word_q[last_write_q[0]]);
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_r30_kept
    always_comb begin
      if (traffic && known_q[h] && !r30_held[h]) begin
        word: assert (r30_pair_word[h] == visible_q[h]);
      end
    end
  end

  // invariants of the derivative's control
  // These name no data, so they are proved on their own. Every store write is made before the next write request.
  logic [11:0] even_address;

  assign even_address = {u_b8.even_word_q, 1'b0};

  always_comb begin
    if (reset_done) begin
      b8_control_bank: assert (u_b8.even_bank_q == 8'd1 << u_b8.even_word_q[2:0]);
      b8_control_pending: assert (u_b8.rd_pending_q == valid_q);
      b8_control_bypass: assert (valid_q || !(u_b8.rd_even_bypass_q || u_b8.rd_odd_bypass_q));
      b8_control_result: assert (!reset_done_q || u_b8.rd_result_q == result_q);
      if (u_b8.even_held_q) begin
        b8_control_held_new: assert (u_b8.even_new_q && !restart_due_q);
      end
      if (u_b8.even_held_q && !u_b8.flush_q) begin
        b8_control_held_last: assert (last_write_q == even_address && !u_b8.odd_new_q && !u_b8.write_ready_q);
      end
      if (u_b8.flush_q) begin
        b8_control_flush: assert (u_b8.even_held_q && u_b8.odd_new_q && u_b8.odd_parked_q && !u_b8.pair_q
                                  && u_b8.odd_addr_q == 12'd0 && last_write_q == 12'd0 && write_gap_q < 4'd8);
      end
      if (u_b8.pair_q) begin
        b8_control_pair: assert (!u_b8.even_held_q && u_b8.even_new_q && u_b8.odd_new_q && !u_b8.odd_parked_q
                                 && u_b8.write_ready_q && !u_b8.readback_valid_q && u_b8.odd_addr_q == last_write_q
                                 && u_b8.odd_addr_q == {u_b8.even_word_q, 1'b1} && write_gap_q < 4'd3);
      end
      if (u_b8.even_new_q && !u_b8.even_held_q) begin
        b8_control_even_new: assert (u_b8.pair_q);
      end
      if (u_b8.odd_new_q) begin
        b8_control_odd_new: assert (u_b8.pair_q || u_b8.flush_q);
      end
      if (u_b8.write_ready_q) begin
        b8_control_write_ready: assert (u_b8.pair_q || u_b8.flush_q);
      end
      if (u_b8.flush_q && u_b8.write_ready_q) begin
        b8_control_flush_ready: assert (u_b8.readback_valid_q && u_b8.readback_word_q == u_b8.even_word_q);
      end
      if (u_b8.even_fresh_q) begin
        b8_control_even_fresh: assert (wrote_q && last_write_q == even_address && !u_b8.flush_q
                                       && u_b8.even_held_q && !u_b8.odd_new_q);
      end
      if (u_b8.odd_fresh_q) begin
        b8_control_odd_fresh: assert (wrote_q && last_write_q == u_b8.odd_addr_q && u_b8.odd_new_q);
      end
      if (wrote_q) begin
        b8_control_write_taken: assert (u_b8.even_fresh_q || u_b8.odd_fresh_q);
      end
      if (u_b8.readback_flight_q || u_b8.readback_landing_q) begin
        b8_control_readback: assert (u_b8.readback_word_q == u_b8.even_word_q && u_b8.even_held_q
                                     && !u_b8.readback_valid_q);
      end
      if (u_b8.readback_flight_q) begin
        b8_control_flight: assert (u_b8.rd_sel_q == 16'd2 << {u_b8.even_word_q[2:0], 1'b0} && !valid_q
                                   && !u_b8.readback_landing_q);
      end
      if (u_b8.readback_landing_q) begin
        b8_control_landing: assert (!result_q);
      end
      if (u_b8.read_ready_q) begin
        b8_control_read_ready: assert (u_b8.even_held_q && !u_b8.readback_flight_q && !u_b8.readback_landing_q
                                       && !u_b8.write_ready_q
                                       && !(u_b8.readback_valid_q && u_b8.readback_word_q == u_b8.even_word_q));
      end
      b8_control_idle_before_write: assert (write_gap_q != 4'd9
                                            || !(u_b8.pair_q || u_b8.flush_q || u_b8.odd_new_q
                                                 || u_b8.write_ready_q));
    end
  end

  // invariants of the derivative's data
  // b8_view is what a read requested now would return, from the buffer that the bypass picks or the macro.
  logic [7:0][255:0] b8_out;

  for (genvar b = 0; b < 8; b++) begin : g_b8_out
    assign b8_out[b] = u_b8.g_bank[b].u_bank.u_macro.rd_out;
  end

  logic [1:0][127:0] b8_view;
  logic              b8_odd_bypass_even;
  logic              b8_odd_bypass_odd;
  logic              b8_even_bypass;

  assign b8_odd_bypass_even = u_b8.odd_new_q && !u_b8.odd_fresh_q && u_b8.odd_addr_q == {pair, 1'b0};
  assign b8_odd_bypass_odd = u_b8.odd_new_q && !u_b8.odd_fresh_q && u_b8.odd_addr_q == {pair, 1'b1};
  assign b8_even_bypass = u_b8.even_new_q && !u_b8.even_fresh_q && u_b8.even_word_q == pair;
  assign b8_view[0] = b8_odd_bypass_even ? u_b8.odd_data_q : (b8_even_bypass ? u_b8.even_data_q : b8_even_word);
  assign b8_view[1] = b8_odd_bypass_odd ? u_b8.odd_data_q : b8_odd_word;

  for (genvar h = 0; h < 2; h++) begin : g_b8_view
    always_comb begin
      if (traffic && known_q[h]) begin
        word: assert (b8_view[h] == visible_q[h]);
      end
    end
  end

  logic [2:0] read_bank_q;
  logic [3:0] read_half_q;

  assign read_bank_q = last_read_q[3:1];
  assign read_half_q = {last_read_q[3:1], last_read_q[0]};

  always_comb begin
    if (traffic) begin
      if (u_b8.even_new_q && u_b8.even_word_q == pair
          && !(u_b8.odd_new_q && u_b8.odd_parked_q && u_b8.odd_addr_q == {pair, 1'b0})) begin
        b8_even_buffer: assert (written_q[0] && u_b8.even_data_q == word_q[0]);
      end
      if (u_b8.odd_new_q && u_b8.odd_addr_q[11:1] == pair) begin
        b8_odd_buffer: assert (written_q[u_b8.odd_addr_q[0]] && u_b8.odd_data_q == word_q[u_b8.odd_addr_q[0]]);
      end
      if (u_b8.readback_valid_q && u_b8.readback_word_q == pair && known_q[1]) begin
        b8_readback_word: assert (u_b8.readback_data_q == visible_q[1]);
      end
      if (u_b8.readback_flight_q && u_b8.readback_word_q == pair && known_q[1]) begin
        b8_readback_flight: assert (b8_out[pair[2:0]][255:128] == visible_q[1]);
      end
      if (u_b8.readback_landing_q && u_b8.readback_word_q == pair && known_q[1]) begin
        b8_readback_landing: assert (u_b8.rd_data_q == visible_q[1]);
      end
      if (valid_q && !skip_q) begin
        b8_read_bypass: assert (!(u_b8.rd_even_bypass_q && u_b8.rd_odd_bypass_q));
        if (u_b8.rd_odd_bypass_q) begin
          b8_read_odd_buffer: assert (u_b8.rd_sel_q == 16'd0 && u_b8.odd_data_q == expect_q);
        end else if (u_b8.rd_even_bypass_q) begin
          b8_read_even_buffer: assert (u_b8.rd_sel_q == 16'd0 && u_b8.even_data_q == expect_q);
        end else begin
          b8_read_macro: assert (u_b8.rd_sel_q == 16'd1 << read_half_q
                                 && b8_out[read_bank_q][128 * last_read_q[0] +: 128] == expect_q);
        end
      end
    end
  end

  // narrowed inputs of the fault case
  // A fault case needs one failing trace, so it takes word 0, a full record, zero for every untracked row and data
  // in the low byte only, to shorten the search.
  for (genvar b = 0; b < 16; b++) begin : g_r30_narrow
    always_comb begin
      other_word: assume (u_r30.g_bank[b].u_bank.u_macro.other_word == 256'd0);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_b8_narrow
    always_comb begin
      other_word: assume (u_b8.g_bank[b].u_bank.u_macro.other_word == 256'd0);
    end
  end

  always_comb begin
    narrow_data: assume (wr_data[127:8] == 120'd0);
    narrow_pair: assume (pair == 11'd0);
    narrow_preset: assume (preset == 2'b11);
  end

  // reachable cases
  // The pair write's waits are seen at the tracked macro's write enable.
  logic       checked_read;
  logic       track_write_qq = 1'b0;
  logic       track_write_qqq = 1'b0;
  logic       track_half_qq;
  logic       track_half_qqq;
  logic       restart;
  logic [2:0] restart_age_q = 3'd7;
  logic       restart_word0_q;
  logic       checked_even_q = 1'b0;

  assign checked_read = traffic && rst_n && rd_req && rd_addr[11:1] == pair && known_q[rd_addr[0]];
  assign restart = traffic && rst_n && wr_valid && wr_addr == 12'd0 && !restart_due_q
                   && last_write_q == {pair, 1'b0};

  always_ff @(posedge clk) begin
    track_write_qq <= track_write_q;
    track_write_qqq <= track_write_qq;
    track_half_qq <= track_half_q;
    track_half_qqq <= track_half_qq;
    if (restart) begin
      restart_age_q <= 3'd0;
      restart_word0_q <= pair == 11'd0;
    end else if (restart_age_q != 3'd7) begin
      restart_age_q <= restart_age_q + 3'd1;
    end
    checked_even_q <= checked_read && !rd_addr[0];
  end

  // read_after_write[written half][read half][cycles after the write request]
  logic [1:0][1:0][2:0] read_after_write;

  always_comb begin
    for (int written = 0; written < 2; written++) begin
      for (int read = 0; read < 2; read++) begin
        read_after_write[written][read][0] = checked_read && rd_addr[0] == 1'(read) && rst_n && wr_valid
                                             && wr_addr == {pair, 1'(written)};
        read_after_write[written][read][1] = checked_read && rd_addr[0] == 1'(read) && track_write_q
                                             && track_half_q == 1'(written);
        read_after_write[written][read][2] = checked_read && rd_addr[0] == 1'(read) && track_write_qq
                                             && track_half_qq == 1'(written);
      end
    end
  end

  for (genvar written = 0; written < 2; written++) begin : g_write
    for (genvar read = 0; read < 2; read++) begin : g_read
      for (genvar delay = 0; delay < 3; delay++) begin : g_cycle
        always_comb begin
          read_after: cover (read_after_write[written][read][delay]);
        end
      end
    end
  end

  logic pair_write;

  assign pair_write = rst_n && b8_kept_write[pair[2:0]];

  always_comb begin
    pair_wait_0: cover (pair_write && track_write_q && track_half_q);
    pair_wait_1: cover (pair_write && track_write_qq && track_half_qq && !track_write_q);
    pair_wait_2: cover (pair_write && track_write_qqq && track_half_qqq && !track_write_qq && !track_write_q);
  end

  // 2w read in the cycle before 2w + 1, from the restart cycle on
  for (genvar delay = 0; delay < 3; delay++) begin : g_restart_read
    always_comb begin
      word0: cover (checked_read && rd_addr[0] && checked_even_q && restart_age_q == 3'(delay) && restart_word0_q);
      elsewhere: cover (checked_read && rd_addr[0] && checked_even_q && restart_age_q == 3'(delay)
                        && !restart_word0_q);
    end
  end

endmodule
