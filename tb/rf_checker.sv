`timescale 1ns / 1ps

module rf_checker (
  input  logic       clk,
  input  logic       in_reset,
  input  logic [7:0] agc_gain0,
  input  logic [7:0] agc_gain1,
  input  logic [7:0] agc_gain2,
  input  logic [7:0] agc_gain3,
  input  logic       agc_strobe
);

  import sl_resync_pkg::*;
  import resync_model_pkg::*;
  import resync_tb_pkg::*;

  int          codes [4];
  longint      measurement_origin [$];
  bit          measurement_only [$];
  logic [32:0] trace [longint];
  int          strobes;
  bit          strobe_before;
  logic [31:0] shown;
  logic [31:0] shown_before;

  initial begin
    strobes = 0;
    strobe_before = 1'b0;
    shown_before = '0;
    for (int a = 0; a < 4; a++) begin
      codes[a] = 0;
    end
  end

  // levels of the AGC window of the slot that starts at origin
  function automatic void measure(input longint origin, output int level [4]);
    longint unsigned power;
    logic [31:0] word;
    longint i_value;
    longint q_value;
    for (int a = 0; a < 4; a++) begin
      power = 0;
      for (int s = AGC_FIRST_INSTANT; s < AGC_FIRST_INSTANT + AGC_WINDOW; s++) begin
        word = instant_sample(a, origin + s);
        i_value = longint'($signed(word[15:0]));
        q_value = longint'($signed(word[31:16]));
        power = power + longint'(i_value * i_value + q_value * q_value);
      end
      level[a] = agc_level(power);
    end
  endfunction

  function automatic void expect_measurement(input longint origin);
    measurement_origin.push_back(origin);
    measurement_only.push_back(1'b0);
  endfunction

  // a measurement taken with CTRL[2] set reports the codes that stand, which are the model's once the measurement
  // ahead of it has loaded, as long as no gain write comes between
  function automatic void expect_measurement_only(input longint origin);
    measurement_origin.push_back(origin);
    measurement_only.push_back(1'b1);
    settle_measure_only();
  endfunction

  function automatic void settle_measure_only();
    int level [4];
    report_t report;
    while (measurement_only.size() != 0 && measurement_only[0] && gain_writes.size() == 0) begin
      measure(measurement_origin.pop_front(), level);
      void'(measurement_only.pop_front());
      report.length = 2;
      report.what = "AGC_REPORT";
      report.words[0] = {8'h84, 8'd2, 16'd0, 8'(codes[3]), 8'(codes[2]), 8'(codes[1]), 8'(codes[0])};
      report.words[1] = '0;
      for (int a = 0; a < 4; a++) begin
        report.words[1][16 * a +: 16] = 16'(level[a]);
      end
      report.mask[0] = '1;
      report.mask[1] = '1;
      report.count_check = 1'b0;
      if (report_queued(1'b0)) begin
        agc_reports.push_back(report);
      end
    end
  endfunction

  function automatic void reset_codes();
    for (int a = 0; a < 4; a++) begin
      codes[a] = 0;
    end
    gain_writes.delete();
    measurement_origin.delete();
    measurement_only.delete();
  endfunction

  always @(negedge clk) begin
    shown = {agc_gain3, agc_gain2, agc_gain1, agc_gain0};
    if (in_reset) begin
      reset_codes();
      strobe_before = 1'b0;
    end else if (agc_cycle_model) begin
      trace[cycle] = {agc_strobe, shown};
      if (agc_strobe === 1'b1) begin
        strobes = strobes + 1;
      end
    end else begin
      if (agc_strobe === 1'b1) begin
        int level [4];
        int step;
        report_t report;
        strobes = strobes + 1;
        if (strobe_before) begin
          fail("agc_strobe high in two consecutive cycles");
        end
        if (gain_writes.size() != 0) begin
          logic [31:0] value;
          value = gain_writes.pop_front();
          for (int a = 0; a < 4; a++) begin
            codes[a] = int'(value[8 * a +: 8]);
          end
        end else if (measurement_origin.size() != 0) begin
          void'(measurement_only.pop_front());
          measure(measurement_origin.pop_front(), level);
          report.length = 2;
          report.what = "AGC_REPORT";
          report.words[1] = '0;
          for (int a = 0; a < 4; a++) begin
            step = agc_step(agc_target, level[a]);
            codes[a] = codes[a] + step;
            if (codes[a] < 0) begin
              codes[a] = 0;
            end
            if (codes[a] > 255) begin
              codes[a] = 255;
            end
            report.words[1][16 * a +: 16] = 16'(level[a]);
          end
          report.words[0] = {8'h84, 8'd2, 16'd0, 8'(codes[3]), 8'(codes[2]), 8'(codes[1]), 8'(codes[0])};
          report.mask[0] = '1;
          report.mask[1] = '1;
          report.count_check = 1'b0;
          if (report_queued(1'b0)) begin
            agc_reports.push_back(report);
          end
        end else begin
          fail("agc_strobe without a gain write or a measurement");
        end
        settle_measure_only();
        for (int a = 0; a < 4; a++) begin
          if (shown[8 * a +: 8] !== 8'(codes[a])) begin
            fail($sformatf("agc_gain%0d is %0d, model %0d", a, shown[8 * a +: 8], codes[a]));
          end
        end
      end else if (agc_strobe !== 1'b0) begin
        fail("agc_strobe is unknown out of reset");
      end else if (shown !== shown_before) begin
        fail($sformatf("gain codes change from %h to %h without agc_strobe", shown_before, shown));
      end
      strobe_before = (agc_strobe === 1'b1);
    end
    shown_before = shown;
  end

endmodule
