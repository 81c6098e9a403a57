module peer_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        a_rd_en,
  input  logic [6:0]  a_rd_addr,
  output logic [63:0] a_rd_data,
  input  logic        a_wr_en,
  input  logic [6:0]  a_wr_addr,
  input  logic [63:0] a_wr_data,
  input  logic        b_rd_en,
  input  logic [6:0]  b_rd_addr,
  output logic [63:0] b_rd_data,
  input  logic        b_wr_en,
  input  logic [6:0]  b_wr_addr,
  input  logic [63:0] b_wr_data
);

  // word a
  logic [63:0] a_ram_data;
  logic        a_meet;
  logic        a_bypass_q;
  logic [63:0] a_bypass_data_q;

  state_ram u_word_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .rd_en   (a_rd_en),
    .rd_addr (a_rd_addr),
    .rd_data (a_ram_data),
    .wr_en   (a_wr_en),
    .wr_addr (a_wr_addr),
    .wr_data (a_wr_data)
  );

  // the macro returns the old word when a read meets a write of its address
  assign a_meet = a_rd_en && a_wr_en && (a_rd_addr == a_wr_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_bypass_q <= 1'b0;
    end else if (a_rd_en) begin
      a_bypass_q <= a_meet;
    end
  end

  always_ff @(posedge clk) begin
    if (a_meet) begin
      a_bypass_data_q <= a_wr_data;
    end
  end

  assign a_rd_data = a_bypass_q ? a_bypass_data_q : a_ram_data;

  // word b
  logic [63:0] b_ram_data;
  logic        b_meet;
  logic        b_bypass_q;
  logic [63:0] b_bypass_data_q;

  state_ram u_word_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .rd_en   (b_rd_en),
    .rd_addr (b_rd_addr),
    .rd_data (b_ram_data),
    .wr_en   (b_wr_en),
    .wr_addr (b_wr_addr),
    .wr_data (b_wr_data)
  );

  assign b_meet = b_rd_en && b_wr_en && (b_rd_addr == b_wr_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_bypass_q <= 1'b0;
    end else if (b_rd_en) begin
      b_bypass_q <= b_meet;
    end
  end

  always_ff @(posedge clk) begin
    if (b_meet) begin
      b_bypass_data_q <= b_wr_data;
    end
  end

  assign b_rd_data = b_bypass_q ? b_bypass_data_q : b_ram_data;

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

  bypass_a: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    a_meet |=> (a_rd_data == $past(a_wr_data)));

  bypass_b: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    b_meet |=> (b_rd_data == $past(b_wr_data)));
  // synthesis translate_on

endmodule
