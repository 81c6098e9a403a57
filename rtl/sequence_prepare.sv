module sequence_prepare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] c_init,
  input  logic [11:0] m0,
  output logic        busy,
  output logic        done,
  output logic [30:0] x1,
  output logic [30:0] x2
);

  logic [13:0] remaining;
  logic        remaining_zero;
  logic [30:0] x1_by2;
  logic [30:0] x2_by2;
  logic [30:0] x1_by8;
  logic [30:0] x2_by8;

  gold_advance #(.STEPS(2)) u_by2 (
    .x1      (x1),
    .x2      (x2),
    .x1_next (x1_by2),
    .x2_next (x2_by2)
  );

  gold_advance #(.STEPS(8)) u_by8 (
    .x1      (x1),
    .x2      (x2),
    .x1_next (x1_by8),
    .x2_next (x2_by8)
  );

  // done comes from a flag registered with remaining, since it enables the job entries' state gates
  assign done = busy && remaining_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // Nc = 1600 steps, then two per resource element before m0
  always_ff @(posedge clk) begin
    if (start) begin
      x1 <= 31'd1;
      x2 <= c_init;
      remaining <= 14'd1600 + {1'b0, m0, 1'b0};
      remaining_zero <= 1'b0;
    end else if (busy && remaining >= 14'd8) begin
      x1 <= x1_by8;
      x2 <= x2_by8;
      remaining <= remaining - 14'd8;
      remaining_zero <= remaining == 14'd8;
    end else if (busy && remaining != 14'd0) begin
      x1 <= x1_by2;
      x2 <= x2_by2;
      remaining <= remaining - 14'd2;
      remaining_zero <= remaining == 14'd2;
    end
  end

endmodule
