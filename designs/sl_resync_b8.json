{
  "top": "sl_resync",
  "files": [
    "rtl/sl_resync_pkg.sv",
    "rtl/agc.sv",
    "rtl/block_normalize.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coeff_rom.sv",
    "rtl/complex_mac.sv",
    "rtl/cordic_atan_rom.sv",
    "rtl/cordic_vector.sv",
    "rtl/correction.sv",
    "rtl/dec_8b10b.sv",
    "rtl/derotator.sv",
    "rtl/deskew.sv",
    "rtl/ebuf_read.sv",
    "rtl/elastic_ram.sv",
    "rtl/estimator.sv",
    "rtl/fir_interp.sv",
    "rtl/freq_scale_rom.sv",
    "rtl/gold_advance.sv",
    "rtl/lane_rx.sv",
    "rtl/nco.sv",
    "rtl/output_fifo.sv",
    "rtl/packet_rx.sv",
    "rtl/pass_sequencer.sv",
    "rtl/peer_state.sv",
    "rtl/report_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_window.sv",
    "rtl/scheduler.sv",
    "rtl/sequence_prepare.sv",
    "rtl/sincos_rom.sv",
    "rtl/sl_resync.sv",
    "rtl/slot_timer.sv",
    "rtl/state_ram.sv",
    "rtl/b8/store_pair_bank.sv",
    "rtl/b8/symbol_store.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rx0_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx1_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx2_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx3_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sl_resync_tb",
    "files": [
      "models/fakeram7_256x256.v",
      "models/fakeregfile_32x46.v",
      "models/fakeregfile_128x64.v",
      "tb/model/resync_model_pkg.sv",
      "tb/resync_tb_pkg.sv",
      "tb/jesd_tx.sv",
      "tb/fft_agent.sv",
      "tb/l1_agent.sv",
      "tb/rf_checker.sv",
      "tb/sl_resync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=estimator +seed=2",
      "+test=stalls +seed=3",
      "+test=link +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=packets +seed=7",
      "+test=skew +seed=8",
      "+test=overflow +seed=10",
      "+period_ns=0.941 +test=overflow +seed=10",
      "+test=scan_clocks +seed=9",
      "+test=measure_only +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/resync_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 8768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}