module correction
  import sl_resync_pkg::*;
#(
  parameter int TAPS = FILTER_TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         pass_valid,
  input  pass_req_t    pass_req,
  output logic         pass_ready,
  output logic         peer_rd_en,
  output logic [6:0]   peer_rd_addr,
  input  logic [63:0]  peer_rd_data,
  output logic         store_rd_req,
  output logic [11:0]  store_rd_addr,
  input  logic         store_rd_valid,
  input  logic [127:0] store_rd_data,
  input  logic [31:0]  written_count,
  output logic         fft_valid,
  output logic [47:0]  fft_data,
  input  logic         fft_ready,
  output logic         pass_start_valid,
  output pass_start_t  pass_start,
  output logic         pass_done_valid,
  output pass_done_t   pass_done
);

  // ten stages from issue to the fifo write, none of which stalls
  localparam int STAGES = 10;
  localparam int FIFO_DEPTH = 14;
  localparam int CREDITS = FIFO_DEPTH + 1;

  // sequencer
  logic        accepted;
  logic        step_sample;
  logic        step_marker;
  logic [1:0]  step_antenna;
  logic [4:0]  frac;
  logic [23:0] freq;
  logic [31:0] theta_start;
  logic [6:0]  peer;
  logic [3:0]  symbol;
  logic        dmrs;

  pass_sequencer #(
    .TAPS    (TAPS),
    .CREDITS (CREDITS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .pass_valid       (pass_valid),
    .pass_req         (pass_req),
    .pass_ready       (pass_ready),
    .peer_rd_en       (peer_rd_en),
    .peer_rd_addr     (peer_rd_addr),
    .peer_rd_data     (peer_rd_data),
    .store_rd_req     (store_rd_req),
    .store_rd_addr    (store_rd_addr),
    .written_count    (written_count),
    .accepted         (accepted),
    .step_sample      (step_sample),
    .step_marker      (step_marker),
    .step_antenna     (step_antenna),
    .frac             (frac),
    .freq             (freq),
    .theta_start      (theta_start),
    .peer             (peer),
    .symbol           (symbol),
    .dmrs             (dmrs),
    .pass_start_valid (pass_start_valid),
    .pass_start       (pass_start),
    .pass_done_valid  (pass_done_valid),
    .pass_done        (pass_done)
  );

  // step flags down the pipe, stage 1 is the issued step
  logic [STAGES:2] sample_q;
  logic [STAGES:2] marker_q;
  logic [3:2]      read_q;
  logic [1:0]      antenna_q [4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= '0;
      marker_q <= '0;
      read_q <= '0;
    end else begin
      sample_q <= {sample_q[STAGES-1:2], step_sample};
      marker_q <= {marker_q[STAGES-1:2], step_marker};
      read_q <= {read_q[2], store_rd_req};
    end
  end

  always_ff @(posedge clk) begin
    antenna_q[2] <= step_antenna;
    antenna_q[3] <= antenna_q[2];
    antenna_q[4] <= antenna_q[3];
  end

  // window, filled by the store result of stage 3, taps registered for stage 4
  logic [TAPS-1:0][31:0] taps;

  sample_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .shift        (read_q[3]),
    .rd_data      (store_rd_data),
    .next_shift   (read_q[2]),
    .next_antenna (antenna_q[2]),
    .taps         (taps)
  );

  // filter, stages 4 to 8
  logic [1:0][15:0] y_i;
  logic [1:0][15:0] y_q;

  fir_interp #(
    .TAPS (TAPS)
  ) u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .coef_load (marker_q[3]),
    .frac      (frac),
    .taps      (taps),
    .y_i       (y_i),
    .y_q       (y_q)
  );

  // nco, started by antenna 0 of each instant in stage 4, ready for it in stage 8
  logic [1:0][23:0] cosine;
  logic [1:0][23:0] sine;

  nco u_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .load        (marker_q[4]),
    .advance     (sample_q[4] && (antenna_q[4] == 2'd0)),
    .theta_start (theta_start),
    .freq        (freq),
    .cosine      (cosine),
    .sine        (sine)
  );

  // derotator, stages 8 to 10
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  derotator u_derotator (
    .clk    (clk),
    .y_i    (y_i),
    .y_q    (y_q),
    .cosine (cosine),
    .sine   (sine),
    .out_i  (out_i),
    .out_q  (out_q)
  );

  // output
  output_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .write     (sample_q[STAGES]),
    .marker    (marker_q[STAGES]),
    .data_i    (out_i),
    .data_q    (out_q),
    .peer      (peer),
    .symbol    (symbol),
    .dmrs      (dmrs),
    .fft_valid (fft_valid),
    .fft_data  (fft_data),
    .fft_ready (fft_ready),
    .accepted  (accepted)
  );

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
  store_return : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    store_rd_valid == read_q[3]);
  // synthesis translate_on

endmodule
