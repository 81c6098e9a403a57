module slot_timer
  import sl_resync_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start_wr,
  input  logic [31:0] start_count,
  input  logic        produce,
  input  logic [31:0] count,
  output logic        slot_ok,
  output logic [14:0] slot_instant,
  output logic [3:0]  symbol,
  output logic [11:0] sym_instant
);

  localparam logic [14:0] SLOT_LAST = 15'(SLOT_INSTANTS - 1);
  localparam logic [11:0] SYMBOL0_LAST = 12'(SYMBOL0_INSTANTS - 1);
  localparam logic [11:0] SYMBOL_LAST = 12'(SYMBOL_INSTANTS - 1);

  logic        armed_q;
  logic [31:0] start_count_q;
  logic        slot_ok_q;
  logic [14:0] slot_instant_q;
  logic [3:0]  symbol_q;
  logic [11:0] sym_instant_q;
  logic        start_match;
  logic [11:0] symbol_last;

  assign start_match = armed_q && (count == start_count_q);
  assign symbol_last = (symbol_q == 4'd0) ? SYMBOL0_LAST : SYMBOL_LAST;

  // arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (start_wr) begin
      armed_q <= 1'b1;
    end else if (clear) begin
      armed_q <= 1'b0;
    end else if (produce && start_match) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_wr) begin
      start_count_q <= start_count;
    end
  end

  // slot and symbol counters
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_ok_q <= 1'b0;
      slot_instant_q <= 15'd0;
      symbol_q <= 4'd0;
      sym_instant_q <= 12'd0;
    end else if (produce) begin
      if (start_match) begin
        slot_ok_q <= 1'b1;
        slot_instant_q <= 15'd0;
        symbol_q <= 4'd0;
        sym_instant_q <= 12'd0;
      end else if (slot_ok_q) begin
        if (slot_instant_q == SLOT_LAST) begin
          slot_instant_q <= 15'd0;
          symbol_q <= 4'd0;
          sym_instant_q <= 12'd0;
        end else begin
          slot_instant_q <= slot_instant_q + 15'd1;
          if (sym_instant_q == symbol_last) begin
            symbol_q <= symbol_q + 4'd1;
            sym_instant_q <= 12'd0;
          end else begin
            sym_instant_q <= sym_instant_q + 12'd1;
          end
        end
      end
    end
  end

  assign slot_ok = slot_ok_q;
  assign slot_instant = slot_instant_q;
  assign symbol = symbol_q;
  assign sym_instant = sym_instant_q;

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
    slot_ok_q |-> (symbol_q <= 4'd13) && (sym_instant_q <= symbol_last));
  // synthesis translate_on

endmodule
