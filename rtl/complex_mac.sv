module complex_mac #(
  parameter int B_WIDTH = 18,
  parameter int SUM_WIDTH = 48
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        valid,
  input  logic                        clear,
  input  logic signed [17:0]          a_i,
  input  logic signed [17:0]          a_q,
  input  logic signed [B_WIDTH-1:0]   b_i,
  input  logic signed [B_WIDTH-1:0]   b_q,
  output logic signed [SUM_WIDTH-1:0] sum_i,
  output logic signed [SUM_WIDTH-1:0] sum_q
);

  // b = b_high * 2^LOW + b_low, so each half of a multiply fits one cycle
  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int PART = 18 + LOW + 2;

  logic signed [LOW:0]    b_i_low;
  logic signed [LOW:0]    b_q_low;
  logic signed [HIGH-1:0] b_i_high;
  logic signed [HIGH-1:0] b_q_high;

  assign b_i_low = $signed({1'b0, b_i[LOW-1:0]});
  assign b_q_low = $signed({1'b0, b_q[LOW-1:0]});
  assign b_i_high = b_i[B_WIDTH-1:LOW];
  assign b_q_high = b_q[B_WIDTH-1:LOW];

  // a * conj(b): real a_i b_i + a_q b_q, imaginary a_q b_i - a_i b_q
  logic signed [PART-1:0] real_low_q;
  logic signed [PART-1:0] real_high_q;
  logic signed [PART-1:0] imag_low_q;
  logic signed [PART-1:0] imag_high_q;
  logic                   valid_q;
  logic                   clear_q;

  always_ff @(posedge clk) begin
    real_low_q <= PART'(a_i * b_i_low) + PART'(a_q * b_q_low);
    real_high_q <= PART'(a_i * b_i_high) + PART'(a_q * b_q_high);
    imag_low_q <= PART'(a_q * b_i_low) - PART'(a_i * b_q_low);
    imag_high_q <= PART'(a_q * b_i_high) - PART'(a_i * b_q_high);
    clear_q <= clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  logic signed [SUM_WIDTH-1:0] base_i;
  logic signed [SUM_WIDTH-1:0] base_q;

  assign base_i = clear_q ? '0 : sum_i;
  assign base_q = clear_q ? '0 : sum_q;

  always_ff @(posedge clk) begin
    if (valid_q) begin
      sum_i <= base_i + SUM_WIDTH'(real_low_q) + (SUM_WIDTH'(real_high_q) <<< LOW);
      sum_q <= base_q + SUM_WIDTH'(imag_low_q) + (SUM_WIDTH'(imag_high_q) <<< LOW);
    end
  end

endmodule
