module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  input  logic [17:0]        in_z,
  output logic               out_valid,
  output logic [15:0]        out_angle,
  output logic [16:0]        out_magnitude
);

  // iteration 0 runs with the fold, then the four stages of two iterations are used twice.
  // The first pass does iterations 1 to 8, the second does 9 to 14 and skips stage 4.
  localparam int STAGES = 4;
  localparam int ITERATIONS = 15;

  logic [15:0] atan [ITERATIONS];

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_atan
    cordic_atan_rom u_rom (
      .index (4'(i)),
      .angle (atan[i])
    );
  end

  function automatic logic signed [18:0] signed_add(
    input logic signed [18:0] a,
    input logic               negate_a,
    input logic signed [18:0] b,
    input logic               negate_b
  );
    return (a ^ {19{negate_a}}) + (b ^ {19{negate_b}}) + 19'(negate_a) + 19'(negate_b);
  endfunction

  // Kogge-Stone carries, so each add-subtract takes five carry levels instead of a ripple
  function automatic logic signed [18:0] prefix_add(
    input logic signed [18:0] a,
    input logic signed [18:0] b,
    input logic               carry_in
  );
    logic [18:0] propagate_bits;
    logic [18:0] carry_generate;
    logic [18:0] carry_propagate;
    propagate_bits = a ^ b;
    carry_generate = a & b;
    carry_propagate = propagate_bits;
    carry_generate[0] = carry_generate[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 19; span = span * 2) begin
      for (int i = 18; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return propagate_bits ^ {carry_generate[17:0], carry_in};
  endfunction

  function automatic logic [17:0] turn_angle(input logic [15:0] angle, input logic up);
    return up ? 18'(angle) : -18'(angle);
  endfunction

  // fold into the right half plane and do iteration 0 in one adder each
  logic               fold;
  logic               up0;
  logic               negative_u;
  logic signed [18:0] x_in;
  logic signed [18:0] y_in;

  assign fold = in_x[15];
  assign x_in = 19'(in_x);
  assign y_in = 19'(in_y);
  assign up0 = fold ? (in_y[15] || in_y == 16'sd0) : !in_y[15];
  assign negative_u = fold ^ !up0;

  logic               first_valid;
  logic signed [18:0] first_x;
  logic signed [18:0] first_y;
  logic               first_turn;
  logic [17:0]        first_z;

  assign first_x = signed_add(x_in, fold, y_in, negative_u);
  assign first_y = signed_add(y_in, fold, x_in, !negative_u);

  always_ff @(posedge clk) begin
    first_turn <= up0;
    first_z <= in_z + {fold, 15'd0, 2'b10};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  // stage registers, with z one stage behind the turns
  logic               stage_valid [STAGES + 1];
  logic               stage_second [STAGES + 1];
  logic signed [18:0] stage_x [STAGES + 1];
  logic signed [18:0] stage_y [STAGES + 1];
  logic [1:0]         stage_turn [STAGES + 1];
  logic [17:0]        stage_z [STAGES + 1];

  // Stage 1 reads the fourth stage's x and y registers in both passes. They take the fold output in every
  // cycle in which the fourth stage does not loop back, so stage 1 has no input select.
  logic               feed_valid [STAGES + 1];
  logic               feed_second [STAGES + 1];
  logic signed [18:0] feed_x [STAGES + 1];
  logic signed [18:0] feed_y [STAGES + 1];
  logic [17:0]        feed_z [STAGES + 1];

  // Each stage's pass flag drives the shift selects of the next stage, 19 bits for x and 19 for y. A copy
  // of it is registered for each of the two selects. The fourth stage's copies hold loop_back instead.
  logic               next_pass_x [STAGES + 1];
  logic               next_pass_y [STAGES + 1];
  logic               loop_back;

  assign loop_back = stage_valid[STAGES] && !stage_second[STAGES];

  always_comb begin
    feed_valid[1] = first_valid || loop_back;
    feed_second[1] = loop_back;
    feed_x[1] = stage_x[STAGES];
    feed_y[1] = stage_y[STAGES];
    if (loop_back) begin
      feed_z[1] = stage_z[STAGES] + turn_angle(atan[7], stage_turn[STAGES][0])
                + turn_angle(atan[8], stage_turn[STAGES][1]);
    end else begin
      feed_z[1] = first_z + turn_angle(atan[0], first_turn);
    end
    for (int k = 2; k <= STAGES; k++) begin
      feed_valid[k] = stage_valid[k-1] && !(k == STAGES && stage_second[k-1]);
      feed_second[k] = stage_second[k-1];
      feed_x[k] = stage_x[k-1];
      feed_y[k] = stage_y[k-1];
      feed_z[k] = stage_z[k-1]
                + turn_angle(atan[2*k-3 + (stage_second[k-1] ? 8 : 0)], stage_turn[k-1][0])
                + turn_angle(atan[2*k-2 + (stage_second[k-1] ? 8 : 0)], stage_turn[k-1][1]);
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int FIRST = 2 * k - 1;
    localparam int PREVIOUS = (k == 1) ? STAGES : k - 1;

    logic               pass_x;
    logic               pass_y;
    logic [3:0]         shift_b;
    logic               up_a;
    logic               up_b;
    logic signed [18:0] x_shifted_a;
    logic signed [18:0] y_shifted_a;
    logic signed [18:0] x_a;
    logic signed [18:0] y_a;
    logic signed [18:0] x_shifted_b;
    logic signed [18:0] y_shifted_b;
    logic signed [18:0] x_b;
    logic signed [18:0] y_b;

    assign pass_x = next_pass_x[PREVIOUS];
    assign pass_y = next_pass_y[PREVIOUS];

    // first iteration, with the shift chosen by the register copies
    assign y_shifted_a = pass_x ? feed_y[k] >>> (FIRST + 8) : feed_y[k] >>> FIRST;
    assign x_shifted_a = pass_y ? feed_x[k] >>> (FIRST + 8) : feed_x[k] >>> FIRST;

    assign up_a = !feed_y[k][18];
    assign x_a = prefix_add(feed_x[k], y_shifted_a ^ {19{!up_a}}, !up_a);
    assign y_a = prefix_add(feed_y[k], x_shifted_a ^ {19{up_a}}, up_a);

    // second iteration
    assign shift_b = feed_second[k] ? 4'(FIRST + 9) : 4'(FIRST + 1);
    assign y_shifted_b = y_a >>> shift_b;
    assign x_shifted_b = x_a >>> shift_b;
    assign up_b = !y_a[18];
    assign x_b = prefix_add(x_a, y_shifted_b ^ {19{!up_b}}, !up_b);
    assign y_b = prefix_add(y_a, x_shifted_b ^ {19{up_b}}, up_b);

    always_ff @(posedge clk) begin
      stage_turn[k] <= {up_b, up_a};
      stage_z[k] <= feed_z[k];
      stage_second[k] <= feed_second[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= feed_valid[k];
      end
    end

    if (k == STAGES) begin : g_loop
      logic loop_next;

      assign loop_next = feed_valid[k] && !feed_second[k];

      always_ff @(posedge clk) begin
        stage_x[k] <= loop_next ? x_b : first_x;
        stage_y[k] <= loop_next ? y_b : first_y;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          next_pass_x[k] <= 1'b0;
          next_pass_y[k] <= 1'b0;
        end else begin
          next_pass_x[k] <= loop_next;
          next_pass_y[k] <= loop_next;
        end
      end
    end else begin : g_pass
      always_ff @(posedge clk) begin
        stage_x[k] <= x_b;
        stage_y[k] <= y_b;
        next_pass_x[k] <= feed_second[k];
        next_pass_y[k] <= feed_second[k];
      end
    end
  end

  // the second pass ends after stage 3 (iterations 13 and 14)
  logic        done;
  logic        done_valid;
  logic [17:0] done_z;
  logic [16:0] done_magnitude;

  assign done = stage_valid[STAGES-1] && stage_second[STAGES-1];

  always_ff @(posedge clk) begin
    done_z <= stage_z[STAGES-1] + turn_angle(atan[13], stage_turn[STAGES-1][0])
            + turn_angle(atan[14], stage_turn[STAGES-1][1]);
    done_magnitude <= stage_x[STAGES-1][16:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done;
    end
  end

  // synthesis translate_off
  // The assertions start after two cycles of reset. The synchronizer's power-up state can give a single low
  // cycle, after which the values that the assertions take from earlier cycles are still unknown.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low_q <= !rst_n;
    if (!rst_n && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(first_valid && loop_back));
  // synthesis translate_on

  assign out_valid = done_valid;
  assign out_angle = done_z[17:2];
  assign out_magnitude = done_magnitude;

endmodule
