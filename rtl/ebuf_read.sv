module ebuf_read
  import sl_resync_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_hold_n,
  input  logic        wr_rst_n,
  input  logic [5:0]  wr_gray,
  input  logic        lane_waiting,
  input  logic        lane_sync_ok,
  output logic [5:0]  rd_gray,
  output logic        ram_ren,
  output logic [4:0]  ram_raddr,
  input  logic [45:0] ram_rdata,
  input  logic        pop,
  output logic        head_valid,
  output logic [45:0] head,
  output logic        head_drop,
  output logic        drained,
  output logic        in_reset,
  output logic        waiting,
  output logic        sync_ok
);

  // lane-domain inputs
  logic [5:0] wr_gray_sync;
  logic [1:0] status_sync;
  logic       wr_rst_sync;

  sync_bit #(.WIDTH(6)) u_wr_gray_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  sync_bit #(.WIDTH(2)) u_status_sync (
    .clk (clk),
    .d   ({lane_sync_ok, lane_waiting}),
    .q   (status_sync)
  );

  sync_bit #(.WIDTH(1)) u_wr_rst_sync (
    .clk (clk),
    .d   (wr_rst_n),
    .q   (wr_rst_sync)
  );

  assign waiting = status_sync[0];
  assign sync_ok = status_sync[1];

  // reset handshake
  logic hold;
  logic side_rst_q;
  logic low_seen_q;
  logic wr_rst_high_q;
  logic release_side;
  logic side_reset;

  assign hold = !rst_n || !rd_hold_n;
  assign release_side = side_rst_q && !hold && low_seen_q && wr_rst_sync && wr_rst_high_q;
  assign side_reset = hold || side_rst_q;

  always_ff @(posedge clk) begin
    wr_rst_high_q <= wr_rst_sync;
  end

  // a core reset loads the flag from the write side's reset instead of clearing it, so a lane reset seen then
  // still counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_seen_q <= !wr_rst_sync;
    end else if (release_side) begin
      low_seen_q <= 1'b0;
    end else if (side_reset && !wr_rst_sync) begin
      low_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      side_rst_q <= 1'b1;
    end else if (release_side) begin
      side_rst_q <= 1'b0;
    end
  end

  // pointers
  logic [5:0] rd_bin_q;
  logic [5:0] rd_gray_q;
  logic [5:0] wr_bin_q;
  logic       empty;

  always_ff @(posedge clk) begin
    wr_bin_q <= gray_to_bin(wr_gray_sync);
  end

  assign empty = (rd_bin_q == wr_bin_q);

  // head prefetch
  localparam int READ_SPACING = 10;

  logic [3:0]  spacing_q;
  logic        ren_q;
  logic [4:0]  raddr_q;
  logic        fill_q;
  logic        head_valid_q;
  logic [45:0] head_q;
  logic        issue;

  // reads stay 10 core cycles apart, so the lane sees at most two pointer steps between its samples, and two
  // only below a core period of 813.8 ps
  assign issue = !side_reset && !empty && !ren_q && !fill_q && !head_valid_q && (spacing_q == 4'd0);

  always_ff @(posedge clk) begin
    if (side_reset) begin
      rd_bin_q <= 6'd0;
      rd_gray_q <= 6'd0;
      spacing_q <= 4'd0;
      ren_q <= 1'b0;
      fill_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      if (issue) begin
        rd_bin_q <= rd_bin_q + 6'd1;
        spacing_q <= 4'(READ_SPACING - 1);
      end else if (spacing_q != 4'd0) begin
        spacing_q <= spacing_q - 4'd1;
      end
      rd_gray_q <= bin_to_gray(rd_bin_q);
      ren_q <= issue;
      fill_q <= ren_q;
      if (fill_q) begin
        head_valid_q <= 1'b1;
      end else if (pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      raddr_q <= rd_bin_q[4:0];
    end
    if (fill_q) begin
      head_q <= ram_rdata;
    end
  end

  assign rd_gray = rd_gray_q;
  assign ram_ren = ren_q;
  assign ram_raddr = raddr_q;
  assign head_valid = head_valid_q;
  assign head = head_q;
  assign head_drop = fill_q && ram_rdata[44];
  assign drained = empty && !ren_q && !fill_q && !head_valid_q;
  assign in_reset = side_reset;

  // pointer rules
  logic [5:0] read_level;

  assign read_level = wr_bin_q - rd_bin_q + 6'd1;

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
    (!side_reset && $past(!side_reset)) |-> $countones(rd_gray_q ^ $past(rd_gray_q)) <= 1);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (!side_reset && $past(!side_reset)) |-> $countones(wr_gray_sync ^ $past(wr_gray_sync)) <= 1);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ren_q |-> (read_level != 6'd0) && (read_level <= 6'd32));

  // reset handshake rules
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !rd_hold_n |=> side_rst_q);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (side_rst_q && !wr_rst_sync) |=> side_rst_q);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $fell(side_rst_q) |-> $past(low_seen_q) && $past(wr_rst_sync) && $past(wr_rst_sync, 2));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $rose(side_rst_q) |-> !$past(low_seen_q));
  // synthesis translate_on

endmodule
