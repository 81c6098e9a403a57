module report_tx
  import sl_resync_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,

  input  logic          peer_valid,
  input  peer_report_t  peer_report,
  input  logic          event_valid,
  input  pass_event_t   event_info,
  input  logic          agc_valid,
  input  agc_report_t   agc_report,
  input  logic          status_req,
  input  link_status_t  status,
  input  logic [7:0]    pkt_errors,
  input  logic [15:0]   skipped_count,
  input  logic [15:0]   overtaken_count,
  input  logic [7:0]    cur_slot_tag,

  output logic          pkt_valid,
  output logic          pkt_last,
  output logic [63:0]   pkt_data,
  input  logic          pkt_ready
);

  // arrivals
  // Reports are registered on arrival, because their sources lie across the core from the queue.
  logic         peer_in_valid_q;
  logic         event_in_valid_q;
  logic         agc_in_valid_q;
  peer_report_t peer_in_q;
  pass_event_t  event_in_q;
  agc_report_t  agc_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_in_valid_q <= 1'b0;
      event_in_valid_q <= 1'b0;
      agc_in_valid_q <= 1'b0;
    end else begin
      peer_in_valid_q <= peer_valid;
      event_in_valid_q <= event_valid;
      agc_in_valid_q <= agc_valid;
    end
  end

  always_ff @(posedge clk) begin
    peer_in_q <= peer_report;
    event_in_q <= event_info;
    agc_in_q <= agc_report;
  end

  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    KIND_PEER   = 2'd0,
    KIND_EVENT  = 2'd1,
    KIND_AGC    = 2'd2,
    KIND_STATUS = 2'd3
  } kind_t;

  // header fields of PEER_REPORT and PASS_EVENT share one layout
  typedef struct packed {
    logic [7:0] slot_tag;
    logic [6:0] peer;
    logic [3:0] symbol;
    logic       flag_high;
    logic       flag_low;
  } label_t;

  typedef struct packed {
    kind_t        kind;
    label_t       label;
    logic [127:0] body;
  } report_t;

  // arrivals, taken in priority order while places are free
  logic [3:0] count_q;
  logic [2:0] wr_ptr_q;
  logic [2:0] rd_ptr_q;
  logic       status_waiting_q;
  logic [7:0] report_drops_q;
  logic       status_new;
  logic [3:0] room;
  logic       take_peer;
  logic       take_event;
  logic       take_agc;
  logic       take_status;
  logic [2:0] slot_event;
  logic [2:0] slot_agc;
  logic [2:0] slot_status;
  logic [2:0] offered;
  logic [2:0] taken;

  assign status_new = status_req && !status_waiting_q;
  assign room = 4'(DEPTH) - count_q;

  always_comb begin
    take_peer = peer_in_valid_q && room > 4'd0;
    take_event = event_in_valid_q && room > 4'(take_peer);
    take_agc = agc_in_valid_q && room > 4'(take_peer) + 4'(take_event);
    take_status = status_new && room > 4'(take_peer) + 4'(take_event) + 4'(take_agc);

    slot_event = wr_ptr_q + 3'(take_peer);
    slot_agc = slot_event + 3'(take_event);
    slot_status = slot_agc + 3'(take_agc);

    offered = 3'(peer_in_valid_q) + 3'(event_in_valid_q) + 3'(agc_in_valid_q) + 3'(status_new);
    taken = 3'(take_peer) + 3'(take_event) + 3'(take_agc) + 3'(take_status);
  end

  // queue places, each behind its own clock gate
  report_t [DEPTH-1:0] queue_q;
  logic [DEPTH-1:0]    place_write;
  logic [DEPTH-1:0]    place_clk;
  label_t              peer_label;
  label_t              event_label;
  logic [127:0]        peer_body;
  logic [127:0]        agc_body;

  assign peer_label = {peer_in_q.slot_tag, peer_in_q.peer, peer_in_q.symbol, peer_in_q.bad,
                       peer_in_q.freq_updated};
  assign event_label = {event_in_q.slot_tag, event_in_q.peer, event_in_q.symbol, event_in_q.skipped,
                        event_in_q.overtaken};
  assign peer_body = {peer_in_q.word_a, peer_in_q.timing_angle, peer_in_q.freq_angle, peer_in_q.timing_mag,
                      peer_in_q.freq_mag};
  assign agc_body = {56'd0, agc_in_q.codes, agc_in_q.level};

  for (genvar p = 0; p < DEPTH; p++) begin : g_place
    logic    is_peer;
    logic    is_event;
    logic    is_agc;
    logic    is_status;
    report_t place_q;

    assign is_peer = take_peer && wr_ptr_q == 3'(p);
    assign is_event = take_event && slot_event == 3'(p);
    assign is_agc = take_agc && slot_agc == 3'(p);
    assign is_status = take_status && slot_status == 3'(p);
    assign place_write[p] = is_peer || is_event || is_agc || is_status;

    clock_gate u_gate (
      .clk     (clk),
      .en      (place_write[p]),
      .test_en (test_en),
      .rst_n   (rst_n),
      .gclk    (place_clk[p])
    );

    always_ff @(posedge place_clk[p]) begin
      if (is_peer) begin
        place_q.kind <= KIND_PEER;
      end else if (is_event) begin
        place_q.kind <= KIND_EVENT;
      end else if (is_agc) begin
        place_q.kind <= KIND_AGC;
      end else begin
        place_q.kind <= KIND_STATUS;
      end
      place_q.label <= is_event ? event_label : peer_label;
      place_q.body <= is_agc ? agc_body : peer_body;
    end

    assign queue_q[p] = place_q;
  end

  // packet words from the head of the queue
  report_t      head;
  logic [63:0]  head_w0;
  logic [63:0]  head_w1;
  logic [63:0]  head_w2;
  logic [63:0]  head_w3;
  logic [1:0]   head_extra;
  logic [14:0]  status_instant;

  assign head = queue_q[rd_ptr_q];
  assign status_instant = status.slot_ok ? status.slot_instant : 15'd0;

  always_comb begin
    head_w1 = head.body[127:64];
    head_w2 = head.body[63:0];
    head_w3 = 64'd0;
    case (head.kind)
      KIND_PEER: begin
        head_w0 = {PKT_PEER_REPORT, 8'd3, head.label.slot_tag, 1'b0, head.label.peer, head.label.symbol,
                   head.label.flag_high, head.label.flag_low, 26'd0};
        head_extra = 2'd2;
      end
      KIND_EVENT: begin
        head_w0 = {PKT_PASS_EVENT, 8'd1, head.label.slot_tag, 1'b0, head.label.peer, head.label.symbol, 26'd0,
                   head.label.flag_high, head.label.flag_low};
        head_extra = 2'd0;
      end
      KIND_AGC: begin
        head_w0 = {PKT_AGC_REPORT, 8'd2, 16'd0, head.body[71:40]};
        head_w1 = {6'd0, head.body[39:30], 6'd0, head.body[29:20], 6'd0, head.body[19:10], 6'd0, head.body[9:0]};
        head_extra = 2'd1;
      end
      default: begin
        head_w0 = {PKT_STATUS, 8'd4, cur_slot_tag, 32'd0, status.link_up, status.aligned, status.slot_ok, 1'b0,
                   status.drop_flags};
        head_w1 = {status.written_count, 17'd0, status_instant};
        head_w2 = {status.frame_errors, status.realigns, pkt_errors, report_drops_q, status.code_errors};
        head_w3 = {status.ctrl_errors, skipped_count, overtaken_count};
        head_extra = 2'd3;
      end
    endcase
  end

  // first word and the rest of the packet
  logic [2:0][63:0] rest_q;
  logic [1:0]       rest_left_q;
  logic             rest_clk;
  logic             skid_valid_q;
  logic             push;
  logic             push_last;
  logic [63:0]      push_data;
  logic             pop;
  logic             pop_status;

  assign pop = !skid_valid_q && rest_left_q == 2'd0 && count_q != 4'd0;
  assign pop_status = pop && head.kind == KIND_STATUS;
  assign push = pop || (!skid_valid_q && rest_left_q != 2'd0);
  assign push_last = pop ? head_extra == 2'd0 : rest_left_q == 2'd1;
  assign push_data = pop ? head_w0 : rest_q[0];

  clock_gate u_rest_gate (
    .clk     (clk),
    .en      (push),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    if (pop) begin
      rest_q <= {head_w3, head_w2, head_w1};
    end else begin
      rest_q <= {64'd0, rest_q[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rest_left_q <= 2'd0;
    end else if (pop) begin
      rest_left_q <= head_extra;
    end else if (push) begin
      rest_left_q <= rest_left_q - 2'd1;
    end
  end

  // queue pointers, merged STATUS requests and drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      wr_ptr_q <= 3'd0;
      rd_ptr_q <= 3'd0;
      status_waiting_q <= 1'b0;
      report_drops_q <= 8'd0;
    end else begin
      count_q <= count_q + 4'(taken) - 4'(pop);
      wr_ptr_q <= wr_ptr_q + taken;
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 3'd1;
      end
      if (take_status) begin
        status_waiting_q <= 1'b1;
      end else if (pop_status) begin
        status_waiting_q <= 1'b0;
      end
      if (9'(report_drops_q) + 9'(offered - taken) > 9'hff) begin
        report_drops_q <= 8'hff;
      end else begin
        report_drops_q <= report_drops_q + 8'(offered - taken);
      end
    end
  end

  // two-word output stage, the only logic that sees pkt_ready
  // pkt_ready arrives late, so each next state is formed for both of its values and pkt_ready selects last.
  logic        out_valid_q;
  logic        out_last_q;
  logic [63:0] out_data_q;
  logic        skid_last_q;
  logic [63:0] skid_data_q;
  logic        load_last;
  logic [63:0] load_data;
  logic        out_valid_wait;
  logic        skid_valid_wait;
  logic        out_last_wait;
  logic [63:0] out_data_wait;

  assign load_last = skid_valid_q ? skid_last_q : push_last;
  assign load_data = skid_valid_q ? skid_data_q : push_data;

  // with pkt_ready low the stage loads only when empty, and a word pushed behind a full stage waits in the skid
  assign out_valid_wait = out_valid_q || skid_valid_q || push;
  assign skid_valid_wait = out_valid_q && (skid_valid_q || push);
  assign out_last_wait = out_valid_q ? out_last_q : load_last;
  assign out_data_wait = out_valid_q ? out_data_q : load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pkt_ready ? skid_valid_q || push : out_valid_wait;
      skid_valid_q <= pkt_ready ? 1'b0 : skid_valid_wait;
    end
  end

  always_ff @(posedge clk) begin
    out_last_q <= pkt_ready ? load_last : out_last_wait;
    out_data_q <= pkt_ready ? load_data : out_data_wait;
  end

  // The skid also loads when pkt_ready is high, so that it does not wait for the port. Its word is then never
  // used, because push is low whenever the skid is full and a high pkt_ready leaves it empty.
  always_ff @(posedge clk) begin
    if (out_valid_q && push) begin
      skid_last_q <= push_last;
      skid_data_q <= push_data;
    end
  end

  assign pkt_valid = out_valid_q;
  assign pkt_last = out_last_q;
  assign pkt_data = out_data_q;

  // framing seen at the port
  logic [7:0] frame_left_q;
  logic       word_moves;

  assign word_moves = pkt_valid && pkt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_left_q <= 8'd0;
    end else if (word_moves) begin
      frame_left_q <= frame_left_q == 8'd0 ? pkt_data[55:48] - 8'd1 : frame_left_q - 8'd1;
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

  out_hold: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pkt_valid && !pkt_ready |=> pkt_valid && $stable(pkt_data) && $stable(pkt_last));

  out_framing: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    word_moves |-> (frame_left_q == 8'd0 ? pkt_data[55:48] != 8'd0 && pkt_last == (pkt_data[55:48] == 8'd1)
                                         : pkt_last == (frame_left_q == 8'd1)));
  // synthesis translate_on

endmodule
