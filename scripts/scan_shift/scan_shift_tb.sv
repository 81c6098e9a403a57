`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sl_resync dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .rx0_clk(1'b0),
    .rx0_rst_n(1'b1),
    .rx0_data('0),
    .rx0_sync_n(),
    .rx1_clk(1'b0),
    .rx1_rst_n(1'b1),
    .rx1_data('0),
    .rx1_sync_n(),
    .rx2_clk(1'b0),
    .rx2_rst_n(1'b1),
    .rx2_data('0),
    .rx2_sync_n(),
    .rx3_clk(1'b0),
    .rx3_rst_n(1'b1),
    .rx3_data('0),
    .rx3_sync_n(),
    .fft_out_data(),
    .fft_out_valid(),
    .fft_out_ready(1'b0),
    .dmrs_in_data('0),
    .dmrs_in_valid(1'b0),
    .dmrs_in_ready(),
    .pkt_in_data('0),
    .pkt_in_valid(1'b0),
    .pkt_in_last(1'b0),
    .pkt_in_ready(),
    .pkt_out_data(),
    .pkt_out_valid(),
    .pkt_out_last(),
    .pkt_out_ready(1'b0),
    .agc_gain0(),
    .agc_gain1(),
    .agc_gain2(),
    .agc_gain3(),
    .agc_strobe(),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SCAN_CLK, 10 ns
  always #5 scan_clk = ~scan_clk;

  // one 32-bit LFSR a chain, so every chain carries its own pattern
  logic [31:0] lfsr [CHAIN_COUNT];
  bit sent [CHAIN_COUNT][$];
  int checked [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
    return lfsr[chain][0];
  endfunction

  initial begin
    int longest;
    int cycles;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 32'h1234_5679 * (chain + 1);
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end

    // Each chain is filled once and then emptied while it fills again, so every bit of the first load must
    // come out at scan_out, inverted where the chain inverts.
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      $display("CHAIN %0d length %0d inverts %0d checked %0d errors %0d first_error %0d", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], errors[chain], first_error[chain]);
    $display("SCAN_SHIFT DONE cycles %0d", cycles);
    $finish;
  end
endmodule
