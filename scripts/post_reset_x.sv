`timescale 1ns / 10fs

module post_reset_x_tb;
  localparam real CORE_HALF = 0.4705;
  localparam real LANE_HALF = 4.069;
  localparam real SCAN_HALF = 5.0;
  localparam real RESET_LENGTH = 33.0;
  localparam int WINDOW = 200;

  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic scan_clk = 1'b0;
  logic resets_n = 1'b0;
  logic fft_out_ready = 1'b0;
  logic pkt_out_ready = 1'b0;

  wire fft_out_valid;
  wire dmrs_in_ready;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire pkt_out_last;
  wire [3:0] rx_sync_n;
  wire agc_strobe;
  wire [7:0] scan_out;

  sl_resync dut (
    .core_clk(core_clk),
    .core_rst_n(resets_n),
    .rx0_clk(rx_clk[0]),
    .rx0_rst_n(resets_n),
    .rx0_data('0),
    .rx0_sync_n(rx_sync_n[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_rst_n(resets_n),
    .rx1_data('0),
    .rx1_sync_n(rx_sync_n[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_rst_n(resets_n),
    .rx2_data('0),
    .rx2_sync_n(rx_sync_n[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_rst_n(resets_n),
    .rx3_data('0),
    .rx3_sync_n(rx_sync_n[3]),
    .fft_out_data(),
    .fft_out_valid(fft_out_valid),
    .fft_out_ready(fft_out_ready),
    .dmrs_in_data('0),
    .dmrs_in_valid(1'b0),
    .dmrs_in_ready(dmrs_in_ready),
    .pkt_in_data('0),
    .pkt_in_valid(1'b0),
    .pkt_in_last(1'b0),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_last(pkt_out_last),
    .pkt_out_ready(pkt_out_ready),
    .agc_gain0(),
    .agc_gain1(),
    .agc_gain2(),
    .agc_gain3(),
    .agc_strobe(agc_strobe),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks, the lanes at unrelated phases
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.7 + 2.1 * lane);
      forever #(LANE_HALF) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  localparam int OUTPUTS = 10 + 8;
  string names [OUTPUTS];
  int unknown [OUTPUTS];
  int first [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] controls();
    return {scan_out, agc_strobe, rx_sync_n, pkt_out_last, pkt_out_valid, pkt_in_ready, dmrs_in_ready,
            fft_out_valid};
  endfunction

  initial begin
    logic [OUTPUTS-1:0] sample;

    names[0] = "fft_out_valid";
    names[1] = "dmrs_in_ready";
    names[2] = "pkt_in_ready";
    names[3] = "pkt_out_valid";
    names[4] = "pkt_out_last";
    for (int lane = 0; lane < 4; lane++)
      names[5 + lane] = $sformatf("rx%0d_sync_n", lane);
    names[9] = "agc_strobe";
    for (int chain = 0; chain < 8; chain++)
      names[10 + chain] = $sformatf("scan_out[%0d]", chain);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1;
    end

    // Every reset is held for the shortest time that the specification allows. The FFT and the L1
    // controller stall through reset and the first half of the window, which keeps their clock gates shut
    // unless reset opens them.
    #(RESET_LENGTH);
    resets_n = 1'b1;
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge core_clk);
      if (cycle == WINDOW / 2) begin
        fft_out_ready = 1'b1;
        pkt_out_ready = 1'b1;
      end
      sample = controls();
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(sample[index])) begin
          unknown[index]++;
          if (first[index] < 0)
            first[index] = cycle;
        end
      end
    end

    for (int index = 0; index < OUTPUTS; index++)
      $display("OUTPUT %s unknown %0d first %0d", names[index], unknown[index], first[index]);
    $display("POST_RESET_X DONE cycles %0d", WINDOW);
    $finish;
  end
endmodule
