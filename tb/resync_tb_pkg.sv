`timescale 1ns / 1ps

package resync_tb_pkg;

  import sl_resync_pkg::*;
  import resync_model_pkg::*;

  // verdict
  int     error_count;
  int     error_limit = 20;
  longint cycle;
  string  test_name;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= error_limit) begin
      $display("ERROR %0.3f us, cycle %0d: %s", $realtime / 1000.0, cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f us, cycle %0d: %s", $realtime / 1000.0, cycle, message);
  endfunction

  // schedules as sent, and as the block should hold them
  typedef struct {
    bit              start;
    int              peer;
    logic [13:0]     dmrs_mask;
    int              m0;
    int              n_re;
    int              k_centre;
    logic [30:0]     c_init [4];
    word_a_t         word_a;
  } entry_t;

  typedef struct {
    bit              valid;
    int              tag;
    int              count;
    entry_t          entries [4];
  } schedule_t;

  schedule_t next_schedule;
  schedule_t current_schedule;

  // configuration as written
  int          agc_target;
  logic [31:0] gain_writes [$];

  // CONFIG words and AGC_REPORTs with the cycle of their first word, for the cycle model of the gain codes
  typedef struct {
    longint      cycle;
    logic [63:0] word0;
    logic [63:0] word1;
  } timed_words_t;

  bit           agc_cycle_model;
  timed_words_t config_log [$];
  timed_words_t agc_arrivals [$];

  // link and slot as the model sees them; a run that rewrites SLOT_START while a slot runs swaps itself
  longint slot_origin;
  bit     slot_start_swaps = 1'b1;

  // passes of the current slot in issue order
  typedef struct {
    int  entry;
    int  peer;
    int  symbol;
    bit  dmrs;
  } pass_t;

  pass_t  expected_passes [$];
  int     last_job_symbol [4];

  // a DMRS element that the estimator must drop, sent before element index of the named job, or between jobs
  // when peer is -1
  typedef struct {
    int          peer;
    int          symbol;
    int          index;
    logic [63:0] element;
  } stray_t;

  // peer state
  word_a_t peer_word_a [128];
  bit      peer_known [128];

  // channel that the FFT model applies to a peer's DMRS elements
  // CHANNEL_DELAY_FREQ is a path of fixed delay (instants) and frequency (freq units) as the word A of the job's pass
  // sees it, with zero elements in silent_symbol. The other kind ignores word A.
  typedef enum int {
    CHANNEL_SLOPE,
    CHANNEL_DELAY_FREQ
  } channel_kind_t;

  typedef struct {
    channel_kind_t kind;
    int  amplitude;
    real phase [4];
    real slope;
    real rotation;
    int  gain [4];
    int  step_symbol;
    real slope_step;
    real rotation_step;
    real delay;
    real freq;
    int  silent_symbol;
  } channel_t;

  channel_t channel [128];

  // reports that the block owes the L1 controller, one queue per type
  typedef struct {
    logic [63:0] words [4];
    logic [63:0] mask [4];
    int          length;
    string       what;
    bit          count_check;
    longint      count_low;
    longint      count_high;
  } report_t;

  report_t peer_reports [$];
  report_t pass_events [$];
  report_t agc_reports [$];
  report_t status_reports [$];
  logic [63:0] pass_events_seen [$];

  // the block's report queue while the L1 controller holds pkt_out_ready low
  bit      queue_hold;
  int      queue_held;
  int      queue_capacity;
  bit      status_waiting;
  int      report_drops;

  function automatic bit report_queued(input bit is_status);
    if (!queue_hold) begin
      return 1'b1;
    end
    if (is_status && status_waiting) begin
      return 1'b0;
    end
    if (queue_held >= queue_capacity) begin
      report_drops = report_drops + 1;
      return 1'b0;
    end
    queue_held = queue_held + 1;
    if (is_status) begin
      status_waiting = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic int dmrs_index(input logic [13:0] mask, input int symbol);
    int index;
    index = 0;
    for (int k = 1; k < symbol; k++) begin
      if (mask[k]) begin
        index = index + 1;
      end
    end
    return index;
  endfunction

  // the committed schedule becomes current at slot instant 0
  function automatic void slot_swap();
    current_schedule = next_schedule;
    next_schedule.valid = 1'b0;
    expected_passes.delete();
    for (int e = 0; e < 4; e++) begin
      last_job_symbol[e] = 0;
    end
    if (!current_schedule.valid) begin
      return;
    end
    for (int e = 0; e < current_schedule.count; e++) begin
      if (current_schedule.entries[e].start) begin
        peer_word_a[current_schedule.entries[e].peer] = current_schedule.entries[e].word_a;
        peer_known[current_schedule.entries[e].peer] = 1'b1;
        peer_start(current_schedule.entries[e].peer);
      end
    end
    for (int k = 1; k <= 12; k++) begin
      for (int e = 0; e < current_schedule.count; e++) begin
        pass_t pass;
        pass.entry = e;
        pass.peer = current_schedule.entries[e].peer;
        pass.symbol = k;
        pass.dmrs = current_schedule.entries[e].dmrs_mask[k];
        expected_passes.push_back(pass);
      end
    end
  endfunction

  function automatic void link_lost();
    current_schedule.valid = 1'b0;
    next_schedule.valid = 1'b0;
    expected_passes.delete();
  endfunction

  function automatic void reset_model();
    link_lost();
    peer_reports.delete();
    pass_events.delete();
    agc_reports.delete();
    status_reports.delete();
  endfunction

endpackage
