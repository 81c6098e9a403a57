module deskew
  import sl_resync_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       rd_hold_n,
  input  logic [3:0]       wr_rst_n,
  input  logic [3:0][5:0]  wr_gray,
  input  logic [3:0]       lane_waiting,
  input  logic [3:0]       lane_sync_ok,
  output logic [3:0][5:0]  rd_gray,
  output logic             link_go,
  output logic [3:0]       ram_ren,
  output logic [3:0][4:0]  ram_raddr,
  input  logic [3:0][45:0] ram_rdata,
  input  logic             cfg_slot_start_wr,
  input  logic [31:0]      cfg_slot_start,
  output logic             inst_valid,
  output logic [127:0]     inst_data,
  output logic [31:0]      inst_count,
  output logic             slot_ok,
  output logic [14:0]      slot_instant,
  output logic [3:0]       symbol,
  output logic [11:0]      sym_instant,
  output logic [31:0]      written_count,
  output logic             aligned,
  output link_status_t     status
);

  // read sides
  logic [3:0]       pop;
  logic [3:0]       head_valid;
  logic [3:0][45:0] head;
  logic [3:0]       head_drop;
  logic [3:0]       drained;
  logic [3:0]       side_in_reset;
  logic [3:0]       waiting_sync;
  logic [3:0]       sync_ok_sync;

  ebuf_read u_rd0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_hold_n    (rd_hold_n[0]),
    .wr_rst_n     (wr_rst_n[0]),
    .wr_gray      (wr_gray[0]),
    .lane_waiting (lane_waiting[0]),
    .lane_sync_ok (lane_sync_ok[0]),
    .rd_gray      (rd_gray[0]),
    .ram_ren      (ram_ren[0]),
    .ram_raddr    (ram_raddr[0]),
    .ram_rdata    (ram_rdata[0]),
    .pop          (pop[0]),
    .head_valid   (head_valid[0]),
    .head         (head[0]),
    .head_drop    (head_drop[0]),
    .drained      (drained[0]),
    .in_reset     (side_in_reset[0]),
    .waiting      (waiting_sync[0]),
    .sync_ok      (sync_ok_sync[0])
  );

  ebuf_read u_rd1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_hold_n    (rd_hold_n[1]),
    .wr_rst_n     (wr_rst_n[1]),
    .wr_gray      (wr_gray[1]),
    .lane_waiting (lane_waiting[1]),
    .lane_sync_ok (lane_sync_ok[1]),
    .rd_gray      (rd_gray[1]),
    .ram_ren      (ram_ren[1]),
    .ram_raddr    (ram_raddr[1]),
    .ram_rdata    (ram_rdata[1]),
    .pop          (pop[1]),
    .head_valid   (head_valid[1]),
    .head         (head[1]),
    .head_drop    (head_drop[1]),
    .drained      (drained[1]),
    .in_reset     (side_in_reset[1]),
    .waiting      (waiting_sync[1]),
    .sync_ok      (sync_ok_sync[1])
  );

  ebuf_read u_rd2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_hold_n    (rd_hold_n[2]),
    .wr_rst_n     (wr_rst_n[2]),
    .wr_gray      (wr_gray[2]),
    .lane_waiting (lane_waiting[2]),
    .lane_sync_ok (lane_sync_ok[2]),
    .rd_gray      (rd_gray[2]),
    .ram_ren      (ram_ren[2]),
    .ram_raddr    (ram_raddr[2]),
    .ram_rdata    (ram_rdata[2]),
    .pop          (pop[2]),
    .head_valid   (head_valid[2]),
    .head         (head[2]),
    .head_drop    (head_drop[2]),
    .drained      (drained[2]),
    .in_reset     (side_in_reset[2]),
    .waiting      (waiting_sync[2]),
    .sync_ok      (sync_ok_sync[2])
  );

  ebuf_read u_rd3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_hold_n    (rd_hold_n[3]),
    .wr_rst_n     (wr_rst_n[3]),
    .wr_gray      (wr_gray[3]),
    .lane_waiting (lane_waiting[3]),
    .lane_sync_ok (lane_sync_ok[3]),
    .rd_gray      (rd_gray[3]),
    .ram_ren      (ram_ren[3]),
    .ram_raddr    (ram_raddr[3]),
    .ram_rdata    (ram_rdata[3]),
    .pop          (pop[3]),
    .head_valid   (head_valid[3]),
    .head         (head[3]),
    .head_drop    (head_drop[3]),
    .drained      (drained[3]),
    .in_reset     (side_in_reset[3]),
    .waiting      (waiting_sync[3]),
    .sync_ok      (sync_ok_sync[3])
  );

  // head fields
  logic [3:0][4:0] head_frame;
  logic [3:0][3:0] head_multiframe;
  logic [3:0]      head_start;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      head_frame[a] = head[a][36:32];
      head_multiframe[a] = head[a][41:38];
      head_start[a] = head_valid[a] && (head_frame[a] == 5'd0) && (head_multiframe[a] == 4'd0);
    end
  end

  // lockstep release and frame check
  logic        link_go_q;
  logic        aligned_q;
  logic [31:0] next_count_q;
  logic        all_valid;
  logic        frames_ok;
  logic        frames_agree;
  logic        release_try;
  logic        frame_mismatch;
  logic        link_fault;
  logic        produce;

  assign all_valid = &head_valid;
  assign link_fault = !(&sync_ok_sync) || (|side_in_reset);
  assign release_try = aligned_q && all_valid;

  always_comb begin
    frames_ok = 1'b1;
    frames_agree = 1'b1;
    for (int a = 0; a < 4; a++) begin
      if (head_frame[a] != next_count_q[4:0] || head_multiframe[a] != head_multiframe[0]) begin
        frames_ok = 1'b0;
      end
      if (head_frame[a] != head_frame[0]) begin
        frames_agree = 1'b0;
      end
    end
  end

  assign frame_mismatch = release_try && !frames_ok;
  assign produce = release_try && frames_ok && !link_fault;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (!link_go_q) begin
        pop[a] = head_valid[a];
      end else if (!aligned_q) begin
        pop[a] = head_valid[a] && !head_start[a];
      end else begin
        pop[a] = release_try;
      end
    end
  end

  // link control
  logic [7:0] down_count_q;
  logic       go_up;
  logic       go_down;
  logic       align_now;

  assign go_up = !link_go_q && down_count_q[7] && (&waiting_sync) && !(|side_in_reset) && (&drained);
  assign go_down = link_go_q && (link_fault || frame_mismatch);
  assign align_now = link_go_q && !aligned_q && (&head_start) && !go_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_go_q <= 1'b0;
      down_count_q <= 8'd0;
      aligned_q <= 1'b0;
    end else begin
      if (go_up) begin
        link_go_q <= 1'b1;
      end else if (go_down) begin
        link_go_q <= 1'b0;
      end
      if (link_go_q) begin
        down_count_q <= 8'd0;
      end else if (!down_count_q[7]) begin
        down_count_q <= down_count_q + 8'd1;
      end
      if (go_down || !link_go_q) begin
        aligned_q <= 1'b0;
      end else if (align_now) begin
        aligned_q <= 1'b1;
      end
    end
  end

  // instants
  // written_count_q is a copy of next_count_q for the scheduler and the pass
  // sequencer, so that their compares do not share the counter's own loads.
  logic        inst_valid_q;
  logic [31:0] inst_count_q;
  logic [31:0] written_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid_q <= 1'b0;
      inst_count_q <= 32'd0;
      next_count_q <= 32'd0;
      written_count_q <= 32'd0;
    end else begin
      inst_valid_q <= produce;
      if (produce) begin
        inst_count_q <= next_count_q;
      end
      if (!aligned_q) begin
        next_count_q <= 32'd0;
        written_count_q <= 32'd0;
      end else if (produce) begin
        next_count_q <= next_count_q + 32'd1;
        written_count_q <= next_count_q + 32'd1;
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      inst_data[32 * a +: 32] = head[a][31:0];
    end
  end

  // slot and symbol timer
  slot_timer u_slot (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (go_down),
    .start_wr     (cfg_slot_start_wr),
    .start_count  (cfg_slot_start),
    .produce      (produce),
    .count        (next_count_q),
    .slot_ok      (slot_ok),
    .slot_instant (slot_instant),
    .symbol       (symbol),
    .sym_instant  (sym_instant)
  );

  // status counters
  logic [7:0]      frame_errors_q;
  logic [7:0]      realigns_q;
  logic [3:0][7:0] code_errors_q;
  logic [3:0][7:0] ctrl_errors_q;
  logic [3:0]      drop_flags_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors_q <= 8'd0;
      realigns_q <= 8'd0;
      code_errors_q <= '0;
      ctrl_errors_q <= '0;
      drop_flags_q <= 4'd0;
    end else begin
      if (frame_mismatch && frame_errors_q != 8'hFF) begin
        frame_errors_q <= frame_errors_q + 8'd1;
      end
      if (align_now && realigns_q != 8'hFF) begin
        realigns_q <= realigns_q + 8'd1;
      end
      for (int a = 0; a < 4; a++) begin
        if (release_try && head[a][42] && code_errors_q[a] != 8'hFF) begin
          code_errors_q[a] <= code_errors_q[a] + 8'd1;
        end
        if (release_try && head[a][43] && ctrl_errors_q[a] != 8'hFF) begin
          ctrl_errors_q[a] <= ctrl_errors_q[a] + 8'd1;
        end
      end
      drop_flags_q <= drop_flags_q | head_drop;
    end
  end

  // outputs
  assign link_go = link_go_q;
  assign inst_valid = inst_valid_q;
  assign inst_count = inst_count_q;
  assign written_count = written_count_q;
  assign aligned = aligned_q;

  assign status.link_up = link_go_q;
  assign status.aligned = aligned_q;
  assign status.slot_ok = slot_ok;
  assign status.drop_flags = drop_flags_q;
  assign status.written_count = next_count_q;
  assign status.slot_instant = slot_instant;
  assign status.frame_errors = frame_errors_q;
  assign status.realigns = realigns_q;
  assign status.code_errors = code_errors_q;
  assign status.ctrl_errors = ctrl_errors_q;

  // frame rules
  logic inst_frames_ok;

  always_comb begin
    inst_frames_ok = 1'b1;
    for (int a = 0; a < 4; a++) begin
      if (head_frame[a] != inst_count_q[4:0]) begin
        inst_frames_ok = 1'b0;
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (release_try && !frames_agree) |-> frame_mismatch);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    inst_valid_q |-> aligned_q && inst_frames_ok);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (|pop) |-> (pop & ~head_valid) == 4'd0);
  // synthesis translate_on

endmodule
