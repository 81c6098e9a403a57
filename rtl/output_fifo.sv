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
  // fft_ready arrives late, so each next state is formed for both of its values and fft_ready selects last.
  logic                    valid_q;
  logic                    stored;
  logic                    read_wait;
  logic [POINTER_BITS-1:0] read_pointer_step;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;
  logic [POINTER_BITS-1:0] read_pointer_ready;
  logic [POINTER_BITS-1:0] read_pointer_wait;
  logic [COUNT_BITS-1:0]   count_ready;
  logic [COUNT_BITS-1:0]   count_wait;
  logic                    valid_ready;
  logic                    valid_wait;
  logic [47:0]             head;
  logic [47:0]             data_ready;
  logic [47:0]             data_wait;

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_pointer_q == POINTER_BITS'(k)) begin
        head = storage[k];
      end
    end
  end

  assign stored = count_q != '0;
  assign read_wait = !valid_q && stored;
  assign read = fft_ready ? stored : read_wait;

  assign read_pointer_step = (read_pointer_q == POINTER_LAST) ? '0 : read_pointer_q + 1'b1;
  assign count_up = count_q + 1'b1;
  assign count_down = count_q - 1'b1;

  // next state with fft_ready high: every stored sample is read
  assign read_pointer_ready = stored ? read_pointer_step : read_pointer_q;
  assign count_ready = (write && !stored) ? count_up : (!write && stored) ? count_down : count_q;
  assign valid_ready = stored;
  assign data_ready = stored ? head : fft_data;

  // next state with fft_ready low: a sample is read only into an empty output register
  assign read_pointer_wait = read_wait ? read_pointer_step : read_pointer_q;
  assign count_wait = (write && !read_wait) ? count_up : (!write && read_wait) ? count_down : count_q;
  assign valid_wait = valid_q || stored;
  assign data_wait = read_wait ? head : fft_data;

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
      read_pointer_q <= fft_ready ? read_pointer_ready : read_pointer_wait;
      count_q <= fft_ready ? count_ready : count_wait;
      valid_q <= fft_ready ? valid_ready : valid_wait;
      fft_valid <= fft_ready ? valid_ready : valid_wait;
      accepted <= fft_ready && valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fft_data <= fft_ready ? data_ready : data_wait;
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
