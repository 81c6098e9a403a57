module output_fifo
  import sl_resync_pkg::*;
#(
  parameter int DEPTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        write,
  input  logic        marker,
  input  logic [15:0] data_i,
  input  logic [15:0] data_q,
  input  logic [6:0]  peer,
  input  logic [3:0]  symbol,
  input  logic        dmrs,
  output logic        fft_valid,
  output logic [47:0] fft_data,
  input  logic        fft_ready,
  output logic        accepted
);

  localparam int PASS_SAMPLES = 4 * SYMBOL_INSTANTS;
  localparam logic [13:0] PASS_END = 14'(PASS_SAMPLES);
  localparam logic [13:0] PASS_LAST = 14'(PASS_SAMPLES - 1);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] POINTER_LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = COUNT_BITS'(DEPTH);

  // pass tags, loaded by the first fill step of each pass
  logic       tag_clk;
  logic [6:0] peer_q;
  logic [3:0] symbol_q;
  logic       dmrs_q;

  clock_gate u_tag_gate (
    .clk     (clk),
    .en      (marker),
    .test_en (test_en),
    .rst_n   (rst_n),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    peer_q <= peer;
    symbol_q <= symbol;
    dmrs_q <= dmrs;
  end

  // sample position in the pass, PASS_END when no pass is open
  logic [13:0] position_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= PASS_END;
    end else if (marker) begin
      position_q <= 14'd0;
    end else if (write) begin
      position_q <= position_q + 14'd1;
    end
  end

  logic [47:0] entry;

  assign entry = {dmrs_q, position_q == PASS_LAST, position_q == 14'd0, position_q[1:0], symbol_q, peer_q,
                  data_q, data_i};

  // storage
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [DEPTH-1:0][47:0]  storage;
  logic                    take;
  logic                    read;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [47:0] word_q;

      clock_gate u_entry_gate (
        .clk     (clk),
        .en      (write && (write_pointer_q == POINTER_BITS'(e))),
        .test_en (test_en),
        .rst_n   (rst_n),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word_q <= entry;
      end

      assign storage[e] = word_q;
    end
  endgenerate

  // output register loads when empty or when its sample is taken
  // The port has its own copy of the valid register, so that it can sit at the pin while this one drives the FIFO.
  logic valid_q;

  assign take = !valid_q || fft_ready;
  assign read = take && (count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      valid_q <= 1'b0;
      fft_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (write) begin
        write_pointer_q <= (write_pointer_q == POINTER_LAST) ? '0 : write_pointer_q + 1'b1;
      end
      if (read) begin
        read_pointer_q <= (read_pointer_q == POINTER_LAST) ? '0 : read_pointer_q + 1'b1;
      end
      if (write && !read) begin
        count_q <= count_q + 1'b1;
      end else if (read && !write) begin
        count_q <= count_q - 1'b1;
      end
      if (take) begin
        valid_q <= (count_q != '0);
        fft_valid <= (count_q != '0);
      end
      accepted <= valid_q && fft_ready;
    end
  end

  logic [47:0] head;

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_pointer_q == POINTER_BITS'(k)) begin
        head = storage[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      fft_data <= head;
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

  // assertions
  pass_open : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write |-> position_q != PASS_END);

  pass_length : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    marker |-> position_q == PASS_END);

  fifo_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write && (count_q == COUNT_FULL) |-> read);

  consecutive : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    fft_valid && fft_ready && !fft_data[46] |=> fft_valid || !fft_ready);
  // synthesis translate_on

endmodule
