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
  input  logic                  next_shift,
  input  logic [1:0]            next_antenna,
  output logic [TAPS-1:0][31:0] taps
);

  logic                   window_clk;
  logic [TAPS-1:0][127:0] window_q;
  logic [TAPS-1:0][127:0] incoming;

  clock_gate u_window_gate (
    .clk     (clk),
    .en      (shift),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (window_clk)
  );

  // oldest instant in word 0, newest in word TAPS-1
  assign incoming = {rd_data, window_q[TAPS-1:1]};

  always_ff @(posedge window_clk) begin
    window_q <= incoming;
  end

  // antenna select, one-hot over the held word (bits 3:0) and the incoming word (bits 7:4)
  // The select is registered a stage ahead, with a copy per tap, so that the taps can be registered in the
  // cycle of the shift and the filter's products start from a register.
  logic [TAPS-1:0][7:0] select_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      select_q[t] <= next_shift ? (8'b0001_0000 << next_antenna) : (8'b0000_0001 << next_antenna);
    end
  end

  // taps of the sample in the next stage
  logic [TAPS-1:0][31:0] picked;
  logic [TAPS-1:0][31:0] taps_q;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      picked[t] = '0;
      for (int a = 0; a < 4; a++) begin
        picked[t] = picked[t] | ({32{select_q[t][a]}} & window_q[t][32 * a +: 32])
                  | ({32{select_q[t][4 + a]}} & incoming[t][32 * a +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    taps_q <= picked;
  end

  assign taps = taps_q;

endmodule
