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

  localparam int BANKS = 16;

  // bank decode of the read request
  logic [BANKS-1:0] rd_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_hit[b] = rd_req && (rd_addr[3:0] == 4'(b));
    end
  end

  // write buffer, one word, with its bank kept one-hot and zero when empty
  logic [BANKS-1:0] wr_bank_q;
  logic [7:0]       wr_row_q;
  logic [127:0]     wr_data_q;
  logic [BANKS-1:0] wr_bank_next;
  logic [BANKS-1:0] wr_go;
  logic             wr_wait;
  logic             wr_wait_q;

  assign wr_go = wr_bank_q & ~rd_hit;
  assign wr_wait = |(wr_bank_q & rd_hit);

  always_comb begin
    wr_bank_next = wr_bank_q & rd_hit;
    if (wr_valid) begin
      for (int b = 0; b < BANKS; b++) begin
        wr_bank_next[b] = (wr_addr[3:0] == 4'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_bank_q <= '0;
      wr_wait_q <= 1'b0;
    end else begin
      wr_bank_q <= wr_bank_next;
      wr_wait_q <= wr_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_row_q <= wr_addr[11:4];
      wr_data_q <= wr_data;
    end
  end

  // banks
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][127:0] bank_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = rd_hit[b] | wr_bank_q[b];
      bank_addr[b] = rd_hit[b] ? rd_addr[11:4] : wr_row_q;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    store_bank u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .ce      (bank_ce[b]),
      .we      (wr_go[b]),
      .addr    (bank_addr[b]),
      .wdata   (wr_data_q),
      .rdata   (bank_data[b])
    );
  end

  // read pipe
  logic [BANKS-1:0] rd_sel_q;
  logic             rd_pending_q;
  logic             rd_valid_q;
  logic [127:0]     rd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel_q <= '0;
      rd_pending_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_sel_q <= rd_hit;
      rd_pending_q <= rd_req;
      rd_valid_q <= rd_pending_q;
    end
  end

  // bank select
  // One and-or for each column pair of the floorplan (banks 0 to 5, 6 to 9 and 10 to 15), so that each can be
  // placed between its own banks, then the or of the three into the read register.
  logic [127:0] rd_pair0;
  logic [127:0] rd_pair1;
  logic [127:0] rd_pair2;

  always_comb begin
    rd_pair0 = '0;
    rd_pair1 = '0;
    rd_pair2 = '0;
    for (int b = 0; b < 6; b++) begin
      rd_pair0 = rd_pair0 | (bank_data[b] & {128{rd_sel_q[b]}});
    end
    for (int b = 6; b < 10; b++) begin
      rd_pair1 = rd_pair1 | (bank_data[b] & {128{rd_sel_q[b]}});
    end
    for (int b = 10; b < BANKS; b++) begin
      rd_pair2 = rd_pair2 | (bank_data[b] & {128{rd_sel_q[b]}});
    end
  end

  always_ff @(posedge clk) begin
    rd_data_q <= rd_pair0 | rd_pair1 | rd_pair2;
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;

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

  second_wait: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    wr_wait_q |-> !wr_wait);

  write_overrun: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    wr_wait |-> !wr_valid);
  // synthesis translate_on

endmodule
