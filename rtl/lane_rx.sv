module lane_rx
  import sl_resync_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] rx_data,
  output logic        sync_n,
  input  logic        link_go,
  input  logic [5:0]  rd_gray,
  output logic [5:0]  wr_gray,
  output logic        waiting,
  output logic        sync_ok,
  output logic        ram_wen,
  output logic [4:0]  ram_waddr,
  output logic [45:0] ram_wdata
);

  typedef enum logic [2:0] {
    CGS_SEARCH,
    CGS_SYNCED,
    WAIT_ILAS,
    ILAS,
    DATA
  } link_state_t;

  localparam logic [7:0] CHAR_R = 8'h1C;
  localparam logic [7:0] CHAR_A = 8'h7C;
  localparam logic [7:0] CHAR_K = 8'hBC;
  localparam logic [7:0] CHAR_F = 8'hFC;

  // core-domain inputs
  logic       link_go_sync;
  logic [5:0] rd_gray_sync;
  logic [5:0] rd_bin_sync;

  sync_bit #(.WIDTH(1)) u_link_go_sync (
    .clk (clk),
    .d   (link_go),
    .q   (link_go_sync)
  );

  sync_bit #(.WIDTH(6)) u_rd_gray_sync (
    .clk (clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign rd_bin_sync = gray_to_bin(rd_gray_sync);

  // port register
  logic [19:0] rx_q;

  always_ff @(posedge clk) begin
    rx_q <= rx_data;
  end

  // two code groups, disparity chained
  logic       rd_q;
  logic       rd_mid;
  logic       rd_next;
  logic [1:0][7:0] dec_octet;
  logic [1:0] dec_k;
  logic [1:0] dec_code_error;
  logic [1:0] dec_disp_error;

  dec_8b10b u_dec0 (
    .code       (rx_q[9:0]),
    .rd_in      (rd_q),
    .octet      (dec_octet[0]),
    .is_k       (dec_k[0]),
    .rd_out     (rd_mid),
    .code_error (dec_code_error[0]),
    .disp_error (dec_disp_error[0])
  );

  dec_8b10b u_dec1 (
    .code       (rx_q[19:10]),
    .rd_in      (rd_mid),
    .octet      (dec_octet[1]),
    .is_k       (dec_k[1]),
    .rd_out     (rd_next),
    .code_error (dec_code_error[1]),
    .disp_error (dec_disp_error[1])
  );

  logic [1:0][7:0] octet_q;
  logic [1:0] k_q;
  logic [1:0] code_error_q;
  logic [1:0] disp_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_q <= 1'b0;
    end else begin
      rd_q <= rd_next;
    end
  end

  always_ff @(posedge clk) begin
    octet_q[0] <= dec_octet[0];
    octet_q[1] <= dec_octet[1];
    k_q <= dec_k;
    code_error_q <= dec_code_error;
    disp_error_q <= dec_disp_error;
  end

  // raw code-group classes
  logic [1:0] is_comma;
  logic [1:0] is_lane_start;
  logic [1:0] group_error;
  logic       cycle_error;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      is_comma[i] = k_q[i] && (octet_q[i] == CHAR_K);
      is_lane_start[i] = k_q[i] && (octet_q[i] == CHAR_R);
      group_error[i] = code_error_q[i] || disp_error_q[i];
    end
  end

  assign cycle_error = |group_error;

  // octet pairs in multiframe phase
  logic       phase_q;
  logic [7:0] prev_octet_q;
  logic       prev_k_q;
  logic       prev_error_q;
  logic [1:0][7:0] pair_octet;
  logic [1:0] pair_k;
  logic [1:0] pair_error;

  always_ff @(posedge clk) begin
    prev_octet_q <= octet_q[1];
    prev_k_q <= k_q[1];
    prev_error_q <= group_error[1];
  end

  always_comb begin
    if (phase_q) begin
      pair_octet[0] = prev_octet_q;
      pair_octet[1] = octet_q[0];
      pair_k = {k_q[0], prev_k_q};
      pair_error = {group_error[0], prev_error_q};
    end else begin
      pair_octet[0] = octet_q[0];
      pair_octet[1] = octet_q[1];
      pair_k = k_q;
      pair_error = group_error;
    end
  end

  // error level
  logic [2:0] error_level_q;
  logic [2:0] error_level_step;
  logic       sync_lost;

  always_comb begin
    if (cycle_error) begin
      error_level_step = error_level_q + 3'd1;
    end else if (error_level_q != 3'd0) begin
      error_level_step = error_level_q - 3'd1;
    end else begin
      error_level_step = 3'd0;
    end
  end

  assign sync_lost = (error_level_step == 3'd4);

  // comma count
  logic [2:0] comma_count_q;
  logic [2:0] comma_count_next;

  always_comb begin
    comma_count_next = comma_count_q;
    for (int i = 0; i < 2; i++) begin
      if (!is_comma[i]) begin
        comma_count_next = 3'd0;
      end else if (comma_count_next != 3'd4) begin
        comma_count_next = comma_count_next + 3'd1;
      end
    end
  end

  // frame restore
  logic [4:0]  frame_q;
  logic        half_q;
  logic [3:0]  multiframe_q;
  logic [7:0]  last_octet_q;
  logic [15:0] i_hold_q;
  logic        hold_code_error_q;
  logic        hold_ctrl_error_q;
  logic [7:0]  octet_first;
  logic [7:0]  octet_second;
  logic [7:0]  octet_last;
  logic        last_replaced;
  logic        last_ctrl_error;
  logic        frame_code_error;
  logic        frame_ctrl_error;

  assign octet_first = pair_k[0] ? 8'h00 : pair_octet[0];
  assign octet_second = pair_k[1] ? 8'h00 : pair_octet[1];

  always_comb begin
    last_replaced = 1'b0;
    last_ctrl_error = 1'b0;
    octet_last = pair_octet[1];
    if (pair_k[1]) begin
      if (pair_octet[1] == CHAR_F) begin
        last_replaced = 1'b1;
        last_ctrl_error = (frame_q == 5'd31);
      end else if (pair_octet[1] == CHAR_A) begin
        last_replaced = 1'b1;
        last_ctrl_error = (frame_q != 5'd31);
      end else begin
        last_ctrl_error = 1'b1;
      end
      octet_last = last_replaced ? last_octet_q : 8'h00;
    end
  end

  assign frame_code_error = hold_code_error_q || (|pair_error);
  assign frame_ctrl_error = hold_ctrl_error_q || pair_k[0] || last_ctrl_error;

  // buffer word
  logic        drop_pending_q;
  logic [45:0] word;

  assign word = {1'b0, drop_pending_q, frame_ctrl_error, frame_code_error, multiframe_q,
                 (frame_q == 5'd0), frame_q, octet_first, octet_last, i_hold_q};

  // state transitions
  logic        sync_n_q;
  logic        waiting_q;
  logic        sync_ok_q;
  link_state_t state_q;
  link_state_t state_next;
  logic [7:0]  ilas_pair_q;
  logic        start_ilas;
  logic        start_phase;
  logic        start_data;
  logic        frame_done;

  always_comb begin
    state_next = state_q;
    start_ilas = 1'b0;
    start_phase = 1'b0;
    start_data = 1'b0;
    frame_done = 1'b0;
    case (state_q)
      CGS_SEARCH: begin
        if (comma_count_next == 3'd4) begin
          state_next = CGS_SYNCED;
        end
      end
      CGS_SYNCED: begin
        if (!(&is_comma)) begin
          state_next = CGS_SEARCH;
        end else if (link_go_sync) begin
          state_next = WAIT_ILAS;
        end
      end
      WAIT_ILAS: begin
        if (!link_go_sync || sync_lost) begin
          state_next = CGS_SEARCH;
        end else if (is_lane_start[0]) begin
          state_next = ILAS;
          start_ilas = 1'b1;
        end else if (is_comma[0] && is_lane_start[1]) begin
          state_next = ILAS;
          start_ilas = 1'b1;
          start_phase = 1'b1;
        end else if (!(&is_comma)) begin
          state_next = CGS_SEARCH;
        end
      end
      ILAS: begin
        if (!link_go_sync || sync_lost) begin
          state_next = CGS_SEARCH;
        end else if (ilas_pair_q[5:0] == 6'd0 && !(pair_k[0] && pair_octet[0] == CHAR_R)) begin
          state_next = CGS_SEARCH;
        end else if (ilas_pair_q[5:0] == 6'd63 && !(pair_k[1] && pair_octet[1] == CHAR_A)) begin
          state_next = CGS_SEARCH;
        end else if (ilas_pair_q == 8'd255) begin
          state_next = DATA;
          start_data = 1'b1;
        end
      end
      DATA: begin
        if (!link_go_sync || sync_lost) begin
          state_next = CGS_SEARCH;
        end else begin
          frame_done = half_q;
        end
      end
      default: begin
        state_next = CGS_SEARCH;
      end
    endcase
  end

  logic linked;
  logic linked_next;

  assign linked = (state_q == WAIT_ILAS) || (state_q == ILAS) || (state_q == DATA);
  assign linked_next = (state_next == WAIT_ILAS) || (state_next == ILAS) || (state_next == DATA);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CGS_SEARCH;
      sync_n_q <= 1'b0;
      waiting_q <= 1'b0;
      sync_ok_q <= 1'b0;
      comma_count_q <= 3'd0;
      error_level_q <= 3'd0;
    end else begin
      state_q <= state_next;
      sync_n_q <= linked_next;
      waiting_q <= (state_next == CGS_SYNCED);
      sync_ok_q <= (state_next != CGS_SEARCH);
      if (state_q == CGS_SEARCH && state_next == CGS_SEARCH) begin
        comma_count_q <= comma_count_next;
      end else begin
        comma_count_q <= 3'd0;
      end
      if (linked && linked_next) begin
        error_level_q <= error_level_step;
      end else begin
        error_level_q <= 3'd0;
      end
    end
  end

  // alignment and frame counters
  always_ff @(posedge clk) begin
    if (start_ilas) begin
      phase_q <= start_phase;
      ilas_pair_q <= start_phase ? 8'd0 : 8'd1;
    end else begin
      ilas_pair_q <= ilas_pair_q + 8'd1;
    end

    if (start_data) begin
      half_q <= 1'b0;
      frame_q <= 5'd0;
      multiframe_q <= 4'd0;
      last_octet_q <= 8'h00;
    end else if (state_q == DATA) begin
      half_q <= !half_q;
      if (half_q) begin
        frame_q <= frame_q + 5'd1;
        if (frame_q == 5'd31) begin
          multiframe_q <= multiframe_q + 4'd1;
        end
        last_octet_q <= octet_last;
      end
    end

    if (!half_q) begin
      i_hold_q <= {octet_first, octet_second};
      hold_code_error_q <= |pair_error;
      hold_ctrl_error_q <= |pair_k;
    end
  end

  // buffer write and pointer
  logic        wen_q;
  logic [45:0] wdata_q;
  logic [5:0]  wr_bin_q;
  logic [5:0]  wr_bin_next;
  logic [5:0]  wr_gray_q;
  logic        full;

  assign full = (6'(wr_bin_q - rd_bin_sync) == 6'd32);
  assign wr_bin_next = wr_bin_q + 6'(wen_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      drop_pending_q <= 1'b0;
      wr_bin_q <= 6'd0;
      wr_gray_q <= 6'd0;
    end else begin
      wen_q <= frame_done && !full;
      if (frame_done) begin
        drop_pending_q <= full;
      end
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= bin_to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      wdata_q <= word;
    end
  end

  // outputs
  assign sync_n = sync_n_q;
  assign waiting = waiting_q;
  assign sync_ok = sync_ok_q;
  assign wr_gray = wr_gray_q;
  assign ram_wen = wen_q;
  assign ram_waddr = wr_bin_q[4:0];
  assign ram_wdata = wdata_q;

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

  // pointer rules
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (rst_n && $past(rst_n)) |-> $countones(wr_gray_q ^ $past(wr_gray_q)) <= 1);

  // a read-side reset steps its pointer to zero, which a short lane reset can still see. Below a core period of
  // 813.8 ps the reads, 10 cycles apart, come closer than a lane period, so one lane edge can see two steps.
  read_pointer_steps: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (rst_n && sync_ok_q && $past(sync_ok_q)) |-> 6'(rd_bin_sync - $past(rd_bin_sync)) <= 6'd2);

  // disable iff reads rst_n after the edge, so a reset of one lane cycle would leave the edge that it acts on
  // checked, with the read pointer already stepped to zero
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (rst_n && wen_q && sync_ok_q) |-> !full);
  // synthesis translate_on

endmodule
