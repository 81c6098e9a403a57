`timescale 1ns / 1ps

package resync_model_pkg;

  import sl_resync_pkg::*;

  localparam int TAPS = FILTER_TAPS;
  localparam int PASS_SAMPLES = 4 * SYMBOL_INSTANTS;

  // random numbers, the same in every simulator
  longint unsigned run_seed;
  longint unsigned rng_state;

  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned random64();
    rng_state = rng_state + 1;
    return mix64(rng_state ^ (run_seed << 32));
  endfunction

  function automatic int random_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  // antenna samples, a pure function of lane and sample index
  int          amplitude_shift [4];
  longint      link_first_sample;

  typedef struct {
    int     lane;
    longint g;
    int     octet;
  } ctrl_error_t;

  ctrl_error_t ctrl_errors [$];

  // /A/ or /F/ in the wrong frame, in place of octet 3
  ctrl_error_t marker_errors [$];

  function automatic logic [31:0] tx_sample(input int lane, input longint g);
    longint unsigned hash;
    longint unsigned block;
    logic signed [15:0] i_value;
    logic signed [15:0] q_value;
    logic [7:0]         q_low;
    hash = mix64((longint'(g) << 2) ^ longint'(lane) ^ (run_seed << 44));
    block = mix64(((longint'(g) >> 2) << 2) ^ longint'(lane) ^ (run_seed << 44) ^ 64'h5555_0000_0000_0000);
    i_value = $signed(hash[15:0]) >>> amplitude_shift[lane];
    q_value = $signed(hash[31:16]) >>> amplitude_shift[lane];
    // a quarter of the four-frame blocks repeat their last octet, so /F/ and /A/ are frequent
    q_low = (block[1:0] == 2'b00) ? block[15:8] : hash[39:32];
    return {q_value[15:8], q_low, i_value};
  endfunction

  function automatic bit ctrl_error_at(input int lane, input longint g, input int octet);
    foreach (ctrl_errors[e]) begin
      if (ctrl_errors[e].lane == lane && ctrl_errors[e].g == g && ctrl_errors[e].octet == octet) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit marker_error_at(input int lane, input longint g);
    foreach (marker_errors[e]) begin
      if (marker_errors[e].lane == lane && marker_errors[e].g == g) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the sample as the receiver restores it; a stray control character reads as zero, and a misplaced marker as
  // octet 3 of the frame before, which no fault touches
  function automatic logic [31:0] rx_sample(input int lane, input longint g);
    logic [31:0] word;
    logic [31:0] previous;
    word = tx_sample(lane, g);
    if (marker_errors.size() != 0 && marker_error_at(lane, g)) begin
      previous = tx_sample(lane, g - 1);
      word[23:16] = previous[23:16];
    end
    if (ctrl_errors.size() != 0) begin
      if (ctrl_error_at(lane, g, 0)) begin
        word[15:8] = 8'h00;
      end
      if (ctrl_error_at(lane, g, 1)) begin
        word[7:0] = 8'h00;
      end
      if (ctrl_error_at(lane, g, 2)) begin
        word[31:24] = 8'h00;
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] instant_sample(input int lane, input longint count);
    return rx_sample(lane, link_first_sample + count);
  endfunction

  // NCO table
  int sine_table [256];
  int coef [32][8];
  bit tables_built;

  // polyphase table: raised-cosine windowed sinc, each phase rounded to a sum of exactly 2048
  function automatic void build_coefficients();
    real pi;
    real x;
    real weight [8];
    real scaled [8];
    real total;
    int  sum;
    int  excess;
    int  pick;
    bit  used [8];
    pi = 3.14159265358979323846;
    for (int phase = 0; phase < 32; phase++) begin
      total = 0.0;
      for (int t = 0; t < TAPS; t++) begin
        x = real'(t - (TAPS / 2 - 1)) - real'(phase) / 32.0;
        weight[t] = (x == 0.0) ? 1.0 : $sin(pi * x) / (pi * x);
        if (x > -real'(TAPS) / 2.0 && x < real'(TAPS) / 2.0) begin
          weight[t] = weight[t] * $cos(pi * x / real'(TAPS)) * $cos(pi * x / real'(TAPS));
        end else begin
          weight[t] = 0.0;
        end
        total = total + weight[t];
      end
      sum = 0;
      for (int t = 0; t < TAPS; t++) begin
        scaled[t] = 2048.0 * weight[t] / total;
        coef[phase][t] = int'($floor(scaled[t] + 0.5));
        sum = sum + coef[phase][t];
        used[t] = 1'b0;
      end
      excess = sum - 2048;
      while (excess != 0) begin
        pick = -1;
        for (int t = 0; t < TAPS; t++) begin
          if (!used[t]) begin
            if (pick < 0) begin
              pick = t;
            end else if (excess < 0 && scaled[t] - coef[phase][t] > scaled[pick] - coef[phase][pick]) begin
              pick = t;
            end else if (excess > 0 && scaled[t] - coef[phase][t] < scaled[pick] - coef[phase][pick]) begin
              pick = t;
            end
          end
        end
        used[pick] = 1'b1;
        if (excess < 0) begin
          coef[phase][pick] = coef[phase][pick] + 1;
          excess = excess + 1;
        end else begin
          coef[phase][pick] = coef[phase][pick] - 1;
          excess = excess - 1;
        end
      end
    end
  endfunction

  function automatic void build_tables();
    real pi;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 256; i++) begin
      sine_table[i] = int'($floor(32767.0 * $sin(2.0 * pi * (real'(i) + 0.5) / 1024.0) + 0.5));
    end
    build_coefficients();
    tables_built = 1'b1;
  endfunction

  function automatic logic signed [15:0] saturate16(input longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  // correction pipe, one instant of four antennas
  function automatic void correct_instant(input word_a_t word_a, input int sym_start_slot, input longint sym_start_count,
                                          input int n, output logic [31:0] result [4]);
    longint base;
    longint acc_i;
    longint acc_q;
    longint theta;
    longint rot_i;
    longint rot_q;
    logic [31:0] word;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [15:0] out_i;
    logic signed [15:0] out_q;
    logic [31:0] angle;
    int index;
    int cosine;
    int sine;
    base = sym_start_count + n + longint'(word_a.int_offset) - (TAPS / 2 - 1);
    theta = longint'({word_a.phase, 6'b0}) + longint'(word_a.freq) * longint'(sym_start_slot + n);
    angle = theta[31:0];
    index = int'(angle[29:22]);
    case (angle[31:30])
      2'd0: begin cosine = sine_table[255 - index]; sine = sine_table[index]; end
      2'd1: begin cosine = -sine_table[index]; sine = sine_table[255 - index]; end
      2'd2: begin cosine = -sine_table[255 - index]; sine = -sine_table[index]; end
      default: begin cosine = sine_table[index]; sine = -sine_table[255 - index]; end
    endcase
    for (int a = 0; a < 4; a++) begin
      acc_i = 0;
      acc_q = 0;
      for (int t = 0; t < TAPS; t++) begin
        word = instant_sample(a, base + t);
        acc_i = acc_i + longint'(coef[word_a.frac][t]) * longint'($signed(word[15:0]));
        acc_q = acc_q + longint'(coef[word_a.frac][t]) * longint'($signed(word[31:16]));
      end
      y_i = saturate16((acc_i + 1024) >>> 11);
      y_q = saturate16((acc_q + 1024) >>> 11);
      rot_i = longint'(y_i) * cosine + longint'(y_q) * sine;
      rot_q = longint'(y_q) * cosine - longint'(y_i) * sine;
      out_i = saturate16((rot_i + 16384) >>> 15);
      out_q = saturate16((rot_q + 16384) >>> 15);
      result[a] = {out_q, out_i};
    end
  endfunction

  function automatic int sym_start(input int symbol);
    if (symbol == 0) begin
      return 0;
    end
    return SYMBOL0_INSTANTS + (symbol - 1) * SYMBOL_INSTANTS;
  endfunction

  // PSSCH DMRS: Gold sequence with Nc = 1600, QPSK without scaling
  function automatic void dmrs_sequence(input logic [30:0] c_init, input int first, input int count,
                                        output int re_i [], output int re_q []);
    bit x1 [];
    bit x2 [];
    int length;
    length = 1600 + 2 * (first + count) + 2;
    x1 = new[length + 31];
    x2 = new[length + 31];
    for (int i = 0; i < 31; i++) begin
      x1[i] = (i == 0);
      x2[i] = c_init[i];
    end
    for (int i = 0; i < length; i++) begin
      x1[i + 31] = x1[i + 3] ^ x1[i];
      x2[i + 31] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i];
    end
    re_i = new[count];
    re_q = new[count];
    for (int m = 0; m < count; m++) begin
      re_i[m] = (x1[1600 + 2 * (first + m)] ^ x2[1600 + 2 * (first + m)]) ? -1 : 1;
      re_q[m] = (x1[1601 + 2 * (first + m)] ^ x2[1601 + 2 * (first + m)]) ? -1 : 1;
    end
  endfunction

  // AGC
  function automatic int agc_level(input longint unsigned power);
    int msb;
    int below;
    if (power == 0) begin
      return 0;
    end
    msb = 0;
    for (int b = 0; b < 64; b++) begin
      if (power[b]) begin
        msb = b;
      end
    end
    if (msb >= 4) begin
      below = int'((power >> (msb - 4)) & 15);
    end else begin
      below = int'((power << (4 - msb)) & 15);
    end
    return 16 * msb + below;
  endfunction

  function automatic int agc_step(input int target, input int level);
    int error;
    error = target - level;
    return (error * 3 + 4) >>> 3;
  endfunction

  // gain code loads, one core cycle at a time
  typedef struct {
    bit          write_pending;
    logic [31:0] write_value;
    bit          result_ready;
    int          result_step [4];
    int          result_level [4];
    bit          strobe;
    logic [31:0] codes;
    bit          report_valid;
    int          report_level [4];
  } agc_loads_t;

  function automatic void agc_loads_reset(inout agc_loads_t loads);
    loads.write_pending = 1'b0;
    loads.write_value = '0;
    loads.result_ready = 1'b0;
    loads.strobe = 1'b0;
    loads.codes = '0;
    loads.report_valid = 1'b0;
  endfunction

  // The inputs are those of the unit in cycle c: cfg_gain_wr with cfg_gain, CTRL[2], and a result that becomes ready
  // from cycle c + 1 with its levels and the target. The state turns into that of cycle c + 1, whose strobe and codes
  // are on the ports in that cycle, and whose report_valid comes with report codes equal to those codes.
  function automatic void agc_loads_cycle(inout agc_loads_t loads, input bit gain_write, input logic [31:0] gain_value,
                                          input bit measure_only, input bit result_done, input int level [4],
                                          input int target);
    bit load_write;
    bit take;
    int code;

    load_write = !loads.strobe && loads.write_pending;
    take = !loads.strobe && !loads.write_pending && loads.result_ready;

    // codes, strobe and report
    if (load_write) begin
      loads.codes = loads.write_value;
    end else if (take && !measure_only) begin
      for (int a = 0; a < 4; a++) begin
        code = int'(loads.codes[8 * a +: 8]) + loads.result_step[a];
        if (code < 0) begin
          code = 0;
        end
        if (code > 255) begin
          code = 255;
        end
        loads.codes[8 * a +: 8] = 8'(code);
      end
    end
    loads.strobe = load_write || (take && !measure_only);
    loads.report_valid = take;
    if (take) begin
      loads.report_level = loads.result_level;
    end

    // pending write and result
    loads.write_pending = gain_write || (loads.write_pending && !load_write);
    if (gain_write) begin
      loads.write_value = gain_value;
    end
    loads.result_ready = result_done || (loads.result_ready && !take);
    if (result_done) begin
      for (int a = 0; a < 4; a++) begin
        loads.result_level[a] = level[a];
        loads.result_step[a] = agc_step(target, level[a]);
      end
    end
  endfunction


  // estimator
  localparam int CORDIC_ANGLE [15] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3};

  typedef struct {
    bit               valid;
    int               peer;
    int               symbol;
    int               slot_tag;
    longint           delay;
    longint           freq;
    longint           phase;
    longint           p_i [4];
    longint           p_q [4];
  } dmrs_record_t;

  typedef struct {
    int               entry;
    int               peer;
    int               symbol;
    logic [30:0]      c_init;
    int               m0;
    int               n_re;
    int               k_centre;
    bit               first_dmrs;
    int               prev_symbol;
    int               next_sym_start;
    int               slot_tag;
    bit               bad;
    bit               late;
    word_a_t          old_word_a;
  } est_job_model_t;

  typedef struct {
    logic [63:0]      words [3];
    word_a_t          word_a;
    bit               bad;
  } est_result_t;

  dmrs_record_t records [4];
  longint       integrator_t [128];
  longint       integrator_f [128];
  int           loop_kpt;
  int           loop_kit;
  int           loop_kpf;
  int           loop_kif;

  function automatic longint wrap_signed(input longint value, input int width);
    longint unsigned mask;
    longint unsigned bits;
    mask = (width >= 64) ? 64'hffff_ffff_ffff_ffff : ((64'd1 << width) - 1);
    bits = longint'(value) & mask;
    if (width < 64 && bits[width - 1]) begin
      return longint'(bits) - (longint'(1) << width);
    end
    return longint'(bits);
  endfunction

  function automatic longint saturate(input longint value, input int width);
    longint top;
    top = (longint'(1) << (width - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  // one shift for a whole set of width-bit values
  function automatic int norm_shift(input longint values [], input int width);
    longint unsigned diff;
    longint unsigned bits;
    int highest;
    diff = 0;
    foreach (values[v]) begin
      bits = longint'(values[v]);
      diff = diff | ((bits ^ (bits >> 1)) & ((64'd1 << (width - 1)) - 1));
    end
    if (diff == 0) begin
      return width - 1;
    end
    highest = 0;
    for (int b = 0; b < width - 1; b++) begin
      if (diff[b]) begin
        highest = b;
      end
    end
    return width - 2 - highest;
  endfunction

  function automatic longint norm_value(input longint value, input int shift, input int width, input int bits);
    longint shifted;
    shifted = wrap_signed(value << shift, width);
    return shifted >>> (width - bits);
  endfunction

  function automatic void cordic(input longint x0, input longint y0, input longint z0,
                                 output longint angle, output longint magnitude);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    if (x0 < 0) begin
      x = -x0;
      y = -y0;
      z = z0 + (1 << 17);
    end else begin
      x = x0;
      y = y0;
      z = z0;
    end
    for (int i = 0; i < 15; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end
      x = wrap_signed(x_next, 19);
      y = wrap_signed(y_next, 19);
    end
    z = (z + 2) & ((1 << 18) - 1);
    angle = wrap_signed(z >>> 2, 16);
    magnitude = x;
  endfunction

  function automatic longint freq_ratio(input int delta);
    return longint'($floor(4294967296.0 / (real'(delta) * 2192.0) + 0.5));
  endfunction

  function automatic longint word_a_delay(input word_a_t word_a);
    return longint'(word_a.int_offset) * 32 + longint'(word_a.frac);
  endfunction

  // twice the centre of symbol k's FFT window, in instants from the slot start
  function automatic longint window_centre2(input int symbol);
    return 2 * longint'(sym_start(symbol)) + 2335;
  endfunction

  // NCO phase of the job's pass less that of the record's pass at the record's window centre, to 2^-18 turn
  function automatic longint nco_difference(input word_a_t now, input dmrs_record_t record, input int prev_symbol);
    longint phase_step;
    longint freq_step;
    longint nco;
    phase_step = (longint'(now.phase) - record.phase) & ((longint'(1) << 26) - 1);
    freq_step = wrap_signed(longint'(now.freq) - record.freq, 25);
    nco = ((phase_step << 7) + freq_step * window_centre2(prev_symbol) + (1 << 14)) & ((longint'(1) << 33) - 1);
    return nco >> 15;
  endfunction

  function automatic void peer_start(input int peer);
    integrator_t[peer] = 0;
    integrator_f[peer] = 0;
  endfunction

  // a whole job: elements[m * 4 + a] = {Q, I} as sent on dmrs_in
  function automatic void estimate(input est_job_model_t job, input logic [31:0] elements [], output est_result_t result);
    int     re_i [];
    int     re_q [];
    longint z_i;
    longint z_q;
    longint previous_i [4];
    longint previous_q [4];
    longint sum_c_i [4];
    longint sum_c_q [4];
    longint st_i;
    longint st_q;
    longint sf_i;
    longint sf_q;
    longint y_i;
    longint y_q;
    longint set_c [];
    longint set_t [];
    longint set_f [];
    int     shift_c;
    int     shift_t;
    int     shift_f;
    longint angle_t;
    longint angle_f;
    longint mag_t;
    longint mag_f;
    longint corr;
    longint z_f;
    bit     zero_t;
    bit     zero_f;
    longint d_now;
    longint d_new;
    longint et;
    longint p_t;
    longint inc_t;
    longint it_new;
    longint u_t;
    longint step_t;
    longint e_f;
    longint p_f;
    longint inc_f;
    longint if_new;
    longint u_f;
    longint step_f;
    longint f_old;
    longint f_new;
    longint phase_sum;
    bit     applies;
    dmrs_record_t record;
    word_a_t new_word;

    result.bad = job.bad;
    result.words[0] = {8'h81, 8'd3, 8'(job.slot_tag), 1'b0, 7'(job.peer), 4'(job.symbol), 28'd0};
    if (job.bad) begin
      records[job.entry].valid = 1'b0;
      result.words[0][27] = 1'b1;
      result.words[1] = job.old_word_a;
      result.words[2] = 64'd0;
      result.word_a = job.old_word_a;
      return;
    end

    // correlation and sums
    dmrs_sequence(job.c_init, job.m0, job.n_re, re_i, re_q);
    record = records[job.entry];
    for (int a = 0; a < 4; a++) begin
      sum_c_i[a] = 0;
      sum_c_q[a] = 0;
    end
    st_i = 0;
    st_q = 0;
    sf_i = 0;
    sf_q = 0;
    for (int m = 0; m < job.n_re; m++) begin
      for (int a = 0; a < 4; a++) begin
        y_i = longint'($signed(elements[m * 4 + a][15:0]));
        y_q = longint'($signed(elements[m * 4 + a][31:16]));
        z_i = y_i * re_i[m] + y_q * re_q[m];
        z_q = y_q * re_i[m] - y_i * re_q[m];
        sum_c_i[a] = sum_c_i[a] + z_i;
        sum_c_q[a] = sum_c_q[a] + z_q;
        if (m > 0) begin
          st_i = st_i + z_i * previous_i[a] + z_q * previous_q[a];
          st_q = st_q + z_q * previous_i[a] - z_i * previous_q[a];
        end
        previous_i[a] = z_i;
        previous_q[a] = z_q;
        sf_i = sf_i + z_i * record.p_i[a] + z_q * record.p_q[a];
        sf_q = sf_q + z_q * record.p_i[a] - z_i * record.p_q[a];
      end
    end

    // normalisation
    set_c = new[8];
    for (int a = 0; a < 4; a++) begin
      set_c[2 * a] = wrap_signed(sum_c_i[a], 30);
      set_c[2 * a + 1] = wrap_signed(sum_c_q[a], 30);
    end
    set_t = new[2];
    set_t[0] = wrap_signed(st_i, 48);
    set_t[1] = wrap_signed(st_q, 48);
    set_f = new[2];
    set_f[0] = wrap_signed(sf_i, 48);
    set_f[1] = wrap_signed(sf_q, 48);
    shift_c = norm_shift(set_c, 30);
    shift_t = norm_shift(set_t, 48);
    shift_f = norm_shift(set_f, 48);

    // angles, of which a zero sum has none
    d_now = word_a_delay(job.old_word_a);
    zero_t = (set_t[0] == 0 && set_t[1] == 0);
    zero_f = (set_f[0] == 0 && set_f[1] == 0);
    cordic(norm_value(set_t[0], shift_t, 48, 16), norm_value(set_t[1], shift_t, 48, 16), 0, angle_t, mag_t);
    if (zero_t) begin
      angle_t = 0;
    end
    corr = (longint'(job.k_centre) * (d_now - record.delay)) & 16'hffff;
    z_f = (nco_difference(job.old_word_a, record, job.prev_symbol) - 4 * corr) & ((1 << 18) - 1);
    cordic(norm_value(set_f[0], shift_f, 48, 16), norm_value(set_f[1], shift_f, 48, 16), z_f, angle_f, mag_f);
    applies = !job.first_dmrs && record.valid && record.peer == job.peer && record.slot_tag == job.slot_tag &&
              record.symbol == job.prev_symbol && job.symbol > job.prev_symbol && !zero_f;

    // the record is replaced at the end of the job
    records[job.entry].valid = 1'b1;
    records[job.entry].peer = job.peer;
    records[job.entry].symbol = job.symbol;
    records[job.entry].slot_tag = job.slot_tag;
    records[job.entry].delay = d_now;
    records[job.entry].freq = longint'(job.old_word_a.freq);
    records[job.entry].phase = longint'(job.old_word_a.phase);
    for (int a = 0; a < 4; a++) begin
      records[job.entry].p_i[a] = norm_value(set_c[2 * a], shift_c, 30, 12);
      records[job.entry].p_q[a] = norm_value(set_c[2 * a + 1], shift_c, 30, 12);
    end

    // a late job has written its record, and then reports bad with no change of state
    if (job.late) begin
      result.bad = 1'b1;
      result.words[0][27] = 1'b1;
      result.words[1] = job.old_word_a;
      result.words[2] = 64'd0;
      result.word_a = job.old_word_a;
      return;
    end

    // timing loop
    d_new = d_now;
    it_new = integrator_t[job.peer];
    if (!zero_t) begin
      et = wrap_signed(-angle_t, 17);
      p_t = (loop_kpt != 0) ? ((et << 12) >>> loop_kpt) : 0;
      inc_t = (loop_kit != 0) ? ((et << 12) >>> loop_kit) : 0;
      it_new = saturate(integrator_t[job.peer] + inc_t, 24);
      u_t = p_t + ((loop_kit != 0) ? it_new : 0);
      step_t = (u_t + 2048) >>> 12;
      d_new = d_now + step_t;
      if (d_new > 4096) begin
        d_new = 4096;
      end
      if (d_new < -4096) begin
        d_new = -4096;
      end
    end

    // frequency loop
    f_old = longint'(job.old_word_a.freq);
    f_new = f_old;
    if_new = integrator_f[job.peer];
    if (applies) begin
      e_f = angle_f * freq_ratio(job.symbol - job.prev_symbol);
      p_f = (loop_kpf != 0) ? (e_f >>> (loop_kpf + 7)) : 0;
      inc_f = (loop_kif != 0) ? (e_f >>> (loop_kif + 7)) : 0;
      if_new = saturate(integrator_f[job.peer] + inc_f, 24);
      u_f = p_f + ((loop_kif != 0) ? if_new : 0);
      step_f = (u_f + 128) >>> 8;
      f_new = saturate(f_old + step_f, 24);
    end
    integrator_t[job.peer] = it_new;
    integrator_f[job.peer] = if_new;

    phase_sum = (longint'(job.old_word_a.phase) << 6) + (f_old - f_new) * longint'(job.next_sym_start) + 32;
    new_word.int_offset = d_new[13:5];
    new_word.frac = d_new[4:0];
    new_word.freq = f_new[23:0];
    new_word.phase = phase_sum[31:6];
    result.word_a = new_word;

    result.words[0][26] = applies;
    result.words[1] = new_word;
    result.words[2] = {16'(angle_t), applies ? 16'(angle_f) : 16'd0, 6'(shift_t), 10'(mag_t >> 7),
                       applies ? {6'(shift_f), 10'(mag_f >> 7)} : 16'd0};
  endfunction

endpackage
