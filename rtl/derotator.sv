module derotator (
  input  logic               clk,
  input  logic signed [15:0] y_i,
  input  logic signed [15:0] y_q,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // partial products, cosine and sine split into bits [7:0] and [15:8]
  logic signed [23:0] i_cos_low_q;
  logic signed [23:0] i_cos_high_q;
  logic signed [23:0] q_sin_low_q;
  logic signed [23:0] q_sin_high_q;
  logic signed [23:0] q_cos_low_q;
  logic signed [23:0] q_cos_high_q;
  logic signed [23:0] i_sin_low_q;
  logic signed [23:0] i_sin_high_q;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_low;
  logic signed [7:0]  cos_high;
  logic signed [7:0]  sin_high;

  assign cos_low = signed'({1'b0, cosine[7:0]});
  assign sin_low = signed'({1'b0, sine[7:0]});
  assign cos_high = cosine[15:8];
  assign sin_high = sine[15:8];

  always_ff @(posedge clk) begin
    i_cos_low_q <= y_i * cos_low;
    i_cos_high_q <= y_i * cos_high;
    q_sin_low_q <= y_q * sin_low;
    q_sin_high_q <= y_q * sin_high;
    q_cos_low_q <= y_q * cos_low;
    q_cos_high_q <= y_q * cos_high;
    i_sin_low_q <= y_i * sin_low;
    i_sin_high_q <= y_i * sin_high;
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

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
