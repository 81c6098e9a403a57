module pass_sequencer
  import sl_resync_pkg::*;
#(
  parameter int TAPS = FILTER_TAPS,
  parameter int CREDITS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        pass_valid,
  input  pass_req_t   pass_req,
  output logic        pass_ready,
  output logic        peer_rd_en,
  output logic [6:0]  peer_rd_addr,
  input  logic [63:0] peer_rd_data,
  output logic        store_rd_req,
  output logic [11:0] store_rd_addr,
  input  logic [31:0] written_count,
  input  logic        accepted,
  output logic        step_sample,
  output logic        step_marker,
  output logic [1:0]  step_antenna,
  output logic [4:0]  frac,
  output logic [23:0] freq,
  output logic [31:0] theta_start,
  output logic [6:0]  peer,
  output logic [3:0]  symbol,
  output logic        dmrs,
  output logic        pass_start_valid,
  output pass_start_t pass_start,
  output logic        pass_done_valid,
  output pass_done_t  pass_done
);

  localparam int FILL_STEPS = TAPS - 1;
  localparam logic [2:0] FILL_FIRST = 3'(FILL_STEPS - 1);
  localparam logic [11:0] LAST_INSTANT = 12'(SYMBOL_INSTANTS - 1);
  localparam logic [31:0] TAP_LEAD = 32'(TAPS / 2 - 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(CREDITS);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    SETUP,
    FILL,
    RUN
  } state_t;

  state_t state_q;
  logic   accept;

  assign accept = pass_valid && pass_ready;

  // pass request
  logic      pass_clk;
  pass_req_t pass_q;

  clock_gate u_pass_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_q <= pass_req;
  end

  // word A
  logic    word_clk;
  word_a_t word_a_q;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (state_q == CAPTURE),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_a_q <= peer_rd_data;
  end

  // issue decision
  logic                   fill_issue;
  logic                   first_fill;
  logic                   sample_issue;
  logic                   read_issue;
  logic                   last_issue;
  logic [2:0]             fill_left_q;
  logic [11:0]            instant_q;
  logic [1:0]             antenna_q;
  logic [CREDIT_BITS-1:0] credit_q;

  assign fill_issue = (state_q == FILL);
  assign first_fill = fill_issue && (fill_left_q == FILL_FIRST);
  assign sample_issue = (state_q == RUN) && (credit_q < CREDIT_LIMIT);
  assign read_issue = fill_issue || (sample_issue && (antenna_q == 2'd0));
  assign last_issue = sample_issue && (instant_q == LAST_INSTANT) && (antenna_q == 2'd3);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_ready <= 1'b0;
      peer_rd_en <= 1'b0;
      pass_start_valid <= 1'b0;
      pass_done_valid <= 1'b0;
    end else begin
      pass_ready <= 1'b0;
      peer_rd_en <= 1'b0;
      pass_start_valid <= 1'b0;
      pass_done_valid <= 1'b0;
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= READ;
            peer_rd_en <= 1'b1;
          end else begin
            pass_ready <= 1'b1;
          end
        end
        READ: begin
          state_q <= CAPTURE;
        end
        CAPTURE: begin
          state_q <= SETUP;
          pass_start_valid <= 1'b1;
        end
        SETUP: begin
          state_q <= FILL;
        end
        FILL: begin
          if (fill_left_q == 3'd0) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (last_issue) begin
            state_q <= IDLE;
            pass_ready <= 1'b1;
            pass_done_valid <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      peer_rd_addr <= pass_req.peer;
    end
  end

  // sample and antenna counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_left_q <= 3'd0;
      instant_q <= 12'd0;
      antenna_q <= 2'd0;
    end else begin
      if (state_q == SETUP) begin
        fill_left_q <= FILL_FIRST;
      end else if (fill_issue) begin
        fill_left_q <= fill_left_q - 3'd1;
      end
      if (state_q == SETUP) begin
        instant_q <= 12'd0;
        antenna_q <= 2'd0;
      end else if (sample_issue) begin
        antenna_q <= antenna_q + 2'd1;
        if (antenna_q == 2'd3) begin
          instant_q <= instant_q + 12'd1;
        end
      end
    end
  end

  // credits, returned one cycle after each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else if (sample_issue && !accepted) begin
      credit_q <= credit_q + 1'b1;
    end else if (!sample_issue && accepted) begin
      credit_q <= credit_q - 1'b1;
    end
  end

  // store read instant
  logic [31:0] read_instant_q;
  logic [31:0] base;

  assign base = pass_q.sym_start_count + 32'(signed'(word_a_q.int_offset)) - TAP_LEAD;

  always_ff @(posedge clk) begin
    if (state_q == SETUP) begin
      read_instant_q <= base;
    end else if (read_issue) begin
      read_instant_q <= read_instant_q + 32'd1;
    end
  end

  // overtake check
  logic [31:0] distance;
  logic        overwritten;
  logic        unwritten;
  logic        overtaken_q;

  assign distance = written_count - read_instant_q;
  assign overwritten = !distance[31] && ((distance[30:12] != '0) || (distance[11:3] == 9'h1ff));
  assign unwritten = distance[31] || (distance == 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overtaken_q <= 1'b0;
    end else if (accept) begin
      overtaken_q <= 1'b0;
    end else if (read_issue && (overwritten || unwritten)) begin
      overtaken_q <= 1'b1;
    end
  end

  // issued step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_rd_req <= 1'b0;
      step_sample <= 1'b0;
      step_marker <= 1'b0;
    end else begin
      store_rd_req <= read_issue;
      step_sample <= sample_issue;
      step_marker <= first_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      store_rd_addr <= read_instant_q[11:0];
    end
    step_antenna <= antenna_q;
  end

  // nco start phase, freq times the slot index split in three
  logic        theta_clk;
  logic [31:0] freq_wide;
  logic [31:0] part0_q;
  logic [31:0] part1_q;
  logic [31:0] part2_q;

  assign freq_wide = 32'(signed'(word_a_q.freq));

  clock_gate u_theta_gate (
    .clk     (clk),
    .en      (state_q == SETUP),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    part0_q <= freq_wide * 32'(pass_q.sym_start_slot[4:0]);
    part1_q <= freq_wide * 32'(pass_q.sym_start_slot[9:5]);
    part2_q <= freq_wide * 32'(pass_q.sym_start_slot[14:10]);
  end

  logic start_clk;

  clock_gate u_start_gate (
    .clk     (clk),
    .en      (first_fill),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    theta_start <= {word_a_q.phase, 6'b0} + part0_q + (part1_q << 5) + (part2_q << 10);
  end

  // per-pass values for the stages
  assign frac = word_a_q.frac;
  assign freq = word_a_q.freq;
  assign peer = pass_q.peer;
  assign symbol = pass_q.symbol;
  assign dmrs = pass_q.dmrs;

  // events
  assign pass_start.entry = pass_q.entry;
  assign pass_start.peer = pass_q.peer;
  assign pass_start.symbol = pass_q.symbol;
  assign pass_start.dmrs = pass_q.dmrs;
  assign pass_start.word_a = word_a_q;

  assign pass_done.entry = pass_q.entry;
  assign pass_done.peer = pass_q.peer;
  assign pass_done.symbol = pass_q.symbol;
  assign pass_done.dmrs = pass_q.dmrs;
  assign pass_done.overtaken = overtaken_q;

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

  // assertions
  overtake_flagged : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_issue && !distance[31] && (distance >= 32'd4096) |=> overtaken_q);

  credit_bound : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    credit_q <= CREDIT_LIMIT);

  credit_return : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    accepted |-> credit_q != '0);
  // synthesis translate_on

endmodule
