module gold_advance #(
  parameter int STEPS = 2
) (
  input  logic [30:0] x1,
  input  logic [30:0] x2,
  output logic [30:0] x1_next,
  output logic [30:0] x2_next
);

  // bit i holds x(n + i)
  always_comb begin
    x1_next = x1;
    x2_next = x2;
    for (int step = 0; step < STEPS; step++) begin
      x1_next = {x1_next[3] ^ x1_next[0], x1_next[30:1]};
      x2_next = {x2_next[3] ^ x2_next[2] ^ x2_next[1] ^ x2_next[0], x2_next[30:1]};
    end
  end

endmodule
