(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input  [63:0] wdata_in,
  input  [6:0]  waddr_in,
  input         wen_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         wclk
);
endmodule
