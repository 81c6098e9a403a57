`timescale 1ns / 1ps

module jesd_tx (
  output logic [3:0]       rx_clk,
  output logic [3:0][19:0] rx_data,
  input  logic [3:0]       sync_n
);

  import resync_model_pkg::*;

  localparam real LANE_PERIOD = 8.138;
  localparam int ILAS_OCTETS = 512;

  localparam logic [7:0] K_R = 8'h1c;
  localparam logic [7:0] K_A = 8'h7c;
  localparam logic [7:0] K_Q = 8'h9c;
  localparam logic [7:0] K_K = 8'hbc;
  localparam logic [7:0] K_F = 8'hfc;

  // settings written by the test, which may set them at time 0, so their defaults are not left to an initial block
  real         lane_phase [4] = '{0.5, 2.5, 4.5, 6.5};
  int          lane_skew [4] = '{default: 0};
  bit [3:0]    lane_odd = 4'b0;
  bit [3:0]    lane_run = 4'b1111;
  int          code_error_cycles [4] = '{default: 0};
  int          comma_fault_edges [4] = '{default: 0};
  ctrl_error_t disparity_faults [$];
  bit          comma_only = 1'b0;

  // link state
  logic        tx_clk;
  longint      tx_count;
  longint      boundary;
  bit [3:0]    lane_active;
  longint      cgs_from [4];
  logic [3:0]  sync_meta;
  logic [3:0]  sync_seen;
  logic [3:0]  sync_prev;
  int          link_starts;

  // encoder and lane state
  bit          disparity [4];
  longint      lane_edge [4];

  // 8b/10b encoder: tables are written abcdei / fghj with a first, and the result has a at bit 0
  function automatic logic [5:0] code_6b(input logic [4:0] x, input bit positive);
    logic [5:0] neg;
    logic [5:0] pos;
    case (x)
      5'd0:  begin neg = 6'b100111; pos = 6'b011000; end
      5'd1:  begin neg = 6'b011101; pos = 6'b100010; end
      5'd2:  begin neg = 6'b101101; pos = 6'b010010; end
      5'd3:  begin neg = 6'b110001; pos = 6'b110001; end
      5'd4:  begin neg = 6'b110101; pos = 6'b001010; end
      5'd5:  begin neg = 6'b101001; pos = 6'b101001; end
      5'd6:  begin neg = 6'b011001; pos = 6'b011001; end
      5'd7:  begin neg = 6'b111000; pos = 6'b000111; end
      5'd8:  begin neg = 6'b111001; pos = 6'b000110; end
      5'd9:  begin neg = 6'b100101; pos = 6'b100101; end
      5'd10: begin neg = 6'b010101; pos = 6'b010101; end
      5'd11: begin neg = 6'b110100; pos = 6'b110100; end
      5'd12: begin neg = 6'b001101; pos = 6'b001101; end
      5'd13: begin neg = 6'b101100; pos = 6'b101100; end
      5'd14: begin neg = 6'b011100; pos = 6'b011100; end
      5'd15: begin neg = 6'b010111; pos = 6'b101000; end
      5'd16: begin neg = 6'b011011; pos = 6'b100100; end
      5'd17: begin neg = 6'b100011; pos = 6'b100011; end
      5'd18: begin neg = 6'b010011; pos = 6'b010011; end
      5'd19: begin neg = 6'b110010; pos = 6'b110010; end
      5'd20: begin neg = 6'b001011; pos = 6'b001011; end
      5'd21: begin neg = 6'b101010; pos = 6'b101010; end
      5'd22: begin neg = 6'b011010; pos = 6'b011010; end
      5'd23: begin neg = 6'b111010; pos = 6'b000101; end
      5'd24: begin neg = 6'b110011; pos = 6'b001100; end
      5'd25: begin neg = 6'b100110; pos = 6'b100110; end
      5'd26: begin neg = 6'b010110; pos = 6'b010110; end
      5'd27: begin neg = 6'b110110; pos = 6'b001001; end
      5'd28: begin neg = 6'b001110; pos = 6'b001110; end
      5'd29: begin neg = 6'b101110; pos = 6'b010001; end
      5'd30: begin neg = 6'b011110; pos = 6'b100001; end
      default: begin neg = 6'b101011; pos = 6'b010100; end
    endcase
    return positive ? pos : neg;
  endfunction

  function automatic logic [3:0] code_4b(input logic [2:0] y, input logic [4:0] x, input bit positive);
    logic [3:0] neg;
    logic [3:0] pos;
    case (y)
      3'd0: begin neg = 4'b1011; pos = 4'b0100; end
      3'd1: begin neg = 4'b1001; pos = 4'b1001; end
      3'd2: begin neg = 4'b0101; pos = 4'b0101; end
      3'd3: begin neg = 4'b1100; pos = 4'b0011; end
      3'd4: begin neg = 4'b1101; pos = 4'b0010; end
      3'd5: begin neg = 4'b1010; pos = 4'b1010; end
      3'd6: begin neg = 4'b0110; pos = 4'b0110; end
      default: begin
        // alternate 7 avoids a run of five equal bits across the sub-block boundary
        if ((!positive && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (positive && (x == 5'd11 || x == 5'd13 || x == 5'd14))) begin
          neg = 4'b0111;
          pos = 4'b1000;
        end else begin
          neg = 4'b1110;
          pos = 4'b0001;
        end
      end
    endcase
    return positive ? pos : neg;
  endfunction

  function automatic logic [9:0] reverse10(input logic [9:0] value);
    logic [9:0] result;
    for (int b = 0; b < 10; b++) begin
      result[b] = value[9 - b];
    end
    return result;
  endfunction

  function automatic logic [9:0] code_group(input logic [7:0] octet, input bit control, input bit positive);
    logic [5:0] six;
    logic [3:0] four;
    bit         middle;
    if (control) begin
      six = positive ? 6'b110000 : 6'b001111;
      case (octet[7:5])
        3'd0: four = positive ? 4'b1011 : 4'b0100;
        3'd1: four = positive ? 4'b0110 : 4'b1001;
        3'd2: four = positive ? 4'b1010 : 4'b0101;
        3'd3: four = positive ? 4'b1100 : 4'b0011;
        3'd4: four = positive ? 4'b1101 : 4'b0010;
        3'd5: four = positive ? 4'b0101 : 4'b1010;
        3'd6: four = positive ? 4'b1001 : 4'b0110;
        default: four = positive ? 4'b0111 : 4'b1000;
      endcase
    end else begin
      six = code_6b(octet[4:0], positive);
      middle = positive;
      if ($countones(six) != 3) begin
        middle = !positive;
      end
      four = code_4b(octet[7:5], octet[4:0], middle);
    end
    return reverse10({six, four});
  endfunction

  function automatic logic [9:0] encode(input int lane, input logic [7:0] octet, input bit control);
    logic [9:0] code;
    code = code_group(octet, control, disparity[lane]);
    if ($countones(code) != 5) begin
      disparity[lane] = !disparity[lane];
    end
    return code;
  endfunction

  // only a character whose two columns differ can carry a disparity error
  function automatic bit two_columns(input logic [8:0] octet);
    return code_group(octet[7:0], octet[8], 1'b0) != code_group(octet[7:0], octet[8], 1'b1);
  endfunction

  // K28.5 in the column of the other running disparity, which the encoder's own disparity does not follow
  function automatic logic [9:0] encode_wrong_disparity(input int lane, input logic [7:0] octet);
    disparity[lane] = !disparity[lane];
    return encode(lane, octet, 1'b1);
  endfunction

  // any character in the other column; the encoder then ends on the disparity that the receiver's sub-block rule
  // gives, so each fault is exactly one disparity error
  function automatic logic [9:0] encode_other_column(input int lane, input logic [8:0] octet);
    disparity[lane] = !disparity[lane];
    return encode(lane, octet[7:0], octet[8]);
  endfunction

  // octet content of one lane position
  function automatic logic [8:0] ilas_octet(input int lane, input int index);
    int multiframe;
    int octet;
    logic [7:0] config_octet [14];
    multiframe = index / 128;
    octet = index % 128;
    config_octet = '{8'h00, 8'h00, 8'(lane), 8'h03, 8'h03, 8'h1f, 8'h07, 8'h0f, 8'h2f, 8'h20, 8'h00, 8'h00, 8'h00, 8'h00};
    if (octet == 0) begin
      return {1'b1, K_R};
    end
    if (octet == 127) begin
      return {1'b1, K_A};
    end
    if (multiframe == 1 && octet == 1) begin
      return {1'b1, K_Q};
    end
    if (multiframe == 1 && octet < 16) begin
      return {1'b0, config_octet[octet - 2]};
    end
    return {1'b0, 8'(index)};
  endfunction

  function automatic logic [8:0] data_octet(input int lane, input longint g, input int octet);
    logic [31:0] word;
    logic [31:0] previous;
    word = tx_sample(lane, g);
    if (octet == 0) begin
      return {1'b0, word[15:8]};
    end
    if (octet == 1) begin
      return {1'b0, word[7:0]};
    end
    if (octet == 2) begin
      return {1'b0, word[31:24]};
    end
    if (marker_errors.size() != 0 && marker_error_at(lane, g)) begin
      return {1'b1, (g % 32 == 31) ? K_F : K_A};
    end
    if (g > link_first_sample) begin
      previous = tx_sample(lane, g - 1);
      if (previous[23:16] == word[23:16]) begin
        return {1'b1, (g % 32 == 31) ? K_A : K_F};
      end
    end
    return {1'b0, word[23:16]};
  endfunction

  function automatic logic [8:0] lane_octet(input int lane, input longint position);
    longint offset;
    longint g;
    if (comma_only || boundary < 0 || position < 2 * boundary || position >= cgs_from[lane]) begin
      return {1'b1, K_K};
    end
    offset = position - 2 * boundary;
    if (offset < ILAS_OCTETS) begin
      return ilas_octet(lane, int'(offset));
    end
    offset = offset - ILAS_OCTETS;
    g = link_first_sample + offset / 4;
    if (ctrl_error_at(lane, g, int'(offset % 4))) begin
      return {1'b1, K_K};
    end
    return data_octet(lane, g, int'(offset % 4));
  endfunction

  function automatic bit disparity_fault_at(input int lane, input longint position);
    longint offset;
    if (boundary < 0 || position >= cgs_from[lane]) begin
      return 1'b0;
    end
    offset = position - 2 * boundary - ILAS_OCTETS;
    if (offset < 0) begin
      return 1'b0;
    end
    foreach (disparity_faults[f]) begin
      if (disparity_faults[f].lane == lane && disparity_faults[f].g == link_first_sample + offset / 4 &&
          disparity_faults[f].octet == int'(offset % 4)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // clocks: every lane clock is the transmitter clock shifted by its phase
  initial begin
    tx_clk = 1'b0;
    rx_clk = 4'b0;
    rx_data = '0;
    tx_count = 0;
    boundary = -1;
    lane_active = 4'b0;
    sync_meta = 4'b0;
    sync_seen = 4'b0;
    sync_prev = 4'b0;
    link_starts = 0;
    for (int n = 0; n < 4; n++) begin
      cgs_from[n] = 0;
      disparity[n] = 1'b0;
      lane_edge[n] = 0;
    end
  end

  always begin
    #(LANE_PERIOD / 2.0);
    tx_clk = 1'b1;
    tx_count = tx_count + 1;
    #(LANE_PERIOD / 2.0);
    tx_clk = 1'b0;
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always begin
      @(posedge tx_clk);
      if (lane_run[n]) begin
        #(lane_phase[n]);
        rx_clk[n] = 1'b1;
      end
    end

    always begin
      @(posedge tx_clk);
      if (lane_run[n]) begin
        #(lane_phase[n] + LANE_PERIOD / 2.0 >= LANE_PERIOD ? lane_phase[n] - LANE_PERIOD / 2.0 : lane_phase[n] + LANE_PERIOD / 2.0);
        rx_clk[n] = 1'b0;
      end
    end

    always @(posedge rx_clk[n]) begin
      lane_edge[n] = tx_count;
    end

    // data for the next rising edge changes at the falling edge, well inside the valid window
    always @(negedge rx_clk[n]) begin
      longint position;
      logic [8:0] octet0;
      logic [8:0] octet1;
      logic [9:0] group0;
      logic [9:0] group1;
      position = 2 * (lane_edge[n] + 1 - lane_skew[n]) - lane_odd[n];
      octet0 = lane_octet(n, position);
      octet1 = lane_octet(n, position + 1);
      // disparity faults on the commas go on until this many edges have seen SYNC~ high
      if (comma_fault_edges[n] > 0 && octet0 == {1'b1, K_K} && octet1 == {1'b1, K_K}) begin
        group0 = encode_wrong_disparity(n, K_K);
        group1 = encode_wrong_disparity(n, K_K);
        if (sync_n[n] === 1'b1) begin
          comma_fault_edges[n] = comma_fault_edges[n] - 1;
        end
      end else if (disparity_faults.size() != 0) begin
        group0 = disparity_fault_at(n, position) ? encode_other_column(n, octet0) : encode(n, octet0[7:0], octet0[8]);
        group1 = disparity_fault_at(n, position + 1) ? encode_other_column(n, octet1) : encode(n, octet1[7:0], octet1[8]);
      end else begin
        group0 = encode(n, octet0[7:0], octet0[8]);
        group1 = encode(n, octet1[7:0], octet1[8]);
      end
      if (code_error_cycles[n] > 0) begin
        group0 = 10'b0000000000;
        code_error_cycles[n] = code_error_cycles[n] - 1;
      end
      rx_data[n] = {group1, group0};
    end
  end

  // SYNC~ handling: every lane returns to CGS on its own request, and ILAS restarts on all lanes together
  always @(posedge tx_clk) begin
    sync_seen = sync_meta;
    for (int n = 0; n < 4; n++) begin
      sync_meta[n] = (sync_n[n] === 1'b1);
    end
    for (int n = 0; n < 4; n++) begin
      if (lane_active[n] && !sync_seen[n] && !sync_prev[n]) begin
        lane_active[n] = 1'b0;
        cgs_from[n] = 2 * (tx_count + 2 - lane_skew[n]);
      end
    end
    if (lane_active == 4'b0 && sync_seen == 4'b1111 && sync_prev == 4'b1111) begin
      boundary = ((tx_count + 4 + 63) / 64) * 64;
      link_first_sample = boundary / 2 + ILAS_OCTETS / 4;
      for (int n = 0; n < 4; n++) begin
        cgs_from[n] = 64'h7fff_ffff_ffff_ffff;
      end
      lane_active = 4'b1111;
      link_starts = link_starts + 1;
    end
    sync_prev = sync_seen;
  end

endmodule
