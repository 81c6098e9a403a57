module fir_interp
  import sl_resync_pkg::*;
#(
  parameter int TAPS = FILTER_TAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  coef_load,
  input  logic [4:0]            frac,
  input  logic [TAPS-1:0][31:0] taps,
  output logic [1:0][15:0]      y_i,
  output logic [1:0][15:0]      y_q
);

  localparam int PAIRS = TAPS / 2;

  // coefficients of the pass
  logic                  coef_clk;
  logic [TAPS-1:0][12:0]      rom_coef;
  logic [TAPS-1:0][1:0][12:0] coef_q;

  coeff_rom #(
    .TAPS (TAPS)
  ) u_rom (
    .frac (frac),
    .coef (rom_coef)
  );

  clock_gate u_coef_gate (
    .clk     (clk),
    .en      (coef_load),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (coef_clk)
  );

  // one copy for the I products (0) and one for the Q products (1)
  always_ff @(posedge coef_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coef_q[t] <= {2{rom_coef[t]}};
    end
  end

  // partial products, coefficient split into bits [5:0] and [12:6]
  logic signed [21:0] low_i_q [TAPS];
  logic signed [21:0] low_q_q [TAPS];
  logic signed [22:0] high_i_q [TAPS];
  logic signed [22:0] high_q_q [TAPS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      low_i_q[t] <= signed'(taps[t][15:0]) * signed'({1'b0, coef_q[t][0][5:0]});
      low_q_q[t] <= signed'(taps[t][31:16]) * signed'({1'b0, coef_q[t][1][5:0]});
      high_i_q[t] <= signed'(taps[t][15:0]) * signed'(coef_q[t][0][12:6]);
      high_q_q[t] <= signed'(taps[t][31:16]) * signed'(coef_q[t][1][12:6]);
    end
  end

  // products summed in pairs
  logic signed [29:0] pair_i_q [PAIRS];
  logic signed [29:0] pair_q_q [PAIRS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_i_q[k] <= (30'(high_i_q[2 * k]) <<< 6) + 30'(low_i_q[2 * k])
                   + (30'(high_i_q[2 * k + 1]) <<< 6) + 30'(low_i_q[2 * k + 1]);
      pair_q_q[k] <= (30'(high_q_q[2 * k]) <<< 6) + 30'(low_q_q[2 * k])
                   + (30'(high_q_q[2 * k + 1]) <<< 6) + 30'(low_q_q[2 * k + 1]);
    end
  end

  // accumulate with the rounding half
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [31:0] acc_i_q;
  logic signed [31:0] acc_q_q;

  always_comb begin
    sum_i = 32'sd1024;
    sum_q = 32'sd1024;
    for (int k = 0; k < PAIRS; k++) begin
      sum_i = sum_i + 32'(pair_i_q[k]);
      sum_q = sum_q + 32'(pair_q_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    acc_i_q <= sum_i;
    acc_q_q <= sum_q;
  end

  // scale and saturate
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;

  assign scaled_i = 21'(acc_i_q >>> 11);
  assign scaled_q = 21'(acc_q_q >>> 11);

  // one copy for the cosine products (0) and one for the sine products (1)
  always_ff @(posedge clk) begin
    y_i <= {2{saturate(scaled_i)}};
    y_q <= {2{saturate(scaled_q)}};
  end

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
