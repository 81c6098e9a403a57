`timescale 1ns/1ps

module store_pairs_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_valid = 1'b0;
  logic [11:0]  wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         rd_req = 1'b0;
  logic [11:0]  rd_addr = '0;

  logic         pair_valid;
  logic [127:0] pair_data;
  logic         single_valid;
  logic [127:0] single_data;

  int unsigned cycles = 200000;
  int unsigned errors = 0;

  always #0.4 clk = !clk;

  symbol_store dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_valid (pair_valid),
    .rd_data  (pair_data)
  );

  symbol_store_r30 reference (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_valid (single_valid),
    .rd_data  (single_data)
  );

  // both stores start from the same contents
  function automatic logic [127:0] fill_word(int address);
    return {4{32'(address) ^ 32'h5a5a_0000}};
  endfunction

  initial begin
    for (int address = 0; address < 4096; address++) begin
      case (address[3:1])
        0: dut.g_bank[0].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
        1: dut.g_bank[1].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
        2: dut.g_bank[2].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
        3: dut.g_bank[3].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
        4: dut.g_bank[4].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
        5: dut.g_bank[5].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
        6: dut.g_bank[6].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
        default: dut.g_bank[7].u_bank.u_macro.mem[address[11:4]][128*address[0] +: 128] = fill_word(address);
      endcase
      case (address[3:0])
        0: reference.g_bank[0].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        1: reference.g_bank[1].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        2: reference.g_bank[2].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        3: reference.g_bank[3].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        4: reference.g_bank[4].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        5: reference.g_bank[5].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        6: reference.g_bank[6].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        7: reference.g_bank[7].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        8: reference.g_bank[8].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        9: reference.g_bank[9].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        10: reference.g_bank[10].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        11: reference.g_bank[11].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        12: reference.g_bank[12].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        13: reference.g_bank[13].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        14: reference.g_bank[14].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
        default: reference.g_bank[15].u_bank.u_macro.mem[address[11:4]] = fill_word(address);
      endcase
    end
  end

  // Addresses whose word a reset may have dropped in either store are not compared until they are written again.
  bit          lost [4096];
  logic [11:0] write_history [3];

  // requester, driven after each rising edge
  // Writes come 10 to 30 cycles apart and advance by one or restart at 0. None comes in reset, and the first after
  // a reset is of address 0. Reads come in runs of consecutive instants, at most eight long, each run after a cycle
  // without a read, and are drawn near the last writes so that they meet the buffered instants. In a crowded phase
  // every write comes 10 cycles after the last, half of them restart, and runs of eight reads leave one free cycle
  // in nine, the longest that the store's read-back can be made to wait.
  int unsigned cycle = 0;
  int unsigned since_write = 100;
  int unsigned write_gap = 10;
  logic [11:0] next_write = 12'd0;
  int unsigned read_run = 0;
  logic [11:0] last_read = '0;
  bit          read_before = 1'b0;
  int unsigned reset_left = 0;
  logic [11:0] write_now;
  bit          crowded = 1'b0;
  bit          written_1 = 1'b0;
  bit          written_2 = 1'b0;
  logic [11:0] written_addr_1;
  logic [11:0] written_addr_2;

  function automatic logic [11:0] near_write();
    int unsigned pick = $urandom_range(0, 9);
    case (pick)
      0, 1, 2: return write_history[0];
      3: return write_history[0] ^ 12'd1;
      4: return write_history[1];
      5: return write_history[0] - 12'd1;
      6: return write_history[0] & 12'hffe;
      7: return 12'd0;
      8: return 12'd1;
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  initial begin
    for (int entry = 0; entry < 3; entry++) begin
      write_history[entry] = 12'd0;
    end
    if ($value$plusargs("cycles=%d", cycles)) begin
      $display("store_pairs_tb: %0d cycles", cycles);
    end
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    while (cycle < cycles) begin
      @(posedge clk);
      #0.1;
      cycle++;

      // core reset, rarely, one to four cycles long
      if (reset_left > 0) begin
        reset_left--;
        rst_n = (reset_left == 0);
      end else if ($urandom_range(0, 2999) == 0) begin
        reset_left = $urandom_range(1, 4);
        rst_n = 1'b0;
        for (int entry = 0; entry < 3; entry++) begin
          lost[write_history[entry]] = 1'b1;
        end
        next_write = 12'd0;
      end

      // A written address is compared again from the second cycle after its request, when both stores return the
      // new word.
      if (written_2 && rst_n) begin
        lost[written_addr_2] = 1'b0;
      end
      written_2 = written_1 && rst_n;
      written_addr_2 = written_addr_1;
      written_1 = 1'b0;

      if (cycle % 1000 == 0) begin
        crowded = ($urandom_range(0, 2) == 0);
      end

      // writes
      since_write++;
      wr_valid = 1'b0;
      if (since_write >= write_gap && rst_n) begin
        write_now = next_write;
        if (next_write != 12'd0 && $urandom_range(0, crowded ? 1 : 5) == 0) begin
          write_now = 12'd0;
        end
        wr_valid = 1'b1;
        wr_addr = write_now;
        wr_data = {$urandom, $urandom, $urandom, $urandom};
        written_1 = 1'b1;
        written_addr_1 = write_now;
        write_history[2] = write_history[1];
        write_history[1] = write_history[0];
        write_history[0] = write_now;
        next_write = write_now + 12'd1;
        since_write = 0;
        write_gap = (crowded || $urandom_range(0, 1) == 0) ? 10 : $urandom_range(10, 30);
      end

      // reads
      rd_req = 1'b0;
      if (read_before && read_run < 8 && (crowded || $urandom_range(0, 9) < 8)) begin
        rd_req = 1'b1;
        rd_addr = last_read + 12'd1;
      end else if (!read_before && (crowded || $urandom_range(0, 9) < 8)) begin
        rd_req = 1'b1;
        rd_addr = near_write();
        read_run = 0;
      end
      if (rd_req) begin
        read_run++;
        last_read = rd_addr;
      end
      read_before = rd_req;
    end

    if (errors == 0 && coverage_ok()) begin
      $display("STORE PASS");
    end else begin
      $error("STORE FAIL: %0d differences", errors);
    end
    $finish;
  end

  // comparison in every cycle, data only for reads of addresses that no reset dropped
  bit compare_1q = 1'b1;
  bit compare_2q = 1'b1;

  always @(posedge clk) begin
    compare_1q <= !(rd_req && lost[rd_addr]);
    compare_2q <= compare_1q;
  end

  always @(negedge clk) begin
    if (cycle > 0) begin
      if (pair_valid !== single_valid || (compare_2q && pair_data !== single_data)) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: rd_valid %b against %b, rd_data %h against %h", cycle, pair_valid, single_valid,
            pair_data, single_data);
        end
      end
    end
  end

  // cases that the run must reach
  int unsigned even_bypass = 0;
  int unsigned odd_bypass = 0;
  int unsigned next_cycle_reads = 0;
  int unsigned restarts = 0;
  int unsigned restarts_at_zero = 0;
  int unsigned readback_waits = 0;
  int unsigned flush_waits = 0;
  int unsigned pair_waits [3];
  int unsigned wait_count = 0;
  int unsigned park_cycle = 0;
  logic [10:0] park_word;
  int unsigned restart_reads = 0;
  int unsigned longest_flush = 0;
  bit          write_1q = 1'b0;
  logic [11:0] write_addr_1q;

  always @(posedge clk) begin
    if (rst_n) begin
      even_bypass += dut.rd_even_bypass_q;
      odd_bypass += dut.rd_odd_bypass_q;
      if (write_1q && rd_req && rd_addr == write_addr_1q) begin
        next_cycle_reads++;
      end
      if (dut.write_done && dut.flush_q && cycle - park_cycle > longest_flush) begin
        longest_flush = cycle - park_cycle;
      end
      if (rd_req && rd_addr[11:1] == park_word && cycle - park_cycle <= 3) begin
        restart_reads++;
      end
      if (dut.even_park) begin
        park_cycle = cycle;
        park_word = dut.even_word_q;
        if (rd_req && rd_addr[11:1] == park_word) begin
          restart_reads++;
        end
        restarts++;
        if (dut.even_word_q == '0) begin
          restarts_at_zero++;
        end
      end
      if (dut.read_ready_q && rd_req) begin
        readback_waits++;
      end
      if (dut.flush_q && !dut.write_ready_q) begin
        flush_waits++;
      end
      if (dut.write_ready_q && dut.pair_q) begin
        if (dut.write_done) begin
          pair_waits[wait_count]++;
          wait_count = 0;
        end else begin
          wait_count++;
        end
      end
    end
    write_1q <= wr_valid && rst_n;
    write_addr_1q <= wr_addr;
  end

  function automatic bit coverage_ok();
    $display("bypass reads %0d even, %0d odd; reads in the cycle after the write %0d", even_bypass, odd_bypass,
      next_cycle_reads);
    $display("restarts after an even instant %0d, of instant 0 %0d, reads of the held word around them %0d",
      restarts, restarts_at_zero, restart_reads);
    $display("cycles of read-back waits %0d, flush waits %0d", readback_waits, flush_waits);
    $display("pair writes after 0, 1 and 2 waits: %0d %0d %0d; longest flush %0d cycles after its restart",
      pair_waits[0], pair_waits[1], pair_waits[2], longest_flush);
    return even_bypass > 0 && odd_bypass > 0 && next_cycle_reads > 0 && restarts > 0 && restarts_at_zero > 0
      && restart_reads > 0 && readback_waits > 0 && flush_waits > 0
      && pair_waits[0] > 0 && pair_waits[1] > 0 && pair_waits[2] > 0;
  endfunction

endmodule
