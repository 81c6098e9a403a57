`timescale 1ns / 1ps

module l1_agent (
  input  logic        clk,
  input  logic        in_reset,
  output logic [63:0] pkt_in_data,
  output logic        pkt_in_valid,
  output logic        pkt_in_last,
  input  logic        pkt_in_ready,
  input  logic [63:0] pkt_out_data,
  input  logic        pkt_out_valid,
  input  logic        pkt_out_last,
  output logic        pkt_out_ready
);

  import sl_resync_pkg::*;
  import resync_model_pkg::*;
  import resync_tb_pkg::*;

  // words to send; a packet ends at a word with last set
  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          commit;
    bit          is_config;
  } word_t;

  word_t   send_queue [$];
  int      gap_percent;
  int      out_ready_percent;
  bit      out_hold;
  bit      in_packet;
  int      packets_sent;
  longint  last_word_cycle;

  // packets received
  logic [63:0] receive_words [$];
  int      received;
  int      received_type [int];
  logic [63:0] last_status [4];
  bit      verbose;
  int      cut_words;
  longint  first_word_cycle;

  // side effects of a packet, applied by the bench when its last word is taken
  schedule_t staged_schedules [$];
  logic [63:0] config_writes [$];

  initial begin
    gap_percent = 0;
    out_ready_percent = 100;
    out_hold = 1'b0;
    in_packet = 1'b0;
    packets_sent = 0;
    received = 0;
    verbose = $test$plusargs("verbose");
    cut_words = 0;
    last_word_cycle = 0;
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
    pkt_in_data = '0;
    pkt_out_ready = 1'b0;
  end

  // packet builders
  function automatic void send_word(input logic [63:0] data, input bit last);
    word_t word;
    word.data = data;
    word.last = last;
    word.commit = 1'b0;
    word.is_config = 1'b0;
    send_queue.push_back(word);
  endfunction

  function automatic void send_config(input int address, input logic [31:0] value);
    send_word({8'h01, 8'd1, 8'(address), 8'd0, value}, 1'b1);
    send_queue[$].commit = 1'b1;
    send_queue[$].is_config = 1'b1;
    config_writes.push_back({8'h01, 8'd1, 8'(address), 8'd0, value});
  endfunction

  function automatic void send_status_request();
    send_word({8'h03, 8'd1, 48'd0}, 1'b1);
  endfunction

  function automatic logic [63:0] entry_word0(input entry_t entry);
    return {entry.start, 7'(entry.peer), entry.dmrs_mask, 12'(entry.m0), 12'(entry.n_re), 12'(entry.k_centre), 6'd0};
  endfunction

  function automatic void send_schedule(input schedule_t schedule);
    send_word({8'h02, 8'(1 + 4 * schedule.count), 8'd0, 8'(schedule.tag), 29'd0, 3'(schedule.count)}, schedule.count == 0);
    for (int e = 0; e < schedule.count; e++) begin
      send_word(entry_word0(schedule.entries[e]), 1'b0);
      send_word({1'b0, schedule.entries[e].c_init[0], 1'b0, schedule.entries[e].c_init[1]}, 1'b0);
      send_word({1'b0, schedule.entries[e].c_init[2], 1'b0, schedule.entries[e].c_init[3]}, 1'b0);
      send_word(schedule.entries[e].word_a, e == schedule.count - 1);
    end
    send_queue[$].commit = 1'b1;
    staged_schedules.push_back(schedule);
  endfunction

  function automatic void flush();
    // a packet cut by the reset is abandoned with the block's state
    while (in_packet && send_queue.size() != 0) begin
      word_t word;
      word = send_queue.pop_front();
      if (word.commit) begin
        if (word.is_config) begin
          void'(config_writes.pop_front());
        end else begin
          void'(staged_schedules.pop_front());
        end
      end
      if (word.last) begin
        in_packet = 1'b0;
      end
    end
    in_packet = 1'b0;
    if (receive_words.size() != 0) begin
      cut_words = receive_words.size();
    end
    receive_words.delete();
  endfunction

  // the effect of a packet whose last word goes in at the coming edge
  function automatic void commit(input word_t word);
    schedule_t schedule;
    logic [63:0] write;
    if (word.is_config) begin
      write = config_writes.pop_front();
      config_log.push_back('{cycle, write, 64'd0});
      case (write[47:40])
        8'h01: begin
          if (slot_start_swaps) begin
            slot_origin = write[31:0];
            slot_swap();
          end
        end
        8'h02: begin
          agc_target = int'(write[9:0]);
        end
        8'h03: begin
          gain_writes.push_back(write[31:0]);
        end
        8'h04: begin
          loop_kpt = int'(write[3:0]);
          loop_kit = int'(write[7:4]);
          loop_kpf = int'(write[11:8]);
          loop_kif = int'(write[15:12]);
        end
        default: begin
        end
      endcase
    end else begin
      schedule = staged_schedules.pop_front();
      schedule.valid = 1'b1;
      next_schedule = schedule;
    end
  endfunction

  function automatic void check_report();
    logic [7:0] kind;
    report_t    wanted;
    bit         found;
    kind = receive_words[0][63:56];
    if (verbose) begin
      foreach (receive_words[w]) begin
        note($sformatf("report word %0d: %h", w, receive_words[w]));
      end
    end
    if (int'(receive_words[0][55:48]) != receive_words.size()) begin
      fail($sformatf("packet type %h has length field %0d and %0d words", kind, receive_words[0][55:48], receive_words.size()));
      return;
    end
    received = received + 1;
    if (received_type.exists(kind)) begin
      received_type[kind] = received_type[kind] + 1;
    end else begin
      received_type[kind] = 1;
    end
    found = 1'b1;
    case (kind)
      8'h81: begin
        if (peer_reports.size() == 0) begin
          found = 1'b0;
        end else begin
          wanted = peer_reports.pop_front();
        end
      end
      8'h82: begin
        for (int w = 0; w < 4; w++) begin
          last_status[w] = receive_words[w];
        end
        if (status_reports.size() == 0) begin
          found = 1'b0;
        end else begin
          wanted = status_reports.pop_front();
        end
      end
      8'h83: begin
        pass_events_seen.push_back(receive_words[0]);
        return;
      end
      8'h84: begin
        if (agc_cycle_model) begin
          agc_arrivals.push_back('{first_word_cycle, receive_words[0], receive_words[1]});
          return;
        end
        if (agc_reports.size() == 0) begin
          found = 1'b0;
        end else begin
          wanted = agc_reports.pop_front();
        end
      end
      default: begin
        fail($sformatf("report of unknown type %h", kind));
        return;
      end
    endcase
    if (!found) begin
      fail($sformatf("unexpected report %h %h", receive_words[0], receive_words.size() > 1 ? receive_words[1] : 64'd0));
      return;
    end
    if (wanted.count_check && (longint'(receive_words[1][63:32]) < wanted.count_low || longint'(receive_words[1][63:32]) > wanted.count_high)) begin
      fail($sformatf("%s written_count %0d outside %0d to %0d", wanted.what, receive_words[1][63:32], wanted.count_low, wanted.count_high));
    end
    for (int w = 0; w < wanted.length; w++) begin
      if (((receive_words[w] ^ wanted.words[w]) & wanted.mask[w]) != 0) begin
        fail($sformatf("%s word %0d: %h, model %h (mask %h)", wanted.what, w, receive_words[w], wanted.words[w], wanted.mask[w]));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (in_reset) begin
      pkt_in_valid = 1'b0;
      pkt_in_last = 1'b0;
      pkt_out_ready = 1'b0;
      flush();
    end else begin
      // pkt_in
      pkt_in_valid = 1'b0;
      pkt_in_last = 1'b0;
      if (send_queue.size() != 0 && !(gap_percent > 0 && random_range(0, 99) < gap_percent)) begin
        pkt_in_valid = 1'b1;
        pkt_in_data = send_queue[0].data;
        pkt_in_last = send_queue[0].last;
        in_packet = 1'b1;
        if (pkt_in_ready === 1'b1) begin
          word_t word;
          word = send_queue.pop_front();
          if (word.last) begin
            in_packet = 1'b0;
            packets_sent = packets_sent + 1;
            // the count of the cycle that this edge ends moves after the edge
            last_word_cycle = cycle + 1;
          end
          if (word.commit) begin
            commit(word);
          end
        end
      end

      // pkt_out
      if (out_hold) begin
        pkt_out_ready = 1'b0;
      end else if (out_ready_percent >= 100) begin
        pkt_out_ready = 1'b1;
      end else begin
        pkt_out_ready = (random_range(0, 99) < out_ready_percent);
      end
      if (pkt_out_valid === 1'b1 && pkt_out_ready) begin
        if (receive_words.size() == 0) begin
          first_word_cycle = cycle;
        end
        receive_words.push_back(pkt_out_data);
        if (pkt_out_last === 1'b1) begin
          check_report();
          receive_words.delete();
        end
      end else if (pkt_out_valid !== 1'b0 && pkt_out_valid !== 1'b1) begin
        fail("pkt_out_valid is unknown out of reset");
      end
    end
  end

endmodule
