module store_pair_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the bank is clocked only in the cycles in which it is enabled
  logic bank_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (bank_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (bank_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
