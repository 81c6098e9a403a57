module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst_n,
  output logic gclk
);

  logic enable;

  // held open in reset so that gated registers see their reset edge
  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
