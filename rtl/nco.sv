module nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               load,
  input  logic               advance,
  input  logic [31:0]        theta_start,
  input  logic [23:0]        freq,
  output logic [1:0][23:0]   cosine,
  output logic [1:0][23:0]   sine
);

  // phase accumulator, theta of the next instant
  logic        theta_clk;
  logic        freq_clk;
  logic [31:0] theta_q;
  logic [23:0] freq_q;

  clock_gate u_theta_gate (
    .clk     (clk),
    .en      (load || advance),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (theta_clk)
  );

  clock_gate u_freq_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (freq_clk)
  );

  always_ff @(posedge theta_clk) begin
    if (load) begin
      theta_q <= theta_start;
    end else begin
      theta_q <= theta_q + 32'(signed'(freq_q));
    end
  end

  always_ff @(posedge freq_clk) begin
    freq_q <= freq;
  end

  // lookup sequence, one table read for S[i] and one for S[255-i]
  logic [2:0] step_q;
  logic [1:0] quadrant_q;
  logic [7:0] index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 3'b000;
    end else begin
      step_q <= {step_q[1:0], advance};
    end
  end

  // the index is inverted in place after the first read, so the table reads a register in both cycles
  always_ff @(posedge clk) begin
    if (advance) begin
      quadrant_q <= theta_q[31:30];
      index_q <= theta_q[29:22];
    end else if (step_q[0]) begin
      index_q <= ~index_q;
    end
  end

  logic [14:0] rom_value;
  logic [14:0] near_q;
  logic [14:0] far_q;

  sincos_rom u_rom (
    .index (index_q),
    .value (rom_value)
  );

  always_ff @(posedge clk) begin
    if (step_q[0]) begin
      near_q <= rom_value;
    end
    if (step_q[1]) begin
      far_q <= rom_value;
    end
  end

  // quadrant signs
  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (step_q[2]),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (out_clk)
  );

  // the quadrant picks the table value and its sign
  logic        swap;
  logic [15:0] cosine_size;
  logic [15:0] sine_size;

  assign swap = quadrant_q[0];
  assign cosine_size = swap ? {1'b0, near_q} : {1'b0, far_q};
  assign sine_size = swap ? {1'b0, far_q} : {1'b0, near_q};

  // radix-4 signed digits, one copy for the products with y_i (0) and one for those with y_q (1)
  always_ff @(posedge out_clk) begin
    cosine <= {2{recode(cosine_size, quadrant_q[1] ^ quadrant_q[0])}};
    sine <= {2{recode(sine_size, quadrant_q[1])}};
  end

  // Each digit is three bits (negative, two, one) and stands for -2 to 2 times its power of four. A negated
  // value takes the digits of its size with the signs inverted, which also holds for digits of zero.
  function automatic logic [23:0] recode(input logic [15:0] size, input logic negate);
    logic [16:0] bits;
    logic [7:0][2:0] digits;
    bits = {size, 1'b0};
    for (int k = 0; k < 8; k++) begin
      digits[k][0] = bits[2 * k + 1] ^ bits[2 * k];
      digits[k][1] = (bits[2 * k + 2] & !bits[2 * k + 1] & !bits[2 * k])
                   | (!bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
      digits[k][2] = bits[2 * k + 2] ^ negate;
    end
    return digits;
  endfunction

endmodule
