module block_normalize #(
  parameter int COUNT = 2,
  parameter int WIDTH = 48,
  parameter int OUT_WIDTH = 16
) (
  input  logic [COUNT-1:0][WIDTH-1:0]     values,
  output logic [5:0]                      shift,
  output logic [COUNT-1:0][OUT_WIDTH-1:0] normalized
);

  logic [WIDTH-2:0] change;
  logic [WIDTH-1:0] shifted [COUNT];

  // bits that differ from their upper neighbour, over the whole set
  always_comb begin
    change = '0;
    for (int k = 0; k < COUNT; k++) begin
      change = change | (values[k][WIDTH-2:0] ^ values[k][WIDTH-1:1]);
    end
  end

  // redundant sign bits shared by the set
  always_comb begin
    shift = 6'(WIDTH - 1);
    for (int i = 0; i < WIDTH - 1; i++) begin
      if (change[i]) begin
        shift = 6'(WIDTH - 2 - i);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      shifted[k] = values[k] << shift;
      normalized[k] = shifted[k][WIDTH-1:WIDTH-OUT_WIDTH];
    end
  end

endmodule
