module elastic_ram (
  input  logic        test_en,
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  // each port's clock runs only in the cycles of its own access, the write gate in the lane domain
  logic wr_clk;
  logic rd_clk;

  clock_gate u_wr_gate (
    .clk     (wclk),
    .en      (wen),
    .test_en (test_en),
    .rst_n   (wrst_n),
    .gclk    (wr_clk)
  );

  clock_gate u_rd_gate (
    .clk     (rclk),
    .en      (ren),
    .test_en (test_en),
    .rst_n   (rrst_n),
    .gclk    (rd_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rd_clk),
    .wclk      (wr_clk)
  );

endmodule
