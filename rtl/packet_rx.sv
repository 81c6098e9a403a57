module packet_rx
  import sl_resync_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pkt_valid,
  input  logic         pkt_last,
  input  logic [63:0]  pkt_data,
  output logic         pkt_ready,

  output config_t      cfg,
  output logic         cfg_slot_start_wr,
  output logic [31:0]  cfg_slot_start,
  output logic         cfg_gain_wr,
  output logic [31:0]  cfg_gain,

  output logic         sched_entry_valid,
  output logic [1:0]   sched_entry_index,
  output sched_entry_t sched_entry,
  output logic         sched_commit,
  output logic         sched_abort,
  output logic [2:0]   sched_count,
  output logic [7:0]   sched_slot_tag,

  output logic         status_req,
  output logic [7:0]   pkt_errors
);

  // 273 resource blocks of six DMRS elements, the widest carrier at 30 kHz spacing
  localparam logic [11:0] MAX_N_RE = 12'd1638;

  // every word is handled in fixed time, so the stream is never held off
  assign pkt_ready = 1'b1;

  // port register
  logic        in_valid_q;
  logic        in_last_q;
  logic [63:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= pkt_last;
    in_data_q <= pkt_data;
  end

  // parser state
  logic            busy_q;
  logic            discard_q;
  logic [1:0]      entry_q;
  logic [1:0]      part_q;
  logic [2:0]      count_q;
  logic [7:0]      tag_q;
  logic [2:0][6:0] peers_q;

  // header checks
  logic [7:0] header_type;
  logic [7:0] header_length;
  logic [7:0] header_address;
  logic [2:0] header_count;
  logic       config_good;
  logic       status_good;
  logic       schedule_good;

  assign header_type = in_data_q[63:56];
  assign header_length = in_data_q[55:48];
  assign header_address = in_data_q[47:40];
  assign header_count = in_data_q[2:0];

  always_comb begin
    config_good = (header_type == PKT_CONFIG);
    config_good = config_good & (header_length == 8'd1);
    config_good = config_good & (header_address <= REG_LOOP_GAINS);
    config_good = config_good & in_last_q;

    status_good = (header_type == PKT_STATUS_REQUEST);
    status_good = status_good & (header_length == 8'd1);
    status_good = status_good & in_last_q;

    schedule_good = (header_type == PKT_SCHEDULE);
    schedule_good = schedule_good & (header_count <= 3'd4);
    schedule_good = schedule_good & (header_length == {3'b000, header_count, 2'b01});
    schedule_good = schedule_good & (in_last_q == (header_count == 3'd0));
  end

  // entry word checks
  logic [13:0] mask_field;
  logic [11:0] n_re_field;
  logic [6:0]  peer_field;
  logic [3:0]  mask_bits;
  logic        peer_repeated;
  logic        e0_good;
  logic        e3_good;
  logic        expect_last;
  logic        body_good;

  assign mask_field = in_data_q[55:42];
  assign n_re_field = in_data_q[29:18];
  assign peer_field = in_data_q[62:56];

  always_comb begin
    mask_bits = 4'd0;
    for (int k = 1; k < 13; k++) begin
      mask_bits = mask_bits + 4'(mask_field[k]);
    end

    peer_repeated = 1'b0;
    for (int j = 0; j < 3; j++) begin
      if (j < int'(entry_q) && peers_q[j] == peer_field) begin
        peer_repeated = 1'b1;
      end
    end

    e0_good = !mask_field[0];
    e0_good = e0_good & !mask_field[13];
    e0_good = e0_good & (mask_bits <= 4'd4);
    e0_good = e0_good & (n_re_field != 12'd0);
    e0_good = e0_good & (n_re_field <= MAX_N_RE);
    e0_good = e0_good & !peer_repeated;

    // int_offset of a starting peer within -128 to +128
    e3_good = !sched_entry.start;
    e3_good = e3_good | ($signed(in_data_q[63:55]) >= -9'sd128 && $signed(in_data_q[63:55]) <= 9'sd128);

    expect_last = (part_q == 2'd3) && ({1'b0, entry_q} == count_q - 3'd1);

    body_good = (in_last_q == expect_last);
    if (part_q == 2'd0) begin
      body_good = body_good & e0_good;
    end
    if (part_q == 2'd3) begin
      body_good = body_good & e3_good;
    end
  end

  // word handling
  logic header_word;
  logic body_word;
  logic discard_word;
  logic fault;
  logic body_fault;
  logic entry_done;
  logic commit_now;

  assign header_word = in_valid_q && !busy_q;
  assign body_word = in_valid_q && busy_q && !discard_q;
  assign discard_word = in_valid_q && busy_q && discard_q;

  assign body_fault = body_word && !body_good;
  assign fault = (header_word && !(config_good || status_good || schedule_good)) || body_fault;
  assign entry_done = body_word && body_good && (part_q == 2'd3);
  assign commit_now = (header_word && schedule_good && header_count == 3'd0) || (entry_done && expect_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      discard_q <= 1'b0;
      entry_q <= 2'd0;
      part_q <= 2'd0;
    end else if (header_word) begin
      busy_q <= !in_last_q;
      discard_q <= !in_last_q && !schedule_good;
      entry_q <= 2'd0;
      part_q <= 2'd0;
    end else if (body_word) begin
      busy_q <= !in_last_q;
      discard_q <= !in_last_q && !body_good;
      part_q <= part_q + 2'd1;
      if (part_q == 2'd3) begin
        entry_q <= entry_q + 2'd1;
      end
    end else if (discard_word && in_last_q) begin
      busy_q <= 1'b0;
      discard_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      count_q <= header_count;
      tag_q <= in_data_q[39:32];
    end
    if (body_word && part_q == 2'd0 && entry_q != 2'd3) begin
      peers_q[entry_q] <= peer_field;
    end
  end

  // entry assembly, also the entry handed to staging
  always_ff @(posedge clk) begin
    if (body_word) begin
      case (part_q)
        2'd0: begin
          sched_entry.start <= in_data_q[63];
          sched_entry.peer <= peer_field;
          sched_entry.dmrs_mask <= mask_field;
          sched_entry.m0 <= in_data_q[41:30];
          sched_entry.n_re <= n_re_field;
          sched_entry.k_centre <= in_data_q[17:6];
        end
        2'd1: begin
          sched_entry.c_init[0] <= in_data_q[62:32];
          sched_entry.c_init[1] <= in_data_q[30:0];
        end
        2'd2: begin
          sched_entry.c_init[2] <= in_data_q[62:32];
          sched_entry.c_init[3] <= in_data_q[30:0];
        end
        default: begin
          sched_entry.init_word_a <= in_data_q;
        end
      endcase
    end
  end

  // staging and commit strobes
  logic commit_stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_entry_valid <= 1'b0;
      sched_abort <= 1'b0;
      commit_stage_q <= 1'b0;
      sched_commit <= 1'b0;
    end else begin
      sched_entry_valid <= entry_done;
      sched_abort <= body_fault;
      commit_stage_q <= commit_now;
      sched_commit <= commit_stage_q;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_done) begin
      sched_entry_index <= entry_q;
    end
    if (commit_now) begin
      sched_count <= header_word ? 3'd0 : count_q;
      sched_slot_tag <= header_word ? in_data_q[39:32] : tag_q;
    end
  end

  // configuration registers
  logic        config_write;
  logic [31:0] config_value;

  assign config_write = header_word && config_good;
  assign config_value = in_data_q[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= '0;
      cfg_slot_start <= 32'd0;
      cfg_gain <= 32'd0;
      cfg_slot_start_wr <= 1'b0;
      cfg_gain_wr <= 1'b0;
    end else begin
      cfg_slot_start_wr <= config_write && header_address == REG_SLOT_START;
      cfg_gain_wr <= config_write && header_address == REG_AGC_GAIN;
      if (config_write) begin
        case (header_address)
          REG_CTRL: begin
            cfg.pass_enable <= config_value[0];
            cfg.agc_enable <= config_value[1];
            cfg.agc_measure_only <= config_value[2];
          end
          REG_SLOT_START: begin
            cfg_slot_start <= config_value;
          end
          REG_AGC_TARGET: begin
            cfg.agc_target <= config_value[9:0];
          end
          REG_AGC_GAIN: begin
            cfg_gain <= config_value;
          end
          default: begin
            cfg.kpt <= config_value[3:0];
            cfg.kit <= config_value[7:4];
            cfg.kpf <= config_value[11:8];
            cfg.kif <= config_value[15:12];
          end
        endcase
      end
    end
  end

  // status request and error count
  // The saturated count is formed from the register alone, so the error decode
  // is the last select into pkt_errors.
  logic [7:0] errors_next;

  assign errors_next = (pkt_errors == 8'hff) ? pkt_errors : pkt_errors + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      pkt_errors <= 8'd0;
    end else begin
      status_req <= header_word && status_good;
      if (fault) begin
        pkt_errors <= errors_next;
      end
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

  commit_alone: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    sched_commit |-> !sched_abort && !sched_entry_valid);
  // synthesis translate_on

endmodule
