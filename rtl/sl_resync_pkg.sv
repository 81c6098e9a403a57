package sl_resync_pkg;

  // sizing
  parameter int FILTER_TAPS = 4;

  // numerology
  parameter int SLOT_INSTANTS = 30720;
  parameter int SYMBOL0_INSTANTS = 2224;
  parameter int SYMBOL_INSTANTS = 2192;
  parameter int STORE_INSTANTS = 4096;
  parameter int AGC_FIRST_INSTANT = 176;
  parameter int AGC_WINDOW = 1024;

  // packet types
  parameter logic [7:0] PKT_CONFIG = 8'h01;
  parameter logic [7:0] PKT_SCHEDULE = 8'h02;
  parameter logic [7:0] PKT_STATUS_REQUEST = 8'h03;
  parameter logic [7:0] PKT_PEER_REPORT = 8'h81;
  parameter logic [7:0] PKT_STATUS = 8'h82;
  parameter logic [7:0] PKT_PASS_EVENT = 8'h83;
  parameter logic [7:0] PKT_AGC_REPORT = 8'h84;

  // configuration register addresses
  parameter logic [7:0] REG_CTRL = 8'h00;
  parameter logic [7:0] REG_SLOT_START = 8'h01;
  parameter logic [7:0] REG_AGC_TARGET = 8'h02;
  parameter logic [7:0] REG_AGC_GAIN = 8'h03;
  parameter logic [7:0] REG_LOOP_GAINS = 8'h04;

  // peer word A
  typedef struct packed {
    logic signed [8:0] int_offset;
    logic [4:0] frac;
    logic signed [23:0] freq;
    logic [25:0] phase;
  } word_a_t;

  // one schedule entry as received
  typedef struct packed {
    logic start;
    logic [6:0] peer;
    logic [13:0] dmrs_mask;
    logic [11:0] m0;
    logic [11:0] n_re;
    logic signed [11:0] k_centre;
    logic [3:0][30:0] c_init;
    word_a_t init_word_a;
  } sched_entry_t;

  // pass request, scheduler to correction pipe
  typedef struct packed {
    logic [1:0] entry;
    logic [6:0] peer;
    logic [3:0] symbol;
    logic dmrs;
    logic [14:0] sym_start_slot;
    logic [31:0] sym_start_count;
  } pass_req_t;

  // pass events, correction pipe to scheduler and estimator
  typedef struct packed {
    logic [1:0] entry;
    logic [6:0] peer;
    logic [3:0] symbol;
    logic dmrs;
    word_a_t word_a;
  } pass_start_t;

  typedef struct packed {
    logic [1:0] entry;
    logic [6:0] peer;
    logic [3:0] symbol;
    logic dmrs;
    logic overtaken;
  } pass_done_t;

  // estimator job, pushed by the scheduler when a DMRS pass issues
  typedef struct packed {
    logic [1:0] entry;
    logic [6:0] peer;
    logic [3:0] symbol;
    logic [30:0] c_init;
    logic [11:0] m0;
    logic [11:0] n_re;
    logic signed [11:0] k_centre;
    logic first_dmrs;
    logic [3:0] prev_symbol;
    logic [14:0] next_sym_start;
    logic [7:0] slot_tag;
  } est_job_t;

  // peer start, scheduler to estimator
  typedef struct packed {
    logic [1:0] entry;
    logic [6:0] peer;
    word_a_t word_a;
  } peer_start_t;

  // report payloads
  typedef struct packed {
    logic [7:0] slot_tag;
    logic [6:0] peer;
    logic [3:0] symbol;
    logic bad;
    logic freq_updated;
    word_a_t word_a;
    logic [15:0] timing_angle;
    logic [15:0] freq_angle;
    logic [15:0] timing_mag;
    logic [15:0] freq_mag;
  } peer_report_t;

  typedef struct packed {
    logic [7:0] slot_tag;
    logic [6:0] peer;
    logic [3:0] symbol;
    logic skipped;
    logic overtaken;
  } pass_event_t;

  typedef struct packed {
    logic [3:0][7:0] codes;
    logic [3:0][9:0] level;
  } agc_report_t;

  // status fields gathered for the STATUS packet
  typedef struct packed {
    logic link_up;
    logic aligned;
    logic slot_ok;
    logic [3:0] drop_flags;
    logic [31:0] written_count;
    logic [14:0] slot_instant;
    logic [7:0] frame_errors;
    logic [7:0] realigns;
    logic [3:0][7:0] code_errors;
    logic [3:0][7:0] ctrl_errors;
  } link_status_t;

  // configuration registers
  // agc_measure_only comes first, so that the older fields keep their bit positions
  typedef struct packed {
    logic agc_measure_only;
    logic pass_enable;
    logic agc_enable;
    logic [9:0] agc_target;
    logic [3:0] kpt;
    logic [3:0] kit;
    logic [3:0] kpf;
    logic [3:0] kif;
  } config_t;

  function automatic logic [5:0] bin_to_gray(input logic [5:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [5:0] gray_to_bin(input logic [5:0] gray);
    logic [5:0] bin;
    bin[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

endpackage
