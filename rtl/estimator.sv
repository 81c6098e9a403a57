module estimator
  import sl_resync_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         dmrs_valid,
  input  logic [63:0]  dmrs_data,
  input  logic         job_valid,
  input  est_job_t     job,
  output logic         job_ready,
  input  logic         pass_start_valid,
  input  pass_start_t  pass_start,
  input  logic         pass_done_valid,
  input  pass_done_t   pass_done,
  input  logic         start_valid,
  input  peer_start_t  start,
  output logic         start_ready,
  output logic         a_wr_en,
  output logic [6:0]   a_wr_addr,
  output logic [63:0]  a_wr_data,
  output logic         b_rd_en,
  output logic [6:0]   b_rd_addr,
  input  logic [63:0]  b_rd_data,
  output logic         b_wr_en,
  output logic [6:0]   b_wr_addr,
  output logic [63:0]  b_wr_data,
  input  config_t      cfg,
  output logic         update_done_valid,
  output logic [6:0]   update_done_peer,
  output logic         report_valid,
  output peer_report_t report
);

  // configuration registered at the unit, since the packet unit lies across the core
  config_t cfg_q;

  always_ff @(posedge clk) begin
    cfg_q <= cfg;
  end


  localparam int DEPTH = 4;
  localparam int UPDATE_CYCLE = 22;
  localparam logic signed [13:0] DELAY_MAX = 14'sd4096;
  localparam logic signed [13:0] DELAY_MIN = -14'sd4096;
  localparam logic signed [23:0] WORD24_MAX = 24'sh7fffff;
  localparam logic signed [23:0] WORD24_MIN = -24'sh800000;

  function automatic logic [7:0] add_saturate8(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  function automatic logic signed [17:0] signed_add18(
    input logic signed [15:0] a,
    input logic               negate_a,
    input logic signed [15:0] b,
    input logic               negate_b
  );
    return (18'(a) ^ {18{negate_a}}) + (18'(b) ^ {18{negate_b}}) + 18'(negate_a) + 18'(negate_b);
  endfunction

  // Kogge-Stone carries for the wide sums, which synthesis maps as ripples
  function automatic logic [63:0] prefix_add(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] propagate_bits;
    logic [63:0] carry_generate;
    logic [63:0] carry_propagate;
    propagate_bits = a ^ b;
    carry_generate = a & b;
    carry_propagate = propagate_bits;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return propagate_bits ^ {carry_generate[62:0], 1'b0};
  endfunction

  // element register at the port
  logic        in_valid_q;
  logic [46:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= dmrs_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= dmrs_data[46:0];
  end

  // job queue
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] started;
  logic [DEPTH-1:0] finished;
  logic [DEPTH-1:0] prepared;
  logic [DEPTH-1:0] ended;
  logic [DEPTH-1:0] late;
  logic [DEPTH-1:0] bad;
  logic [1:0]       push_ptr;
  logic [1:0]       start_ptr;
  logic [1:0]       done_ptr;
  logic [1:0]       prep_ptr;
  logic [1:0]       head_ptr;
  logic [1:0]       oldest_ptr;
  logic [DEPTH-1:0] push_onehot;
  logic [DEPTH-1:0] prep_onehot;
  logic             push_free;

  logic [1:0]         job_entry [DEPTH];
  logic [6:0]         job_peer [DEPTH];
  logic [3:0]         job_symbol [DEPTH];
  logic [11:0]        job_m0 [DEPTH];
  logic signed [11:0] job_k_centre [DEPTH];
  logic               job_first_dmrs [DEPTH];
  logic [3:0]         job_prev_symbol [DEPTH];
  logic [14:0]        job_next_start [DEPTH];
  logic [7:0]         job_slot_tag [DEPTH];
  logic [30:0]        job_x1 [DEPTH];
  logic [30:0]        job_x2 [DEPTH];
  word_a_t            job_word_a [DEPTH];
  logic [7:0]         job_drops [DEPTH];

  logic push;
  logic take_pass_start;
  logic take_pass_done;
  logic prep_start;
  logic prep_busy;
  logic prep_done;
  logic [30:0] prep_x1;
  logic [30:0] prep_x2;
  logic free;
  logic job_end;
  logic drop;
  logic take_back;
  logic mark_late;
  logic [1:0] elem3_index;

  assign job_ready = push_free;
  assign push = job_valid && job_ready;
  assign take_pass_start = pass_start_valid && pass_start.dmrs && held[start_ptr] && !started[start_ptr];
  assign take_pass_done = pass_done_valid && pass_done.dmrs && held[done_ptr] && !finished[done_ptr];
  assign prep_start = !prep_busy && held[prep_ptr] && !prepared[prep_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      started <= '0;
      finished <= '0;
      prepared <= '0;
      ended <= '0;
      late <= '0;
      push_ptr <= 2'd0;
      start_ptr <= 2'd0;
      done_ptr <= 2'd0;
      prep_ptr <= 2'd0;
      head_ptr <= 2'd0;
      oldest_ptr <= 2'd0;
      push_onehot <= DEPTH'(1);
      prep_onehot <= DEPTH'(1);
    end else begin
      if (push) begin
        held[push_ptr] <= 1'b1;
        started[push_ptr] <= 1'b0;
        finished[push_ptr] <= 1'b0;
        prepared[push_ptr] <= 1'b0;
        ended[push_ptr] <= 1'b0;
        late[push_ptr] <= 1'b0;
        push_ptr <= push_ptr + 2'd1;
        push_onehot <= {push_onehot[DEPTH-2:0], push_onehot[DEPTH-1]};
      end
      if (take_pass_start) begin
        started[start_ptr] <= 1'b1;
        start_ptr <= start_ptr + 2'd1;
      end
      if (take_pass_done) begin
        finished[done_ptr] <= 1'b1;
        done_ptr <= done_ptr + 2'd1;
      end
      if (prep_done) begin
        prepared[prep_ptr] <= 1'b1;
        prep_ptr <= prep_ptr + 2'd1;
        prep_onehot <= {prep_onehot[DEPTH-2:0], prep_onehot[DEPTH-1]};
      end
      if (job_end) begin
        ended[head_ptr] <= 1'b1;
        head_ptr <= head_ptr + 2'd1;
      end
      if (mark_late) begin
        late[elem3_index] <= 1'b1;
      end
      if (free) begin
        held[oldest_ptr] <= 1'b0;
        oldest_ptr <= oldest_ptr + 2'd1;
      end
    end
  end

  // job_ready is the next cycle's !held[push_ptr], registered, so the entry gates' enables start at flops
  logic [DEPTH-1:0] held_next;
  logic [1:0]       push_ptr_next;

  always_comb begin
    held_next = held;
    if (push) begin
      held_next[push_ptr] = 1'b1;
    end
    if (free) begin
      held_next[oldest_ptr] = 1'b0;
    end
  end

  assign push_ptr_next = push ? push_ptr + 2'd1 : push_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_free <= 1'b1;
    end else begin
      push_free <= !held_next[push_ptr_next];
    end
  end

  always_ff @(posedge clk) begin
    if (take_pass_done) begin
      bad[done_ptr] <= pass_done.overtaken;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      job_drops[push_ptr] <= 8'd0;
    end
    if (drop) begin
      job_drops[head_ptr] <= add_saturate8(job_drops[head_ptr], 8'd1);
    end
  end

  // job fields load rarely, so each group has its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic job_load;
    logic state_load;
    logic word_load;
    logic job_clk;
    logic state_clk;
    logic word_clk;

    assign job_load = push && push_onehot[i];
    assign state_load = job_load || (prep_done && prep_onehot[i]);
    assign word_load = take_pass_start && start_ptr == 2'(i);

    clock_gate u_job_gate (
      .clk     (clk),
      .en      (job_load),
      .test_en (test_en),
      .rst_n   (rst_n),
      .gclk    (job_clk)
    );

    clock_gate u_state_gate (
      .clk     (clk),
      .en      (state_load),
      .test_en (test_en),
      .rst_n   (rst_n),
      .gclk    (state_clk)
    );

    clock_gate u_word_gate (
      .clk     (clk),
      .en      (word_load),
      .test_en (test_en),
      .rst_n   (rst_n),
      .gclk    (word_clk)
    );

    logic [1:0]         entry_q;
    logic [6:0]         peer_q;
    logic [3:0]         symbol_q;
    logic [11:0]        m0_q;
    logic signed [11:0] k_centre_q;
    logic               first_dmrs_q;
    logic [3:0]         prev_symbol_q;
    logic [14:0]        next_start_q;
    logic [7:0]         slot_tag_q;
    logic [30:0]        x1_q;
    logic [30:0]        x2_q;
    word_a_t            word_a_q;

    always_ff @(posedge job_clk) begin
      entry_q <= job.entry;
      peer_q <= job.peer;
      symbol_q <= job.symbol;
      m0_q <= job.m0;
      k_centre_q <= job.k_centre;
      first_dmrs_q <= job.first_dmrs;
      prev_symbol_q <= job.prev_symbol;
      next_start_q <= job.next_sym_start;
      slot_tag_q <= job.slot_tag;
    end

    // the start state of x2 is c_init until the preparer replaces it
    always_ff @(posedge state_clk) begin
      x1_q <= prep_x1;
      x2_q <= job_load ? job.c_init : prep_x2;
    end

    always_ff @(posedge word_clk) begin
      word_a_q <= pass_start.word_a;
    end

    assign job_entry[i] = entry_q;
    assign job_peer[i] = peer_q;
    assign job_symbol[i] = symbol_q;
    assign job_m0[i] = m0_q;
    assign job_k_centre[i] = k_centre_q;
    assign job_first_dmrs[i] = first_dmrs_q;
    assign job_prev_symbol[i] = prev_symbol_q;
    assign job_next_start[i] = next_start_q;
    assign job_slot_tag[i] = slot_tag_q;
    assign job_x1[i] = x1_q;
    assign job_x2[i] = x2_q;
    assign job_word_a[i] = word_a_q;
  end

  sequence_prepare u_prepare (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (prep_start),
    .c_init (job_x2[prep_ptr]),
    .m0     (job_m0[prep_ptr]),
    .busy   (prep_busy),
    .done   (prep_done),
    .x1     (prep_x1),
    .x2     (prep_x2)
  );

  // element acceptance against the head job
  logic [6:0] tag_peer;
  logic [3:0] tag_symbol;
  logic [1:0] tag_antenna;
  logic       tag_first;
  logic       tag_last;
  logic       head_present;
  logic       accept;

  assign tag_peer = in_data_q[38:32];
  assign tag_symbol = in_data_q[42:39];
  assign tag_antenna = in_data_q[44:43];
  assign tag_first = in_data_q[45];
  assign tag_last = in_data_q[46];
  assign head_present = held[head_ptr] && !ended[head_ptr];
  assign accept = in_valid_q && head_present && tag_peer == job_peer[head_ptr] && tag_symbol == job_symbol[head_ptr];
  assign drop = in_valid_q && head_present && !accept;
  assign job_end = accept && tag_last;

  // sequence for the element
  logic [30:0] run_x1;
  logic [30:0] run_x2;
  logic [30:0] use_x1;
  logic [30:0] use_x2;
  logic [30:0] next_x1;
  logic [30:0] next_x2;
  logic        code_i;
  logic        code_q;

  assign use_x1 = tag_first ? job_x1[head_ptr] : run_x1;
  assign use_x2 = tag_first ? job_x2[head_ptr] : run_x2;
  assign code_i = use_x1[0] ^ use_x2[0];
  assign code_q = use_x1[1] ^ use_x2[1];

  gold_advance #(.STEPS(2)) u_advance (
    .x1      (use_x1),
    .x2      (use_x2),
    .x1_next (next_x1),
    .x2_next (next_x2)
  );

  always_ff @(posedge clk) begin
    if (accept) begin
      run_x1 <= (tag_antenna == 2'd3) ? next_x1 : use_x1;
      run_x2 <= (tag_antenna == 2'd3) ? next_x2 : use_x2;
    end
  end

  // correlation Z = Y conj(r)
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;

  assign y_i = in_data_q[15:0];
  assign y_q = in_data_q[31:16];
  assign z_i = signed_add18(y_i, code_i, y_q, code_q);
  assign z_q = signed_add18(y_q, code_i, y_i, !code_q);

  // previous element of each antenna
  logic [3:0]         have_previous;
  logic signed [17:0] history_i [4];
  logic signed [17:0] history_q [4];
  logic               use_previous;

  assign use_previous = have_previous[tag_antenna] && !tag_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_previous <= 4'd0;
    end else if (accept) begin
      if (tag_first) begin
        have_previous <= 4'd1 << tag_antenna;
      end else begin
        have_previous[tag_antenna] <= 1'b1;
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_history
    logic history_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (accept && tag_antenna == 2'(a)),
      .test_en (test_en),
      .rst_n   (rst_n),
      .gclk    (history_clk)
    );

    logic signed [17:0] value_i_q;
    logic signed [17:0] value_q_q;

    always_ff @(posedge history_clk) begin
      value_i_q <= z_i;
      value_q_q <= z_q;
    end

    assign history_i[a] = value_i_q;
    assign history_q[a] = value_q_q;
  end

  // stored DMRS sums, one record per schedule entry
  logic        record_valid [DEPTH];
  logic [6:0]  record_peer [DEPTH];
  logic [3:0]  record_symbol [DEPTH];
  logic [7:0]  record_slot_tag [DEPTH];
  logic [13:0] record_delay [DEPTH];
  logic [23:0] record_freq [DEPTH];
  logic [25:0] record_phase [DEPTH];
  logic [11:0] record_i [DEPTH][4];
  logic [11:0] record_q [DEPTH][4];

  // cycle 2 registers
  logic               elem2_valid;
  logic               elem2_first;
  logic               elem2_last;
  logic [1:0]         elem2_antenna;
  logic [1:0]         elem2_index;
  logic signed [17:0] z2_i;
  logic signed [17:0] z2_q;
  logic signed [17:0] previous2_i;
  logic signed [17:0] previous2_q;
  logic signed [11:0] record2_i;
  logic signed [11:0] record2_q;
  logic [1:0]         head_entry;

  assign head_entry = job_entry[head_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem2_valid <= 1'b0;
    end else begin
      elem2_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    elem2_first <= tag_first;
    elem2_last <= tag_last;
    elem2_antenna <= tag_antenna;
    elem2_index <= head_ptr;
    z2_i <= z_i;
    z2_q <= z_q;
    previous2_i <= use_previous ? history_i[tag_antenna] : 18'sd0;
    previous2_q <= use_previous ? history_q[tag_antenna] : 18'sd0;
    record2_i <= record_i[head_entry][tag_antenna];
    record2_q <= record_q[head_entry][tag_antenna];
  end

  // coherent sums per antenna
  logic signed [29:0] sum_i [4];
  logic signed [29:0] sum_q [4];

  always_ff @(posedge clk) begin
    if (elem2_valid) begin
      for (int a = 0; a < 4; a++) begin
        if (a == int'(elem2_antenna)) begin
          sum_i[a] <= (elem2_first ? 30'sd0 : sum_i[a]) + 30'(z2_i);
          sum_q[a] <= (elem2_first ? 30'sd0 : sum_q[a]) + 30'(z2_q);
        end else if (elem2_first) begin
          sum_i[a] <= 30'sd0;
          sum_q[a] <= 30'sd0;
        end
      end
    end
  end

  // slope and frequency products
  logic signed [47:0] slope_i;
  logic signed [47:0] slope_q;
  logic signed [47:0] freq_i;
  logic signed [47:0] freq_q;

  complex_mac #(.B_WIDTH(18), .SUM_WIDTH(48)) u_slope (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (elem2_valid),
    .clear (elem2_first),
    .a_i   (z2_i),
    .a_q   (z2_q),
    .b_i   (previous2_i),
    .b_q   (previous2_q),
    .sum_i (slope_i),
    .sum_q (slope_q)
  );

  complex_mac #(.B_WIDTH(12), .SUM_WIDTH(48)) u_freq (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (elem2_valid),
    .clear (elem2_first),
    .a_i   (z2_i),
    .a_q   (z2_q),
    .b_i   (record2_i),
    .b_q   (record2_q),
    .sum_i (freq_i),
    .sum_q (freq_q)
  );

  // cycle 2: does the stored record pair with this job
  logic [1:0]         elem2_entry;
  logic               record_match;
  logic signed [13:0] elem2_delay;
  logic               freq_ok3;
  logic signed [14:0] delay_step3;
  logic signed [11:0] k_centre3;
  logic signed [24:0] freq_step3;
  logic [25:0]        phase_step3;
  logic [15:0]        window_weight3;
  logic [3:0]         elem2_prev_symbol;

  assign elem2_entry = job_entry[elem2_index];
  assign elem2_prev_symbol = job_prev_symbol[elem2_index];
  assign elem2_delay = $signed({job_word_a[elem2_index].int_offset, job_word_a[elem2_index].frac});
  assign record_match = record_valid[elem2_entry]
                     && !bad[elem2_index]
                     && !job_first_dmrs[elem2_index]
                     && record_peer[elem2_entry] == job_peer[elem2_index]
                     && record_slot_tag[elem2_entry] == job_slot_tag[elem2_index]
                     && record_symbol[elem2_entry] == job_prev_symbol[elem2_index]
                     && job_symbol[elem2_index] > job_prev_symbol[elem2_index];

  always_ff @(posedge clk) begin
    freq_ok3 <= record_match;
    delay_step3 <= 15'(elem2_delay) - 15'($signed(record_delay[elem2_entry]));
    k_centre3 <= job_k_centre[elem2_index];
    freq_step3 <= 25'(job_word_a[elem2_index].freq) - 25'($signed(record_freq[elem2_entry]));
    phase_step3 <= job_word_a[elem2_index].phase - record_phase[elem2_entry];
    window_weight3 <= 16'(16'd4384 * elem2_prev_symbol + 16'd2399);
  end

  // cycle 3: timing-step correction and the halves of the NCO step
  logic        elem3_valid;
  logic        elem3_last;
  logic [1:0]  elem3_entry;
  logic [15:0] correction4;
  logic [32:0] nco_low4;
  logic [24:0] nco_high4;
  logic [25:0] phase_step4;
  logic        freq_ok4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem3_valid <= 1'b0;
    end else begin
      elem3_valid <= elem2_valid;
    end
  end

  always_ff @(posedge clk) begin
    elem3_last <= elem2_last;
    elem3_index <= elem2_index;
    correction4 <= 16'(k_centre3 * delay_step3);
    nco_low4 <= 33'(freq_step3 * $signed({1'b0, window_weight3[7:0]}));
    nco_high4 <= 25'(freq_step3 * $signed({1'b0, window_weight3[15:8]}));
    phase_step4 <= phase_step3;
    freq_ok4 <= freq_ok3;
  end

  assign elem3_entry = job_entry[elem3_index];

  // cycle 3: normalised sums written to the record
  logic [7:0][29:0] sum_set;
  logic [5:0]       sum_shift;
  logic [7:0][11:0] sum_normalized;
  logic             record_write;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      sum_set[2*a] = sum_i[a];
      sum_set[2*a+1] = sum_q[a];
    end
  end

  block_normalize #(.COUNT(8), .WIDTH(30), .OUT_WIDTH(12)) u_sum_normalize (
    .values     (sum_set),
    .shift      (sum_shift),
    .normalized (sum_normalized)
  );

  assign record_write = elem3_valid && elem3_last;

  for (genvar e = 0; e < DEPTH; e++) begin : g_record
    logic record_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (record_write && elem3_entry == 2'(e)),
      .test_en (test_en),
      .rst_n   (rst_n),
      .gclk    (record_clk)
    );

    logic        valid_q;
    logic [6:0]  peer_q;
    logic [3:0]  symbol_q;
    logic [7:0]  slot_tag_q;
    logic [13:0] delay_q;
    logic [23:0] frequency_q;
    logic [25:0] phase_q;
    logic [11:0] sum_i_q [4];
    logic [11:0] sum_q_q [4];

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= !bad[elem3_index];
      end
    end

    always_ff @(posedge record_clk) begin
      peer_q <= job_peer[elem3_index];
      symbol_q <= job_symbol[elem3_index];
      slot_tag_q <= job_slot_tag[elem3_index];
      delay_q <= {job_word_a[elem3_index].int_offset, job_word_a[elem3_index].frac};
      frequency_q <= job_word_a[elem3_index].freq;
      phase_q <= job_word_a[elem3_index].phase;
      for (int a = 0; a < 4; a++) begin
        sum_i_q[a] <= sum_normalized[2*a];
        sum_q_q[a] <= sum_normalized[2*a+1];
      end
    end

    assign record_valid[e] = valid_q;
    assign record_peer[e] = peer_q;
    assign record_symbol[e] = symbol_q;
    assign record_slot_tag[e] = slot_tag_q;
    assign record_delay[e] = delay_q;
    assign record_freq[e] = frequency_q;
    assign record_phase[e] = phase_q;

    for (genvar a = 0; a < 4; a++) begin : g_antenna
      assign record_i[e][a] = sum_i_q[a];
      assign record_q[e][a] = sum_q_q[a];
    end
  end

  // back end: one job at a time, from its cycle 4 to its cycle 22
  // a job that is not the oldest in its cycle 4 is late. It is reported bad once the job
  // ahead of it is released, without the back end, so its sums are never needed again.
  logic       back_busy;
  logic [4:0] back_cycle;
  logic [1:0] back_index;
  logic       back_bad;
  logic       back_freq_ok;
  logic       back_timing_ok;
  logic [1:0] oldest_next;
  logic       late_load;
  logic       late_update;

  assign oldest_next = free ? oldest_ptr + 2'd1 : oldest_ptr;
  assign take_back = record_write && oldest_next == elem3_index;
  assign mark_late = record_write && !take_back;
  assign late_load = held[oldest_ptr] && late[oldest_ptr] && !late_update;
  assign free = (back_busy && back_cycle == 5'(UPDATE_CYCLE)) || late_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_busy <= 1'b0;
      back_cycle <= 5'd0;
      late_update <= 1'b0;
    end else begin
      if (take_back) begin
        back_busy <= 1'b1;
        back_cycle <= 5'd4;
      end else if (back_busy && back_cycle == 5'(UPDATE_CYCLE)) begin
        back_busy <= 1'b0;
      end else if (back_busy) begin
        back_cycle <= back_cycle + 5'd1;
      end
      late_update <= late_load;
    end
  end

  always_ff @(posedge clk) begin
    if (take_back) begin
      back_index <= elem3_index;
      back_bad <= bad[elem3_index];
    end
  end

  logic [UPDATE_CYCLE:4] at;

  always_comb begin
    for (int k = 4; k <= UPDATE_CYCLE; k++) begin
      at[k] = back_busy && back_cycle == 5'(k);
    end
  end

  // back-end copies of the job fields
  logic [6:0]         back_peer;
  logic [3:0]         back_symbol;
  logic [3:0]         back_delta;
  logic [7:0]         back_slot_tag;
  logic [14:0]        back_next_start;
  logic [7:0]         back_drops;
  word_a_t            back_word_a;

  always_ff @(posedge clk) begin
    back_peer <= job_peer[back_index];
    back_symbol <= job_symbol[back_index];
    back_delta <= job_symbol[back_index] - job_prev_symbol[back_index];
    back_slot_tag <= job_slot_tag[back_index];
    back_next_start <= job_next_start[back_index];
    back_drops <= job_drops[back_index];
    back_word_a <= job_word_a[back_index];
  end

  // a zero sum has no angle, so its loop is not updated
  always_ff @(posedge clk) begin
    if (at[4]) begin
      back_freq_ok <= freq_ok4 && !back_bad && (freq_i != 48'sd0 || freq_q != 48'sd0);
      back_timing_ok <= slope_i != 48'sd0 || slope_q != 48'sd0;
    end
  end

  // cycle 4: normalise both sums
  logic [1:0][47:0] slope_set;
  logic [1:0][47:0] freq_set;
  logic [5:0]       slope_shift;
  logic [5:0]       freq_shift;
  logic [1:0][15:0] slope_normalized;
  logic [1:0][15:0] freq_normalized;

  assign slope_set = {slope_q, slope_i};
  assign freq_set = {freq_q, freq_i};

  block_normalize #(.COUNT(2), .WIDTH(48), .OUT_WIDTH(16)) u_slope_normalize (
    .values     (slope_set),
    .shift      (slope_shift),
    .normalized (slope_normalized)
  );

  block_normalize #(.COUNT(2), .WIDTH(48), .OUT_WIDTH(16)) u_freq_normalize (
    .values     (freq_set),
    .shift      (freq_shift),
    .normalized (freq_normalized)
  );

  logic [1:0][15:0] slope5;
  logic [1:0][15:0] freq5;
  logic [17:0]      freq_z5;
  logic [5:0]       slope_shift5;
  logic [5:0]       freq_shift5;

  always_ff @(posedge clk) begin
    if (at[4]) begin
      slope5 <= slope_normalized;
      freq5 <= freq_normalized;
      slope_shift5 <= slope_shift;
      freq_shift5 <= freq_shift;
    end
  end

  // start angle nco[32:15] - 4 corr, with corr << 17 taken out before the bit selection
  logic [32:0] nco_sum4;

  assign nco_sum4 = nco_low4 + {nco_high4, 8'd0} + {phase_step4, 7'd0} + 33'd16384 - {correction4, 17'd0};

  always_ff @(posedge clk) begin
    freq_z5 <= nco_sum4[32:15];
  end

  // cycles 5 to 14: CORDIC, frequency sum first
  logic               cordic_in_valid;
  logic signed [15:0] cordic_in_x;
  logic signed [15:0] cordic_in_y;
  logic [17:0]        cordic_in_z;
  logic               cordic_out_valid;
  logic [15:0]        cordic_angle;
  logic [16:0]        cordic_magnitude;

  assign cordic_in_valid = at[5] || at[6];
  assign cordic_in_x = at[5] ? freq5[0] : slope5[0];
  assign cordic_in_y = at[5] ? freq5[1] : slope5[1];
  assign cordic_in_z = at[5] ? freq_z5 : 18'd0;

  cordic_vector u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (cordic_in_valid),
    .in_x          (cordic_in_x),
    .in_y          (cordic_in_y),
    .in_z          (cordic_in_z),
    .out_valid     (cordic_out_valid),
    .out_angle     (cordic_angle),
    .out_magnitude (cordic_magnitude)
  );

  logic [15:0] angle_f;
  logic [15:0] angle_t;
  logic [9:0]  magnitude_f;
  logic [9:0]  magnitude_t;

  always_ff @(posedge clk) begin
    if (at[14]) begin
      angle_f <= cordic_angle;
      magnitude_f <= cordic_magnitude[16:7];
    end
    if (at[15]) begin
      angle_t <= back_timing_ok ? cordic_angle : 16'd0;
      magnitude_t <= cordic_magnitude[16:7];
    end
  end

  // cycles 13 to 15: frequency error E_F = angle_f * R
  logic [20:0]        scale13;
  logic [20:0]        scale14;
  logic signed [27:0] error_low15;
  logic signed [26:0] error_high15;
  logic signed [37:0] freq_error16;
  logic signed [16:0] timing_error16;

  freq_scale_rom u_scale (
    .delta (back_delta),
    .scale (scale13)
  );

  always_ff @(posedge clk) begin
    scale14 <= scale13;
    error_low15 <= $signed(cordic_angle) * $signed({1'b0, scale14[10:0]});
    error_high15 <= $signed(cordic_angle) * $signed({1'b0, scale14[20:11]});
    freq_error16 <= 38'(prefix_add(64'(error_low15), 64'(error_high15) <<< 11));
    timing_error16 <= -17'($signed(cordic_angle));
  end

  // cycle 16: loop gains
  logic signed [28:0] timing_prop17;
  logic signed [28:0] timing_inc17;
  logic signed [29:0] freq_prop17;
  logic signed [29:0] freq_inc17;
  logic               timing_integrate17;
  logic               freq_integrate17;
  logic [63:0]        word_b17;
  logic signed [28:0] timing_scaled;

  assign timing_scaled = {timing_error16, 12'd0};

  always_ff @(posedge clk) begin
    timing_prop17 <= (cfg_q.kpt == 4'd0) ? 29'sd0 : timing_scaled >>> cfg_q.kpt;
    timing_inc17 <= (cfg_q.kit == 4'd0 || !back_timing_ok) ? 29'sd0 : timing_scaled >>> cfg_q.kit;
    freq_prop17 <= (cfg_q.kpf == 4'd0) ? 30'sd0 : 30'(freq_error16 >>> (5'(cfg_q.kpf) + 5'd7));
    freq_inc17 <= (cfg_q.kif == 4'd0 || !back_freq_ok) ? 30'sd0 : 30'(freq_error16 >>> (5'(cfg_q.kif) + 5'd7));
    timing_integrate17 <= cfg_q.kit != 4'd0;
    freq_integrate17 <= cfg_q.kif != 4'd0;
    word_b17 <= b_rd_data;
  end

  // cycle 17: integrators and counters
  logic signed [29:0] timing_sum17;
  logic signed [29:0] freq_sum17;
  logic signed [23:0] timing_next17;
  logic signed [23:0] freq_next17;
  logic [7:0]         count_next17;
  logic [7:0]         drops_next17;
  logic signed [28:0] timing_prop18;
  logic signed [29:0] freq_prop18;
  logic               timing_integrate18;
  logic               freq_integrate18;

  assign timing_sum17 = 30'($signed(word_b17[63:40])) + 30'(timing_inc17);
  assign freq_sum17 = 30'($signed(word_b17[39:16])) + freq_inc17;
  assign count_next17 = add_saturate8(word_b17[15:8], 8'd1);
  assign drops_next17 = add_saturate8(word_b17[7:0], back_drops);

  always_comb begin
    if (timing_sum17 > 30'(WORD24_MAX)) begin
      timing_next17 = WORD24_MAX;
    end else if (timing_sum17 < 30'(WORD24_MIN)) begin
      timing_next17 = WORD24_MIN;
    end else begin
      timing_next17 = timing_sum17[23:0];
    end
    if (freq_sum17 > 30'(WORD24_MAX)) begin
      freq_next17 = WORD24_MAX;
    end else if (freq_sum17 < 30'(WORD24_MIN)) begin
      freq_next17 = WORD24_MIN;
    end else begin
      freq_next17 = freq_sum17[23:0];
    end
  end

  always_ff @(posedge clk) begin
    timing_prop18 <= timing_prop17;
    freq_prop18 <= freq_prop17;
    timing_integrate18 <= timing_integrate17;
    freq_integrate18 <= freq_integrate17;
  end

  // cycle 18: loop sums, taking the integrators from the word B write register
  logic signed [23:0] timing_integral18;
  logic signed [23:0] freq_integral18;
  logic signed [30:0] timing_total18;
  logic signed [30:0] freq_total18;
  logic signed [18:0] timing_step19;
  logic signed [22:0] freq_step19;

  assign timing_integral18 = timing_integrate18 ? $signed(b_wr_data[63:40]) : 24'sd0;
  assign freq_integral18 = freq_integrate18 ? $signed(b_wr_data[39:16]) : 24'sd0;
  assign timing_total18 = 31'(timing_prop18) + 31'(timing_integral18) + 31'sd2048;
  assign freq_total18 = 31'(freq_prop18) + 31'(freq_integral18) + 31'sd128;

  always_ff @(posedge clk) begin
    timing_step19 <= 19'(timing_total18 >>> 12);
    freq_step19 <= back_freq_ok ? 23'(freq_total18 >>> 8) : 23'sd0;
  end

  // cycle 19: new delay and frequency
  logic signed [13:0] delay_old;
  logic signed [23:0] freq_old;
  logic signed [19:0] delay_sum19;
  logic signed [24:0] freq_sum19;
  logic signed [13:0] delay_new20;
  logic signed [23:0] freq_new20;
  logic signed [24:0] freq_change20;

  assign delay_old = $signed({back_word_a.int_offset, back_word_a.frac});
  assign freq_old = back_word_a.freq;
  assign delay_sum19 = 20'(delay_old) + 20'(timing_step19);
  assign freq_sum19 = 25'(freq_old) + 25'(freq_step19);

  always_ff @(posedge clk) begin
    if (!back_timing_ok) begin
      delay_new20 <= delay_old;
    end else if (delay_sum19 > 20'(DELAY_MAX)) begin
      delay_new20 <= DELAY_MAX;
    end else if (delay_sum19 < 20'(DELAY_MIN)) begin
      delay_new20 <= DELAY_MIN;
    end else begin
      delay_new20 <= delay_sum19[13:0];
    end
    if (freq_sum19 > 25'(WORD24_MAX)) begin
      freq_new20 <= WORD24_MAX;
      freq_change20 <= 25'(freq_old) - 25'(WORD24_MAX);
    end else if (freq_sum19 < 25'(WORD24_MIN)) begin
      freq_new20 <= WORD24_MIN;
      freq_change20 <= 25'(freq_old) - 25'(WORD24_MIN);
    end else begin
      freq_new20 <= freq_sum19[23:0];
      freq_change20 <= -25'(freq_step19);
    end
  end

  // cycles 20 and 21: phase moved by (F_old - F_new) * next_sym_start
  logic signed [31:0] phase_low21;
  logic signed [23:0] phase_high21;
  logic signed [13:0] delay_new21;
  logic signed [23:0] freq_new21;

  always_ff @(posedge clk) begin
    phase_low21 <= 32'(freq_change20 * $signed({1'b0, back_next_start[7:0]}));
    phase_high21 <= 24'(freq_change20 * $signed({1'b0, back_next_start[14:8]}));
    delay_new21 <= delay_new20;
    freq_new21 <= freq_new20;
  end

  logic [31:0] phase_sum21;
  word_a_t     word_a_new21;

  assign phase_sum21 = {back_word_a.phase, 6'd0} + phase_low21 + {phase_high21, 8'd0} + 32'd32;
  assign word_a_new21.int_offset = delay_new21[13:5];
  assign word_a_new21.frac = delay_new21[4:0];
  assign word_a_new21.freq = freq_new21;
  assign word_a_new21.phase = phase_sum21[31:6];

  // peer starts take a cycle free of other writes
  logic take_start;

  assign start_ready = !at[17] && !at[21] && !late_load;
  assign take_start = start_valid && start_ready;

  // word B read in cycle 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_rd_en <= 1'b0;
    end else begin
      b_rd_en <= at[14] && !back_bad;
    end
  end

  always_ff @(posedge clk) begin
    b_rd_addr <= back_peer;
  end

  // word B write in cycle 18
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_wr_en <= 1'b0;
    end else begin
      b_wr_en <= take_start || (at[17] && !back_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      b_wr_addr <= start.peer;
      b_wr_data <= 64'd0;
    end else if (at[17]) begin
      b_wr_addr <= back_peer;
      b_wr_data <= {timing_next17, freq_next17, count_next17, drops_next17};
    end
  end

  // word A write, update and report in cycle 22
  logic [7:0]  report_slot_tag;
  logic [3:0]  report_symbol;
  logic        report_bad;
  logic        report_freq_updated;
  logic [15:0] report_timing_angle;
  logic [15:0] report_freq_angle;
  logic [15:0] report_timing_mag;
  logic [15:0] report_freq_mag;
  logic        updated;

  assign updated = !back_bad && back_freq_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_wr_en <= 1'b0;
      update_done_valid <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      a_wr_en <= take_start || (at[21] && !back_bad);
      update_done_valid <= take_start || at[21] || late_load;
      report_valid <= at[21] || late_load;
    end
  end

  // a bad job leaves its old word A here for the report, with no write
  always_ff @(posedge clk) begin
    if (take_start) begin
      a_wr_addr <= start.peer;
      a_wr_data <= start.word_a;
      update_done_peer <= start.peer;
    end else if (at[21]) begin
      a_wr_addr <= back_peer;
      a_wr_data <= back_bad ? back_word_a : word_a_new21;
      update_done_peer <= back_peer;
    end else if (late_load) begin
      a_wr_data <= job_word_a[oldest_ptr];
      update_done_peer <= job_peer[oldest_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (at[21]) begin
      report_slot_tag <= back_slot_tag;
      report_symbol <= back_symbol;
      report_bad <= back_bad;
      report_freq_updated <= updated;
      report_timing_angle <= back_bad ? 16'd0 : angle_t;
      report_freq_angle <= updated ? angle_f : 16'd0;
      report_timing_mag <= back_bad ? 16'd0 : {slope_shift5, magnitude_t};
      report_freq_mag <= updated ? {freq_shift5, magnitude_f} : 16'd0;
    end else if (late_load) begin
      report_slot_tag <= job_slot_tag[oldest_ptr];
      report_symbol <= job_symbol[oldest_ptr];
      report_bad <= 1'b1;
      report_freq_updated <= 1'b0;
      report_timing_angle <= 16'd0;
      report_freq_angle <= 16'd0;
      report_timing_mag <= 16'd0;
      report_freq_mag <= 16'd0;
    end
  end

  assign report.slot_tag = report_slot_tag;
  assign report.peer = update_done_peer;
  assign report.symbol = report_symbol;
  assign report.bad = report_bad;
  assign report.freq_updated = report_freq_updated;
  assign report.word_a = a_wr_data;
  assign report.timing_angle = report_timing_angle;
  assign report.freq_angle = report_freq_angle;
  assign report.timing_mag = report_timing_mag;
  assign report.freq_mag = report_freq_mag;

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

  // rules of the unit
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(job_end, 2) |-> record_write && (take_back || mark_late));

  // the last element sits in the port register one cycle after it was valid at the port,
  // so the update comes 22 cycles after that, within the 26 allowed
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(take_back, UPDATE_CYCLE - 3) |-> update_done_valid && at[UPDATE_CYCLE]
      && (a_wr_en || back_bad) && a_wr_addr == back_peer);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    at[UPDATE_CYCLE] && !back_bad |-> $past(b_wr_en, 4) && $past(b_wr_addr, 4) == a_wr_addr);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    free |-> held[oldest_ptr] && ended[oldest_ptr]);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    update_done_valid |-> (at[UPDATE_CYCLE] || $past(take_start) || late_update)
      && !(at[UPDATE_CYCLE] && late_update) && !($past(take_start) && (at[UPDATE_CYCLE] || late_update)));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    take_start |=> update_done_valid && a_wr_en && b_wr_en && update_done_peer == $past(start.peer));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (b_rd_en && b_wr_en) |-> b_rd_addr != b_wr_addr);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    take_start |-> !(back_busy && back_cycle >= 5'd5 && start.peer == back_peer));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (pass_start_valid && pass_start.dmrs) |-> take_pass_start
      && pass_start.peer == job_peer[start_ptr] && pass_start.symbol == job_symbol[start_ptr]);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (pass_done_valid && pass_done.dmrs) |-> take_pass_done
      && pass_done.peer == job_peer[done_ptr] && pass_done.symbol == job_symbol[done_ptr]);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (accept && tag_first) |-> prepared[head_ptr] && started[head_ptr] && finished[head_ptr]);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    job_end |-> started[head_ptr] && finished[head_ptr]);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    cordic_out_valid == (at[14] || at[15]));

  // start angle of the frequency sum from the job's word A and its entry's record
  function automatic logic [17:0] start_angle(
    input word_a_t            word_now,
    input logic [13:0]        delay_prev,
    input logic [23:0]        freq_prev,
    input logic [25:0]        phase_prev,
    input logic signed [11:0] k_centre,
    input logic [3:0]         prev_symbol
  );
    logic signed [14:0] delay_step;
    logic signed [24:0] freq_step;
    logic [25:0]        phase_step;
    logic [16:0]        window;
    logic [15:0]        correction;
    logic [32:0]        nco;
    delay_step = 15'($signed({word_now.int_offset, word_now.frac})) - 15'($signed(delay_prev));
    freq_step = 25'(word_now.freq) - 25'($signed(freq_prev));
    phase_step = word_now.phase - phase_prev;
    window = 17'(2 * (2224 + (int'(prev_symbol) - 1) * 2192) + 2335);
    correction = 16'(k_centre * delay_step);
    nco = {phase_step, 7'd0} + 33'(freq_step * $signed({1'b0, window})) + 33'd16384;
    return nco[32:15] - {correction, 2'b00};
  endfunction

  // the job's last element is in cycle 2 three cycles before the CORDIC takes freq_z5, and a record that was never
  // written holds unknown values
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    at[5] && $past(record_valid[elem2_entry], 3) && job_symbol[back_index] > job_prev_symbol[back_index]
      |-> freq_z5 == $past(start_angle(job_word_a[elem2_index], record_delay[elem2_entry], record_freq[elem2_entry],
                                       record_phase[elem2_entry], job_k_centre[elem2_index], elem2_prev_symbol), 3));

  // a zero sum updates no loop
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    at[5] |-> back_timing_ok == (slope5 != '0) && (!back_freq_ok || freq5 != '0));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    at[18] && !back_bad |-> (back_timing_ok || b_wr_data[63:40] == $past(word_b17[63:40]))
      && (back_freq_ok || b_wr_data[39:16] == $past(word_b17[39:16])));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    at[UPDATE_CYCLE] && !back_bad && !back_timing_ok |-> report_timing_angle == 16'd0
      && a_wr_data[63:50] == {back_word_a.int_offset, back_word_a.frac});

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    at[UPDATE_CYCLE] && !back_bad && !back_freq_ok |-> !report_freq_updated && report_freq_angle == 16'd0
      && report_freq_mag == 16'd0 && a_wr_data[49:0] == {back_word_a.freq, back_word_a.phase});
  // synthesis translate_on

endmodule
