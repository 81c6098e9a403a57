module state_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // read and write clocks run only in the cycles of their own access
  logic rd_clk;
  logic wr_clk;

  clock_gate u_rd_gate (
    .clk     (clk),
    .en      (rd_en),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (rd_clk)
  );

  clock_gate u_wr_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (wr_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
