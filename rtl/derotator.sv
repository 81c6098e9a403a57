module derotator (
  input  logic               clk,
  input  logic [1:0][15:0]   y_i,
  input  logic [1:0][15:0]   y_q,
  input  logic [1:0][23:0]   cosine,
  input  logic [1:0][23:0]   sine,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // partial products, digits 0 to 3 and 4 to 7 of the cosine and sine
  // Each product takes its own copy of both factors: copy 0 of y_i and y_q feeds the cosine products, copy 1 the
  // sine products, and copy 0 of the cosine and sine feeds the products with y_i, copy 1 those with y_q.
  logic signed [23:0] i_cos_low_q;
  logic signed [23:0] i_cos_high_q;
  logic signed [23:0] q_sin_low_q;
  logic signed [23:0] q_sin_high_q;
  logic signed [23:0] q_cos_low_q;
  logic signed [23:0] q_cos_high_q;
  logic signed [23:0] i_sin_low_q;
  logic signed [23:0] i_sin_high_q;

  always_ff @(posedge clk) begin
    i_cos_low_q <= digit_product(y_i[0], cosine[0][11:0]);
    i_cos_high_q <= digit_product(y_i[0], cosine[0][23:12]);
    q_sin_low_q <= digit_product(y_q[1], sine[1][11:0]);
    q_sin_high_q <= digit_product(y_q[1], sine[1][23:12]);
    q_cos_low_q <= digit_product(y_q[0], cosine[1][11:0]);
    q_cos_high_q <= digit_product(y_q[0], cosine[1][23:12]);
    i_sin_low_q <= digit_product(y_i[1], sine[0][11:0]);
    i_sin_high_q <= digit_product(y_i[1], sine[0][23:12]);
  end

  // complex sums with the rounding half
  logic signed [31:0] sum_i_q;
  logic signed [31:0] sum_q_q;

  always_ff @(posedge clk) begin
    sum_i_q <= (32'(i_cos_high_q) <<< 8) + 32'(i_cos_low_q)
             + (32'(q_sin_high_q) <<< 8) + 32'(q_sin_low_q) + 32'sd16384;
    sum_q_q <= (32'(q_cos_high_q) <<< 8) + 32'(q_cos_low_q)
             - (32'(i_sin_high_q) <<< 8) - 32'(i_sin_low_q) + 32'sd16384;
  end

  // scale and saturate
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;

  assign scaled_i = 17'(sum_i_q >>> 15);
  assign scaled_q = 17'(sum_q_q >>> 15);

  assign out_i = saturate(scaled_i);
  assign out_q = saturate(scaled_q);

  // a negative digit adds the complement of its row and a one at the row's lowest weight
  function automatic logic [23:0] digit_product(input logic [15:0] sample, input logic [3:0][2:0] digits);
    logic [23:0] total;
    logic [23:0] row;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      row = digits[k][0] ? 24'(signed'(sample)) : (digits[k][1] ? 24'(signed'(sample)) << 1 : 24'd0);
      row = digits[k][2] ? ~row : row;
      total = total + (row << (2 * k)) + (24'(digits[k][2]) << (2 * k));
    end
    return total;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
