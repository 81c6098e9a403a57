module dec_8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] octet,
  output logic       is_k,
  output logic       rd_out,
  output logic       code_error,
  output logic       disp_error
);

  // sub-blocks in table order, a and f as the most significant bit
  logic [5:0] six;
  logic [3:0] four;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 5b/6b
  logic [4:0] x;
  logic       six_valid;

  always_comb begin
    six_valid = 1'b1;
    x = 5'd0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: x = 5'd28;
      default:              six_valid = 1'b0;
    endcase
  end

  // 3b/4b, complemented after the positive form of K28
  logic       k28;
  logic [3:0] four_data;
  logic [2:0] y;
  logic       four_valid;

  assign k28 = (six == 6'b001111) || (six == 6'b110000);
  assign four_data = (six == 6'b110000) ? ~four : four;

  always_comb begin
    four_valid = 1'b1;
    y = 3'd0;
    case (four_data)
      4'b1011, 4'b0100:                   y = 3'd0;
      4'b1001:                            y = 3'd1;
      4'b0101:                            y = 3'd2;
      4'b1100, 4'b0011:                   y = 3'd3;
      4'b1101, 4'b0010:                   y = 3'd4;
      4'b1010:                            y = 3'd5;
      4'b0110:                            y = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: y = 3'd7;
      default:                            four_valid = 1'b0;
    endcase
  end

  // disparity of each sub-block
  logic [2:0] six_ones;
  logic [2:0] four_ones;

  always_comb begin
    six_ones = 3'd0;
    for (int i = 0; i < 6; i++) begin
      six_ones = six_ones + 3'(six[i]);
    end
    four_ones = 3'd0;
    for (int i = 0; i < 4; i++) begin
      four_ones = four_ones + 3'(four[i]);
    end
  end

  // a sub-block that fixes the disparity before it (need) and after it
  logic six_fixed;
  logic six_need;
  logic six_after;
  logic four_fixed;
  logic four_need;
  logic rd_mid;

  always_comb begin
    six_fixed = 1'b1;
    six_need = 1'b0;
    six_after = 1'b0;
    if (six_ones > 3'd3) begin
      six_after = 1'b1;
    end else if (six_ones < 3'd3) begin
      six_need = 1'b1;
    end else if (six == 6'b000111) begin
      six_need = 1'b1;
      six_after = 1'b1;
    end else if (six != 6'b111000) begin
      six_fixed = 1'b0;
    end

    four_fixed = 1'b1;
    four_need = 1'b0;
    if (four_ones < 3'd2) begin
      four_need = 1'b1;
    end else if (four == 4'b0011) begin
      four_need = 1'b1;
    end else if (four_ones == 3'd2 && four != 4'b1100) begin
      four_fixed = 1'b0;
    end

    rd_mid = six_fixed ? six_after : rd_in;

    if (four_ones > 3'd2) begin
      rd_out = 1'b1;
    end else if (four_ones < 3'd2) begin
      rd_out = 1'b0;
    end else if (four == 4'b0011) begin
      rd_out = 1'b1;
    end else if (four == 4'b1100) begin
      rd_out = 1'b0;
    end else begin
      rd_out = rd_mid;
    end
  end

  // alternate 7 and the forms that would make a run of five
  logic alt7;
  logic primary7;
  logic x_low_alt;
  logic x_high_alt;
  logic x_k7;

  assign alt7 = (four == 4'b0111) || (four == 4'b1000);
  assign primary7 = (four == 4'b1110) || (four == 4'b0001);
  assign x_low_alt = (x == 5'd17) || (x == 5'd18) || (x == 5'd20);
  assign x_high_alt = (x == 5'd11) || (x == 5'd13) || (x == 5'd14);
  assign x_k7 = (x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30);

  logic combination_ok;
  logic k_other;

  always_comb begin
    combination_ok = 1'b1;
    k_other = 1'b0;
    if (k28) begin
      combination_ok = !primary7;
    end else if (alt7) begin
      if (x_k7 && six_fixed) begin
        k_other = 1'b1;
      end else begin
        combination_ok = (x_low_alt && four == 4'b0111) || (x_high_alt && four == 4'b1000);
      end
    end else if (primary7) begin
      combination_ok = !(x_low_alt && four == 4'b1110) && !(x_high_alt && four == 4'b0001);
    end
  end

  // running disparity the code group requires before it
  logic consistent;
  logic needs_rd;
  logic needed_rd;

  always_comb begin
    consistent = 1'b1;
    needs_rd = 1'b1;
    needed_rd = six_need;
    if (six_fixed) begin
      if (four_fixed && four_need != six_after) begin
        consistent = 1'b0;
      end
    end else if (four_fixed) begin
      needed_rd = four_need;
    end else begin
      needs_rd = 1'b0;
    end
  end

  logic in_table;

  assign in_table = six_valid && four_valid && combination_ok && consistent;
  assign code_error = !in_table;
  assign disp_error = in_table && needs_rd && (needed_rd != rd_in);
  assign is_k = in_table && (k28 || k_other);
  assign octet = in_table ? {y, x} : 8'h00;

endmodule
