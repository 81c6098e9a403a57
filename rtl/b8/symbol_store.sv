module symbol_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         wr_valid,
  input  logic [11:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_req,
  input  logic [11:0]  rd_addr,
  output logic         rd_valid,
  output logic [127:0] rd_data
);

  localparam int BANKS = 8;

  // bank decode of the read request
  logic [BANKS-1:0] rd_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_hit[b] = rd_req && (rd_addr[3:1] == 3'(b));
    end
  end

  // pair buffer state
  logic             even_held_q;
  logic             even_new_q;
  logic             even_fresh_q;
  logic [10:0]      even_word_q;
  logic [BANKS-1:0] even_bank_q;
  logic             odd_new_q;
  logic             odd_fresh_q;
  logic             odd_parked_q;
  logic [11:0]      odd_addr_q;
  logic             pair_q;
  logic             flush_q;
  logic             readback_valid_q;
  logic             readback_flight_q;
  logic             readback_landing_q;
  logic [10:0]      readback_word_q;
  logic             write_ready_q;
  logic             read_ready_q;

  logic [127:0] even_data_q;
  logic [127:0] odd_data_q;
  logic [127:0] readback_data_q;

  // store's own accesses, all to the word of the even buffer
  // A write waits while its bank is read. The read-back takes only a cycle without a read request, because its
  // result comes through the read select and the read register.
  logic write_done;
  logic readback_go;
  logic even_write;
  logic odd_write;
  logic even_take;
  logic even_park;
  logic even_move;

  assign write_done = write_ready_q && !(|(even_bank_q & rd_hit));
  assign readback_go = read_ready_q && !rd_req;
  assign even_write = wr_valid && !wr_addr[0];
  assign odd_write = wr_valid && wr_addr[0];
  assign even_take = even_write && !even_held_q;
  assign even_park = even_write && even_held_q;
  assign even_move = write_done && flush_q;

  // next state
  logic             even_held_next;
  logic             even_new_next;
  logic [10:0]      even_word_next;
  logic             odd_new_next;
  logic             odd_parked_next;
  logic [11:0]      odd_addr_next;
  logic             pair_next;
  logic             flush_next;
  logic             readback_valid_next;
  logic             readback_flight_next;
  logic             readback_landing_next;
  logic [10:0]      readback_word_next;
  logic             readback_hit_next;

  always_comb begin
    even_held_next = even_held_q;
    even_new_next = even_new_q;
    even_word_next = even_word_q;
    odd_new_next = odd_new_q;
    odd_parked_next = odd_parked_q;
    odd_addr_next = odd_addr_q;
    pair_next = pair_q;
    flush_next = flush_q;
    readback_valid_next = readback_valid_q;
    readback_word_next = readback_word_q;

    // written pair or flushed even, after which a parked even moves into the even buffer
    if (write_done) begin
      even_held_next = flush_q;
      even_new_next = flush_q && odd_new_q;
      odd_new_next = 1'b0;
      odd_parked_next = 1'b0;
      pair_next = 1'b0;
      flush_next = 1'b0;
    end
    if (even_move) begin
      even_word_next = odd_addr_q[11:1];
    end

    // requester writes
    if (even_take) begin
      even_held_next = 1'b1;
      even_new_next = 1'b1;
      even_word_next = wr_addr[11:1];
    end
    if (even_park) begin
      odd_new_next = 1'b1;
      odd_parked_next = 1'b1;
      odd_addr_next = wr_addr;
      flush_next = 1'b1;
    end
    if (odd_write) begin
      even_held_next = 1'b0;
      even_word_next = wr_addr[11:1];
      odd_new_next = 1'b1;
      odd_addr_next = wr_addr;
      pair_next = 1'b1;
    end

    // read-back of the odd half, lost when an odd write changes that half
    if (readback_go) begin
      readback_valid_next = 1'b0;
      readback_word_next = even_word_q;
    end
    if (readback_landing_q) begin
      readback_valid_next = 1'b1;
    end
    if (odd_write) begin
      readback_valid_next = 1'b0;
    end
    readback_flight_next = readback_go && !odd_write;
    readback_landing_next = readback_flight_q && !odd_write;

    readback_hit_next = readback_valid_next && (readback_word_next == even_word_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_held_q <= 1'b0;
      even_new_q <= 1'b0;
      even_fresh_q <= 1'b0;
      odd_new_q <= 1'b0;
      odd_fresh_q <= 1'b0;
      odd_parked_q <= 1'b0;
      pair_q <= 1'b0;
      flush_q <= 1'b0;
      readback_valid_q <= 1'b0;
      readback_flight_q <= 1'b0;
      readback_landing_q <= 1'b0;
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      even_held_q <= even_held_next;
      even_new_q <= even_new_next;
      even_fresh_q <= even_take;
      odd_new_q <= odd_new_next;
      odd_fresh_q <= even_park || odd_write;
      odd_parked_q <= odd_parked_next;
      pair_q <= pair_next;
      flush_q <= flush_next;
      readback_valid_q <= readback_valid_next;
      readback_flight_q <= readback_flight_next;
      readback_landing_q <= readback_landing_next;
      write_ready_q <= pair_next || (flush_next && readback_hit_next);
      read_ready_q <= even_held_next && !readback_hit_next && !readback_flight_next && !readback_landing_next;
    end
  end

  always_ff @(posedge clk) begin
    even_word_q <= even_word_next;
    odd_addr_q <= odd_addr_next;
    readback_word_q <= readback_word_next;
    for (int b = 0; b < BANKS; b++) begin
      even_bank_q[b] <= (even_word_next[2:0] == 3'(b));
    end
  end

  // buffer registers, each clocked only when it loads
  logic even_clk;
  logic odd_clk;
  logic readback_clk;

  clock_gate u_even_gate (
    .clk     (clk),
    .en      (even_take || even_move),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (even_clk)
  );

  clock_gate u_odd_gate (
    .clk     (clk),
    .en      (odd_write || even_park),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (odd_clk)
  );

  clock_gate u_readback_gate (
    .clk     (clk),
    .en      (readback_landing_q),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (readback_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data_q <= even_move ? odd_data_q : wr_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_data_q <= wr_data;
  end

  // banks
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][255:0] bank_data;
  logic [255:0]            bank_wdata;

  assign bank_wdata = {flush_q ? readback_data_q : odd_data_q, even_data_q};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = rd_hit[b] || (even_bank_q[b] && (write_ready_q || (read_ready_q && !rd_req)));
      bank_we[b] = even_bank_q[b] && write_ready_q && !rd_hit[b];
      bank_addr[b] = rd_hit[b] ? rd_addr[11:4] : even_word_q[10:3];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    store_pair_bank u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata),
      .rdata   (bank_data[b])
    );
  end

  // bypass of the buffered instants
  // A buffered instant is returned from the second cycle after its write request, and only until the edge that
  // writes it. The odd buffer wins when both match, because it then holds the newer instant.
  logic even_hit;
  logic odd_hit;

  assign even_hit = even_new_q && !even_fresh_q && (rd_addr == {even_word_q, 1'b0});
  assign odd_hit = odd_new_q && !odd_fresh_q && (rd_addr == odd_addr_q);

  // read pipe
  logic [2*BANKS-1:0] rd_sel_q;
  logic               rd_even_bypass_q;
  logic               rd_odd_bypass_q;
  logic               rd_pending_q;
  logic               rd_valid_q;
  logic               rd_result_q;
  logic [127:0]       rd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel_q <= '0;
      rd_even_bypass_q <= 1'b0;
      rd_odd_bypass_q <= 1'b0;
      rd_pending_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rd_sel_q[2*b] <= rd_hit[b] && !rd_addr[0] && !even_hit && !odd_hit;
        rd_sel_q[2*b+1] <= (rd_hit[b] && rd_addr[0] && !odd_hit) || (readback_go && even_bank_q[b]);
      end
      rd_even_bypass_q <= rd_req && even_hit && !odd_hit;
      rd_odd_bypass_q <= rd_req && odd_hit;
      rd_pending_q <= rd_req;
      rd_valid_q <= rd_pending_q;
    end
  end

  // half select
  // One and-or for the facing columns (banks 0 to 5) and one for the short column (banks 6 and 7), each in its own
  // channel, then the or with the bypass into the read register.
  logic [127:0] rd_group0;
  logic [127:0] rd_group1;
  logic [127:0] rd_bypass;

  always_comb begin
    rd_group0 = '0;
    rd_group1 = '0;
    for (int b = 0; b < 6; b++) begin
      for (int h = 0; h < 2; h++) begin
        rd_group0 = rd_group0 | (bank_data[b][128*h +: 128] & {128{rd_sel_q[2*b+h]}});
      end
    end
    for (int b = 6; b < BANKS; b++) begin
      for (int h = 0; h < 2; h++) begin
        rd_group1 = rd_group1 | (bank_data[b][128*h +: 128] & {128{rd_sel_q[2*b+h]}});
      end
    end
    rd_bypass = (even_data_q & {128{rd_even_bypass_q}}) | (odd_data_q & {128{rd_odd_bypass_q}});
  end

  // The read-back passes through the read register in a cycle without a read result, so the output is masked
  // there. rd_result_q has no reset, so that the result of the read before a reset still leaves as it does from
  // release 3.0's store.
  always_ff @(posedge clk) begin
    rd_data_q <= rd_group0 | rd_group1 | rd_bypass;
    rd_result_q <= rd_pending_q;
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q & {128{rd_result_q}};

  // read-back register, loaded from the read register one cycle after the half select
  always_ff @(posedge readback_clk) begin
    readback_data_q <= rd_data_q;
  end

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

  // requesters' rules as the store sees them
  logic        reset_high_q = 1'b0;
  logic        write_1q = 1'b0;
  logic        write_2q = 1'b0;
  logic [11:0] write_addr_1q;
  logic [11:0] write_addr_2q;
  logic        read_1q = 1'b0;
  logic [11:0] read_addr_1q;
  logic [3:0]  read_run_q = 4'd0;
  logic [1:0]  write_wait_q = 2'd0;

  always @(posedge clk) begin
    reset_high_q <= rst_n;
    write_1q <= wr_valid && rst_n;
    write_2q <= write_1q;
    write_addr_1q <= wr_addr;
    write_addr_2q <= write_addr_1q;
    read_1q <= rd_req;
    read_addr_1q <= rd_addr;
    read_run_q <= rd_req ? read_run_q + ((read_run_q == 4'd15) ? 4'd0 : 4'd1) : 4'd0;
    write_wait_q <= (rst_n && write_ready_q && !write_done) ? write_wait_q + 2'd1 : 2'd0;
  end

  write_overrun: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (pair_q || flush_q) |-> !wr_valid);

  third_wait: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (write_wait_q == 2'd2) |-> (write_done || !write_ready_q));

  restart_address: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    even_park |-> (wr_addr == 12'd0));

  odd_partner: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    odd_write |-> (even_held_q && (wr_addr[11:1] == even_word_q)));

  read_step: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (read_1q && rd_req) |-> (rd_addr == read_addr_1q + 12'd1));

  read_run: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (read_run_q >= 4'd8) |-> !rd_req);

  read_after_wait: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (write_2q && read_1q && (read_addr_1q[3:0] == write_addr_2q[3:0]) && rd_req) |-> (rd_addr != write_addr_2q));

  idle_data: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (reset_high_q && !rd_valid) |-> (rd_data == '0));
  // synthesis translate_on

endmodule
