module agc
  import sl_resync_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            inst_valid,
  input  logic [127:0]    inst_data,
  input  logic            slot_ok,
  input  logic [14:0]     slot_instant,
  input  config_t         cfg,
  input  logic            cfg_gain_wr,
  input  logic [31:0]     cfg_gain,
  output logic [3:0][7:0] gain,
  output logic            strobe,
  output logic            report_valid,
  output agc_report_t     report
);

  localparam logic [14:0] FIRST_INSTANT = 15'(AGC_FIRST_INSTANT);
  localparam logic [14:0] LAST_INSTANT = 15'(AGC_FIRST_INSTANT + AGC_WINDOW - 1);

  // parallel-prefix adder: the carry into bit k passes log2(k) levels
  function automatic logic [42:0] prefix_add(input logic [42:0] left, input logic [42:0] right);
    logic [42:0] half_sum;
    logic [42:0] generate_bits;
    logic [42:0] propagate_bits;

    half_sum = left ^ right;
    generate_bits = left & right;
    propagate_bits = half_sum;
    for (int span = 1; span < 43; span = span * 2) begin
      for (int position = 42; position >= span; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
      end
    end
    return half_sum ^ {generate_bits[41:0], 1'b0};
  endfunction

  logic unused_cfg;

  assign unused_cfg = ^{cfg.pass_enable, cfg.kpt, cfg.kit, cfg.kpf, cfg.kif};

  // window
  logic ok;
  logic start;
  logic take;
  logic finish;
  logic open_q;

  assign ok = slot_ok && cfg.agc_enable;
  assign start = inst_valid && ok && (slot_instant == FIRST_INSTANT);
  assign take = start || (inst_valid && ok && open_q);
  assign finish = take && (slot_instant == LAST_INSTANT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= ok && (start || (open_q && !finish));
    end
  end

  // instant register
  // The instant rotates by one antenna per cycle, so the squarers always read
  // bits [31:0] and no antenna select sits in front of them.
  logic         sample_clk;
  logic [127:0] sample_q;
  logic         s0_valid_q;

  clock_gate u_sample_gate (
    .clk     (clk),
    .en      (take || s0_valid_q),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (take) begin
      sample_q <= inst_data;
    end else begin
      sample_q <= {sample_q[31:0], sample_q[127:32]};
    end
  end

  // one antenna per cycle into the squarers
  logic [1:0] s0_antenna_q;
  logic       s0_first_q;
  logic       s0_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
      s0_antenna_q <= '0;
      s0_first_q <= 1'b0;
      s0_last_q <= 1'b0;
    end else if (take) begin
      s0_valid_q <= 1'b1;
      s0_antenna_q <= '0;
      s0_first_q <= start;
      s0_last_q <= finish;
    end else if (s0_valid_q) begin
      s0_valid_q <= (s0_antenna_q != 2'd3);
      s0_antenna_q <= s0_antenna_q + 2'd1;
    end
  end

  logic [31:0]       s0_word;
  logic signed [7:0] i_high;
  logic signed [7:0] q_high;
  logic [7:0]        i_low;
  logic [7:0]        q_low;

  assign s0_word = sample_q[31:0];
  assign i_high = s0_word[15:8];
  assign i_low = s0_word[7:0];
  assign q_high = s0_word[31:24];
  assign q_low = s0_word[23:16];

  // squarers, first stage: x^2 = (h^2 << 16) + (h*l << 9) + l^2 with h signed and l unsigned
  logic               pipe_clk;
  logic [15:0]        s1_i_hh_q;
  logic signed [15:0] s1_i_hl_q;
  logic [15:0]        s1_i_ll_q;
  logic [15:0]        s1_q_hh_q;
  logic signed [15:0] s1_q_hl_q;
  logic [15:0]        s1_q_ll_q;
  logic               s1_valid_q;
  logic               s1_first_q;
  logic               s1_final_q;
  logic               s2_valid_q;

  clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (s0_valid_q || s1_valid_q || s2_valid_q),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    s1_i_hh_q <= 16'(i_high * i_high);
    s1_i_hl_q <= 16'(i_high * $signed({1'b0, i_low}));
    s1_i_ll_q <= i_low * i_low;
    s1_q_hh_q <= 16'(q_high * q_high);
    s1_q_hl_q <= 16'(q_high * $signed({1'b0, q_low}));
    s1_q_ll_q <= q_low * q_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_first_q <= 1'b0;
      s1_final_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid_q;
      s1_first_q <= s0_first_q;
      s1_final_q <= s0_valid_q && s0_last_q && (s0_antenna_q == 2'd3);
    end
  end

  // squarers, second stage: i^2 + q^2
  // The six products go through a carry-save tree and a parallel-prefix adder,
  // because a ripple carry over 32 bits does not fit in one cycle.
  logic [31:0]        high_i_term;
  logic [31:0]        high_q_term;
  logic [31:0]        cross_i_term;
  logic [31:0]        cross_q_term;
  logic [31:0]        low_i_term;
  logic [31:0]        low_q_term;
  logic [31:0]        first_sum;
  logic [31:0]        first_carry;
  logic [31:0]        second_sum;
  logic [31:0]        second_carry;
  logic [31:0]        third_sum;
  logic [31:0]        third_carry;
  logic [31:0]        fourth_sum;
  logic [31:0]        fourth_carry;
  logic [42:0]        power_wide;
  logic [31:0]        power_sum;
  logic [31:0]        s2_power_q;
  logic               s2_first_q;
  logic               s2_final_q;

  assign high_i_term = {s1_i_hh_q, 16'd0};
  assign high_q_term = {s1_q_hh_q, 16'd0};
  assign cross_i_term = 32'(s1_i_hl_q) << 9;
  assign cross_q_term = 32'(s1_q_hl_q) << 9;
  assign low_i_term = 32'(s1_i_ll_q);
  assign low_q_term = 32'(s1_q_ll_q);

  assign first_sum = high_i_term ^ high_q_term ^ cross_i_term;
  assign first_carry = ((high_i_term & high_q_term) | (high_i_term & cross_i_term) | (high_q_term & cross_i_term)) << 1;
  assign second_sum = cross_q_term ^ low_i_term ^ low_q_term;
  assign second_carry = ((cross_q_term & low_i_term) | (cross_q_term & low_q_term) | (low_i_term & low_q_term)) << 1;
  assign third_sum = first_sum ^ first_carry ^ second_sum;
  assign third_carry = ((first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum)) << 1;
  assign fourth_sum = third_sum ^ third_carry ^ second_carry;
  assign fourth_carry = ((third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry)) << 1;

  assign power_wide = prefix_add(43'(fourth_sum), 43'(fourth_carry));
  assign power_sum = power_wide[31:0];

  // the power is held at zero while no antenna is valid, so the accumulator needs no select on it
  always_ff @(posedge pipe_clk) begin
    if (s1_valid_q) begin
      s2_power_q <= power_sum;
    end else begin
      s2_power_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_first_q <= 1'b0;
      s2_final_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_first_q <= s1_valid_q && s1_first_q;
      s2_final_q <= s1_valid_q && s1_final_q;
    end
  end

  // power sums, rotated by one antenna per update so that one adder serves all four
  logic                 acc_clk;
  logic [3:0][42:0]     acc_q;
  logic [42:0]          acc_base;
  logic [42:0]          acc_addend;
  logic                 log_run_q;
  logic [1:0]           log_antenna_q;
  logic [5:0]           msb;
  logic [5:0]           msb_q;

  clock_gate u_acc_gate (
    .clk     (clk),
    .en      (s2_valid_q || log_run_q),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (acc_clk)
  );

  assign acc_base = s2_first_q ? '0 : acc_q[0];
  assign acc_addend = 43'(s2_power_q);

  always_comb begin
    msb = '0;
    for (int i = 1; i < 43; i++) begin
      if (acc_q[0][i]) begin
        msb = 6'(i);
      end
    end
  end

  always_ff @(posedge acc_clk) begin
    acc_q[0] <= acc_q[1];
    acc_q[1] <= acc_q[2];
    acc_q[2] <= acc_q[3];
    acc_q[3] <= prefix_add(acc_base, acc_addend);
    msb_q <= msb;
  end

  // level: 16 times the leading one's index plus the four bits below it
  logic        level_clk;
  logic [66:0] acc_extended;
  logic [3:0]  fraction;
  logic [9:0]  level;
  logic [3:0][9:0] level_q;
  logic signed [10:0] err_q;
  logic        log2_valid_q;
  logic        log2_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_run_q <= 1'b0;
      log_antenna_q <= '0;
      log2_valid_q <= 1'b0;
      log2_last_q <= 1'b0;
    end else begin
      if (s2_final_q) begin
        log_run_q <= 1'b1;
        log_antenna_q <= '0;
      end else if (log_run_q) begin
        log_run_q <= (log_antenna_q != 2'd3);
        log_antenna_q <= log_antenna_q + 2'd1;
      end
      log2_valid_q <= log_run_q;
      log2_last_q <= log_run_q && (log_antenna_q == 2'd3);
    end
  end

  // padded so that every value of msb_q selects inside the vector
  assign acc_extended = {20'd0, acc_q[3], 4'd0};
  assign fraction = acc_extended[msb_q +: 4];
  assign level = {msb_q, fraction};

  clock_gate u_level_gate (
    .clk     (clk),
    .en      (log2_valid_q),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_q[0] <= level_q[1];
    level_q[1] <= level_q[2];
    level_q[2] <= level_q[3];
    level_q[3] <= level;
    err_q <= $signed({1'b0, cfg.agc_target}) - $signed({1'b0, level});
  end

  // gain step, (3 err + 4) >>> 3
  logic               step_clk;
  logic signed [12:0] err_times3;
  logic signed [12:0] err_rounded;
  logic [3:0][9:0]    step_q;
  logic               log3_valid_q;
  logic               log3_last_q;

  assign err_times3 = 13'(err_q) + (13'(err_q) <<< 1);
  assign err_rounded = err_times3 + 13'sd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log3_valid_q <= 1'b0;
      log3_last_q <= 1'b0;
    end else begin
      log3_valid_q <= log2_valid_q;
      log3_last_q <= log2_last_q;
    end
  end

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (log3_valid_q),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_q[0] <= step_q[1];
    step_q[1] <= step_q[2];
    step_q[2] <= step_q[3];
    step_q[3] <= 10'(err_rounded >>> 3);
  end

  // code loads, never in two consecutive cycles, a pending write ahead of a measurement
  logic            write_clk;
  logic [31:0]     write_value_q;
  logic            write_pending_q;
  logic            result_ready_q;
  logic            load_write;
  logic            load_result;
  logic            load_codes;
  logic            load;
  logic            gain_clk;
  logic [3:0][7:0] codes_q;
  logic [3:0][7:0] gain_next;
  logic            loaded_q;
  logic            report_valid_q;

  assign load_write = !loaded_q && write_pending_q;
  assign load_result = !loaded_q && !write_pending_q && result_ready_q;
  assign load_codes = load_result && !cfg.agc_measure_only;
  assign load = load_write || load_codes;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (cfg_gain_wr),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_value_q <= cfg_gain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      result_ready_q <= 1'b0;
      loaded_q <= 1'b0;
      report_valid_q <= 1'b0;
    end else begin
      write_pending_q <= cfg_gain_wr || (write_pending_q && !load_write);
      result_ready_q <= log3_last_q || (result_ready_q && !load_result);
      loaded_q <= load;
      report_valid_q <= load_result;
    end
  end

  logic [3:0][10:0] gain_sum;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      gain_sum[a] = $signed({3'b000, codes_q[a]}) + 11'($signed(step_q[a]));
      if (load_write) begin
        gain_next[a] = write_value_q[8 * a +: 8];
      end else if (gain_sum[a][10]) begin
        gain_next[a] = 8'd0;
      end else if (gain_sum[a][9:8] != 2'b00) begin
        gain_next[a] = 8'd255;
      end else begin
        gain_next[a] = gain_sum[a][7:0];
      end
    end
  end

  clock_gate u_gain_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n) begin
      codes_q <= '0;
    end else begin
      codes_q <= gain_next;
    end
  end

  // output registers
  // The ports take their own copies of the codes and the strobe, on the ungated
  // clock with the gate's enable, so that they can be placed at the south pins
  // and are clocked ahead of the gain gate.
  logic [3:0][7:0] gain_q;
  logic            strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_q <= '0;
      strobe_q <= 1'b0;
    end else begin
      if (load) begin
        gain_q <= gain_next;
      end
      strobe_q <= load;
    end
  end

  assign gain = gain_q;
  assign strobe = strobe_q;
  assign report_valid = report_valid_q;
  assign report.codes = codes_q;
  assign report.level = level_q;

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

  strobe_pulse: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    strobe_q |=> !strobe_q);

  instant_spacing: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    take |-> !(s0_valid_q && (s0_antenna_q != 2'd3)));
  // synthesis translate_on

endmodule
