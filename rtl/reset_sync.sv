module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n,
  output logic rst_next_n
);

  logic stage0_q;
  logic stage1_q;
  logic stage2_q;

  // stage 0 catches a request of any length; the logic sees it only from stage 2, on a clock edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage0_q <= 1'b0;
    end else begin
      stage0_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage1_q <= stage0_q;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

  // a register loaded from rst_next_n follows rst_n in every cycle
  assign rst_next_n = stage1_q;

endmodule
