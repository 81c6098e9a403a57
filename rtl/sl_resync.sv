module sl_resync
  import sl_resync_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx0_clk,
  input  logic        rx0_rst_n,
  input  logic [19:0] rx0_data,
  output logic        rx0_sync_n,
  input  logic        rx1_clk,
  input  logic        rx1_rst_n,
  input  logic [19:0] rx1_data,
  output logic        rx1_sync_n,
  input  logic        rx2_clk,
  input  logic        rx2_rst_n,
  input  logic [19:0] rx2_data,
  output logic        rx2_sync_n,
  input  logic        rx3_clk,
  input  logic        rx3_rst_n,
  input  logic [19:0] rx3_data,
  output logic        rx3_sync_n,

  output logic [47:0] fft_out_data,
  output logic        fft_out_valid,
  input  logic        fft_out_ready,
  input  logic [63:0] dmrs_in_data,
  input  logic        dmrs_in_valid,
  output logic        dmrs_in_ready,

  input  logic [63:0] pkt_in_data,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_last,
  output logic        pkt_in_ready,
  output logic [63:0] pkt_out_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_last,
  input  logic        pkt_out_ready,

  output logic [7:0]  agc_gain0,
  output logic [7:0]  agc_gain1,
  output logic [7:0]  agc_gain2,
  output logic [7:0]  agc_gain3,
  output logic        agc_strobe,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots
  logic       clk_core;
  logic [3:0] clk_rx;

  clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  clock_mux u_rx_clk_mux0 (
    .func_clk  (rx0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[0])
  );

  clock_mux u_rx_clk_mux1 (
    .func_clk  (rx1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[1])
  );

  clock_mux u_rx_clk_mux2 (
    .func_clk  (rx2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[2])
  );

  clock_mux u_rx_clk_mux3 (
    .func_clk  (rx3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[3])
  );

  // resets
  logic       rst_core_n;
  logic       rst_core_next_n;
  logic [3:0] rst_rx_n;
  logic [3:0] rd_hold_n;
  logic [3:0] lane_arst_n;

  assign lane_arst_n[0] = rx0_rst_n & core_rst_n;
  assign lane_arst_n[1] = rx1_rst_n & core_rst_n;
  assign lane_arst_n[2] = rx2_rst_n & core_rst_n;
  assign lane_arst_n[3] = rx3_rst_n & core_rst_n;

  reset_sync u_core_rst (
    .clk        (clk_core),
    .arst_n     (core_rst_n),
    .rst_n      (rst_core_n),
    .rst_next_n (rst_core_next_n)
  );

  reset_sync u_rx_rst0 (
    .clk        (clk_rx[0]),
    .arst_n     (lane_arst_n[0]),
    .rst_n      (rst_rx_n[0]),
    .rst_next_n ()
  );

  reset_sync u_rx_rst1 (
    .clk        (clk_rx[1]),
    .arst_n     (lane_arst_n[1]),
    .rst_n      (rst_rx_n[1]),
    .rst_next_n ()
  );

  reset_sync u_rx_rst2 (
    .clk        (clk_rx[2]),
    .arst_n     (lane_arst_n[2]),
    .rst_n      (rst_rx_n[2]),
    .rst_next_n ()
  );

  reset_sync u_rx_rst3 (
    .clk        (clk_rx[3]),
    .arst_n     (lane_arst_n[3]),
    .rst_n      (rst_rx_n[3]),
    .rst_next_n ()
  );

  reset_sync u_rd_rst0 (
    .clk        (clk_core),
    .arst_n     (lane_arst_n[0]),
    .rst_n      (rd_hold_n[0]),
    .rst_next_n ()
  );

  reset_sync u_rd_rst1 (
    .clk        (clk_core),
    .arst_n     (lane_arst_n[1]),
    .rst_n      (rd_hold_n[1]),
    .rst_next_n ()
  );

  reset_sync u_rd_rst2 (
    .clk        (clk_core),
    .arst_n     (lane_arst_n[2]),
    .rst_n      (rd_hold_n[2]),
    .rst_next_n ()
  );

  reset_sync u_rd_rst3 (
    .clk        (clk_core),
    .arst_n     (lane_arst_n[3]),
    .rst_n      (rd_hold_n[3]),
    .rst_next_n ()
  );

  // lane receivers and elastic buffers
  logic [3:0][19:0] rx_data;
  logic [3:0]       sync_n;
  logic [3:0][5:0]  wr_gray;
  logic [3:0][5:0]  rd_gray;
  logic [3:0]       lane_waiting;
  logic [3:0]       lane_sync_ok;
  logic [3:0]       ebuf_wen;
  logic [3:0][4:0]  ebuf_waddr;
  logic [3:0][45:0] ebuf_wdata;
  logic [3:0]       ebuf_ren;
  logic [3:0][4:0]  ebuf_raddr;
  logic [3:0][45:0] ebuf_rdata;
  logic             link_go;

  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;

  assign rx0_sync_n = sync_n[0];
  assign rx1_sync_n = sync_n[1];
  assign rx2_sync_n = sync_n[2];
  assign rx3_sync_n = sync_n[3];

  lane_rx u_lane0 (
    .clk       (clk_rx[0]),
    .rst_n     (rst_rx_n[0]),
    .rx_data   (rx_data[0]),
    .sync_n    (sync_n[0]),
    .link_go   (link_go),
    .rd_gray   (rd_gray[0]),
    .wr_gray   (wr_gray[0]),
    .waiting   (lane_waiting[0]),
    .sync_ok   (lane_sync_ok[0]),
    .ram_wen   (ebuf_wen[0]),
    .ram_waddr (ebuf_waddr[0]),
    .ram_wdata (ebuf_wdata[0])
  );

  lane_rx u_lane1 (
    .clk       (clk_rx[1]),
    .rst_n     (rst_rx_n[1]),
    .rx_data   (rx_data[1]),
    .sync_n    (sync_n[1]),
    .link_go   (link_go),
    .rd_gray   (rd_gray[1]),
    .wr_gray   (wr_gray[1]),
    .waiting   (lane_waiting[1]),
    .sync_ok   (lane_sync_ok[1]),
    .ram_wen   (ebuf_wen[1]),
    .ram_waddr (ebuf_waddr[1]),
    .ram_wdata (ebuf_wdata[1])
  );

  lane_rx u_lane2 (
    .clk       (clk_rx[2]),
    .rst_n     (rst_rx_n[2]),
    .rx_data   (rx_data[2]),
    .sync_n    (sync_n[2]),
    .link_go   (link_go),
    .rd_gray   (rd_gray[2]),
    .wr_gray   (wr_gray[2]),
    .waiting   (lane_waiting[2]),
    .sync_ok   (lane_sync_ok[2]),
    .ram_wen   (ebuf_wen[2]),
    .ram_waddr (ebuf_waddr[2]),
    .ram_wdata (ebuf_wdata[2])
  );

  lane_rx u_lane3 (
    .clk       (clk_rx[3]),
    .rst_n     (rst_rx_n[3]),
    .rx_data   (rx_data[3]),
    .sync_n    (sync_n[3]),
    .link_go   (link_go),
    .rd_gray   (rd_gray[3]),
    .wr_gray   (wr_gray[3]),
    .waiting   (lane_waiting[3]),
    .sync_ok   (lane_sync_ok[3]),
    .ram_wen   (ebuf_wen[3]),
    .ram_waddr (ebuf_waddr[3]),
    .ram_wdata (ebuf_wdata[3])
  );

  elastic_ram u_ebuf0 (
    .test_en (scan_en),
    .wclk    (clk_rx[0]),
    .wrst_n  (rst_rx_n[0]),
    .wen     (ebuf_wen[0]),
    .waddr   (ebuf_waddr[0]),
    .wdata   (ebuf_wdata[0]),
    .rclk    (clk_core),
    .rrst_n  (rd_hold_n[0]),
    .ren     (ebuf_ren[0]),
    .raddr   (ebuf_raddr[0]),
    .rdata   (ebuf_rdata[0])
  );

  elastic_ram u_ebuf1 (
    .test_en (scan_en),
    .wclk    (clk_rx[1]),
    .wrst_n  (rst_rx_n[1]),
    .wen     (ebuf_wen[1]),
    .waddr   (ebuf_waddr[1]),
    .wdata   (ebuf_wdata[1]),
    .rclk    (clk_core),
    .rrst_n  (rd_hold_n[1]),
    .ren     (ebuf_ren[1]),
    .raddr   (ebuf_raddr[1]),
    .rdata   (ebuf_rdata[1])
  );

  elastic_ram u_ebuf2 (
    .test_en (scan_en),
    .wclk    (clk_rx[2]),
    .wrst_n  (rst_rx_n[2]),
    .wen     (ebuf_wen[2]),
    .waddr   (ebuf_waddr[2]),
    .wdata   (ebuf_wdata[2]),
    .rclk    (clk_core),
    .rrst_n  (rd_hold_n[2]),
    .ren     (ebuf_ren[2]),
    .raddr   (ebuf_raddr[2]),
    .rdata   (ebuf_rdata[2])
  );

  elastic_ram u_ebuf3 (
    .test_en (scan_en),
    .wclk    (clk_rx[3]),
    .wrst_n  (rst_rx_n[3]),
    .wen     (ebuf_wen[3]),
    .waddr   (ebuf_waddr[3]),
    .wdata   (ebuf_wdata[3]),
    .rclk    (clk_core),
    .rrst_n  (rd_hold_n[3]),
    .ren     (ebuf_ren[3]),
    .raddr   (ebuf_raddr[3]),
    .rdata   (ebuf_rdata[3])
  );

  // deskew, instant counter and slot timer
  logic         inst_valid;
  logic [127:0] inst_data;
  logic [31:0]  inst_count;
  logic         slot_ok;
  logic [14:0]  slot_instant;
  logic [3:0]   symbol;
  logic [11:0]  sym_instant;
  logic [31:0]  written_count;
  logic         aligned;
  link_status_t link_status;
  logic         cfg_slot_start_wr;
  logic [31:0]  cfg_slot_start;

  deskew u_deskew (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .rd_hold_n         (rd_hold_n),
    .wr_rst_n          (rst_rx_n),
    .wr_gray           (wr_gray),
    .lane_waiting      (lane_waiting),
    .lane_sync_ok      (lane_sync_ok),
    .rd_gray           (rd_gray),
    .link_go           (link_go),
    .ram_ren           (ebuf_ren),
    .ram_raddr         (ebuf_raddr),
    .ram_rdata         (ebuf_rdata),
    .cfg_slot_start_wr (cfg_slot_start_wr),
    .cfg_slot_start    (cfg_slot_start),
    .inst_valid        (inst_valid),
    .inst_data         (inst_data),
    .inst_count        (inst_count),
    .slot_ok           (slot_ok),
    .slot_instant      (slot_instant),
    .symbol            (symbol),
    .sym_instant       (sym_instant),
    .written_count     (written_count),
    .aligned           (aligned),
    .status            (link_status)
  );

  // configuration and packets in
  config_t      cfg;
  logic         cfg_gain_wr;
  logic [31:0]  cfg_gain;
  logic         sched_entry_valid;
  logic [1:0]   sched_entry_index;
  sched_entry_t sched_entry;
  logic         sched_commit;
  logic         sched_abort;
  logic [2:0]   sched_count;
  logic [7:0]   sched_slot_tag;
  logic         status_req;
  logic [7:0]   pkt_errors;
  logic         pkt_in_ready_int;

  packet_rx u_pkt_rx (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .pkt_valid         (pkt_in_valid),
    .pkt_last          (pkt_in_last),
    .pkt_data          (pkt_in_data),
    .pkt_ready         (pkt_in_ready_int),
    .cfg               (cfg),
    .cfg_slot_start_wr (cfg_slot_start_wr),
    .cfg_slot_start    (cfg_slot_start),
    .cfg_gain_wr       (cfg_gain_wr),
    .cfg_gain          (cfg_gain),
    .sched_entry_valid (sched_entry_valid),
    .sched_entry_index (sched_entry_index),
    .sched_entry       (sched_entry),
    .sched_commit      (sched_commit),
    .sched_abort       (sched_abort),
    .sched_count       (sched_count),
    .sched_slot_tag    (sched_slot_tag),
    .status_req        (status_req),
    .pkt_errors        (pkt_errors)
  );

  // AGC
  logic [3:0][7:0] gain;
  logic            strobe;
  logic            agc_report_valid;
  agc_report_t     agc_report;

  agc u_agc (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_en      (scan_en),
    .inst_valid   (inst_valid),
    .inst_data    (inst_data),
    .slot_ok      (slot_ok),
    .slot_instant (slot_instant),
    .cfg          (cfg),
    .cfg_gain_wr  (cfg_gain_wr),
    .cfg_gain     (cfg_gain),
    .gain         (gain),
    .strobe       (strobe),
    .report_valid (agc_report_valid),
    .report       (agc_report)
  );

  assign agc_gain0 = gain[0];
  assign agc_gain1 = gain[1];
  assign agc_gain2 = gain[2];
  assign agc_gain3 = gain[3];

  // symbol store
  logic         store_rd_req;
  logic [11:0]  store_rd_addr;
  logic         store_rd_valid;
  logic [127:0] store_rd_data;

  symbol_store u_store (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_en  (scan_en),
    .wr_valid (inst_valid),
    .wr_addr  (inst_count[11:0]),
    .wr_data  (inst_data),
    .rd_req   (store_rd_req),
    .rd_addr  (store_rd_addr),
    .rd_valid (store_rd_valid),
    .rd_data  (store_rd_data)
  );

  // peer state
  logic        a_rd_en;
  logic [6:0]  a_rd_addr;
  logic [63:0] a_rd_data;
  logic        a_wr_en;
  logic [6:0]  a_wr_addr;
  logic [63:0] a_wr_data;
  logic        b_rd_en;
  logic [6:0]  b_rd_addr;
  logic [63:0] b_rd_data;
  logic        b_wr_en;
  logic [6:0]  b_wr_addr;
  logic [63:0] b_wr_data;

  peer_state u_peer (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_en   (scan_en),
    .a_rd_en   (a_rd_en),
    .a_rd_addr (a_rd_addr),
    .a_rd_data (a_rd_data),
    .a_wr_en   (a_wr_en),
    .a_wr_addr (a_wr_addr),
    .a_wr_data (a_wr_data),
    .b_rd_en   (b_rd_en),
    .b_rd_addr (b_rd_addr),
    .b_rd_data (b_rd_data),
    .b_wr_en   (b_wr_en),
    .b_wr_addr (b_wr_addr),
    .b_wr_data (b_wr_data)
  );

  // scheduler
  logic          pass_valid;
  logic          pass_ready;
  pass_req_t     pass_req;
  logic          pass_start_valid;
  pass_start_t   pass_start;
  logic          pass_done_valid;
  pass_done_t    pass_done;
  logic          job_valid;
  logic          job_ready;
  est_job_t      job;
  logic          start_valid;
  logic          start_ready;
  peer_start_t   start;
  logic          update_done_valid;
  logic [6:0]    update_done_peer;
  logic          event_valid;
  pass_event_t   event_info;
  logic [15:0]   skipped_count;
  logic [15:0]   overtaken_count;
  logic [7:0]    cur_slot_tag;

  scheduler u_sched (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_en           (scan_en),
    .sched_entry_valid (sched_entry_valid),
    .sched_entry_index (sched_entry_index),
    .sched_entry       (sched_entry),
    .sched_commit      (sched_commit),
    .sched_abort       (sched_abort),
    .sched_count       (sched_count),
    .sched_slot_tag    (sched_slot_tag),
    .cfg               (cfg),
    .inst_valid        (inst_valid),
    .inst_count        (inst_count),
    .slot_ok           (slot_ok),
    .slot_instant      (slot_instant),
    .written_count     (written_count),
    .pass_valid        (pass_valid),
    .pass_req          (pass_req),
    .pass_ready        (pass_ready),
    .pass_done_valid   (pass_done_valid),
    .pass_done         (pass_done),
    .job_valid         (job_valid),
    .job               (job),
    .job_ready         (job_ready),
    .start_valid       (start_valid),
    .start             (start),
    .start_ready       (start_ready),
    .update_done_valid (update_done_valid),
    .update_done_peer  (update_done_peer),
    .event_valid       (event_valid),
    .event_info        (event_info),
    .skipped_count     (skipped_count),
    .overtaken_count   (overtaken_count),
    .cur_slot_tag      (cur_slot_tag)
  );

  // correction pipe
  logic        fft_valid_int;

  correction u_corr (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_req         (pass_req),
    .pass_ready       (pass_ready),
    .peer_rd_en       (a_rd_en),
    .peer_rd_addr     (a_rd_addr),
    .peer_rd_data     (a_rd_data),
    .store_rd_req     (store_rd_req),
    .store_rd_addr    (store_rd_addr),
    .store_rd_valid   (store_rd_valid),
    .store_rd_data    (store_rd_data),
    .written_count    (written_count),
    .fft_valid        (fft_valid_int),
    .fft_data         (fft_out_data),
    .fft_ready        (fft_out_ready),
    .pass_start_valid (pass_start_valid),
    .pass_start       (pass_start),
    .pass_done_valid  (pass_done_valid),
    .pass_done        (pass_done)
  );

  // estimator
  logic         est_report_valid;
  peer_report_t est_report;

  estimator u_est (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_en           (scan_en),
    .dmrs_valid        (dmrs_in_valid),
    .dmrs_data         (dmrs_in_data),
    .job_valid         (job_valid),
    .job               (job),
    .job_ready         (job_ready),
    .pass_start_valid  (pass_start_valid),
    .pass_start        (pass_start),
    .pass_done_valid   (pass_done_valid),
    .pass_done         (pass_done),
    .start_valid       (start_valid),
    .start             (start),
    .start_ready       (start_ready),
    .a_wr_en           (a_wr_en),
    .a_wr_addr         (a_wr_addr),
    .a_wr_data         (a_wr_data),
    .b_rd_en           (b_rd_en),
    .b_rd_addr         (b_rd_addr),
    .b_rd_data         (b_rd_data),
    .b_wr_en           (b_wr_en),
    .b_wr_addr         (b_wr_addr),
    .b_wr_data         (b_wr_data),
    .cfg               (cfg),
    .update_done_valid (update_done_valid),
    .update_done_peer  (update_done_peer),
    .report_valid      (est_report_valid),
    .report            (est_report)
  );

  // reports out
  logic pkt_out_valid_int;

  report_tx u_report (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_en          (scan_en),
    .peer_valid       (est_report_valid),
    .peer_report      (est_report),
    .event_valid      (event_valid),
    .event_info       (event_info),
    .agc_valid        (agc_report_valid),
    .agc_report       (agc_report),
    .status_req       (status_req),
    .status           (link_status),
    .pkt_errors       (pkt_errors),
    .skipped_count    (skipped_count),
    .overtaken_count  (overtaken_count),
    .cur_slot_tag     (cur_slot_tag),
    .pkt_valid        (pkt_out_valid_int),
    .pkt_last         (pkt_out_last),
    .pkt_data         (pkt_out_data),
    .pkt_ready        (pkt_out_ready)
  );

  // handshake outputs are held off while the core is in reset
  // Each interface has its own copy of the core synchronizer's last stage, placed at its pins, because the core's
  // reset net is too slow for the port budgets. A copy loads from stage 1 as stage 2 does, so it equals rst_core_n.
  logic rst_fft_side_n;
  logic rst_l1_side_n;
  logic rst_rf_side_n;

  always_ff @(posedge clk_core) begin
    rst_fft_side_n <= rst_core_next_n;
    rst_l1_side_n <= rst_core_next_n;
    rst_rf_side_n <= rst_core_next_n;
  end

  assign fft_out_valid = fft_valid_int & rst_fft_side_n;
  assign dmrs_in_ready = rst_fft_side_n;
  assign pkt_in_ready = pkt_in_ready_int & rst_l1_side_n;
  assign pkt_out_valid = pkt_out_valid_int & rst_l1_side_n;
  assign agc_strobe = strobe & rst_rf_side_n;

  // scan chains are stitched after synthesis
  assign scan_out = 8'b0;

endmodule
