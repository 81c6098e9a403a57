module sample_window
  import sl_resync_pkg::*;
#(
  parameter int TAPS = FILTER_TAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  shift,
  input  logic [127:0]          rd_data,
  input  logic [1:0]            next_antenna,
  output logic [TAPS-1:0][31:0] taps
);

  logic                   window_clk;
  logic [TAPS-1:0][127:0] window_q;

  clock_gate u_window_gate (
    .clk     (clk),
    .en      (shift),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (window_clk)
  );

  // oldest instant in word 0, newest in word TAPS-1
  always_ff @(posedge window_clk) begin
    window_q <= {rd_data, window_q[TAPS-1:1]};
  end

  // antenna select, one-hot with a copy per tap to keep the fan-out off the multiplier path
  logic [TAPS-1:0][3:0] select_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      select_q[t] <= 4'b0001 << next_antenna;
    end
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      taps[t] = '0;
      for (int a = 0; a < 4; a++) begin
        taps[t] = taps[t] | ({32{select_q[t][a]}} & window_q[t][32 * a +: 32]);
      end
    end
  end

endmodule
