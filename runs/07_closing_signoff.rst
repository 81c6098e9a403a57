Closing sign-off and release 1.0
================================

Run F2 is the layout of release 1.0. It carries the changes of :doc:`06_hold_at_cause`, the spare cells of
:doc:`04_spares` and the SYNC~ delay below. ``make signoff`` ran from an empty build folder on the content of commit
7a5fa0e: synthesis to GDS and the hand-off views on four threads in about 17 minutes, then the sign-off and the
project's own checks. The layout scripts have not changed since, so the same build stands for the later commits.

Failures on the way
-------------------

The first sign-off of F2 failed one check::

    FAIL  gatesim      17 of 20 items passed, 890 s
          fail final/test=resets,seed=5: fails from seed1, seed2, seed3, ones: BENCH FAIL 3 errors, after:
          ERROR 88.191 us, cycle 93720: reset on word 0 of a STATUS packet leaves 0 words taken
          fail final/test=scan_clocks,seed=9: ... ERROR 0.001 us, cycle 1: scan_out is not constant in func mode

The final netlist drove every port at the same times as the synthesized one (a trace of both through the first
200 ns of the packets run agreed on every L1 and FFT port), yet every report carried a cycle number one lower. The
testbench's cycle count moved on the falling edge in a process of its own, and the L1 agent, which also works on the
falling edge, read it there, so the order of the two processes decided the cycle at which the STATUS case set its
reset. A netlist changes that order. The count now moves after the edge's processes, and the agent records the cycle
that the edge ends. The scan clock run holds scan_mode high, where the scan outputs show the chains by design, and its
check of scan_out now applies in func mode only. Both are testbench faults (commit e4d4144).

The first own checks of F2 failed the integration trial by 2.8 ps of hold at rx3_sync_n in shift mode at FF. The
block met it by 11.2 ps, but the top level times SYNC~ without the credit for the clock path that the lane register
shares with the budget's reference register. SYNC~ is a level that the PHY synchronizes, so the extracted-layout stage
now puts delay cells before each SYNC~ port buffer until its shift hold is 30 ps (one or two HB1xp67 cells). The trial
then showed 13.7 ps.

Result
------

``signoff run signoff/sl_resync.toml --record`` on F2, commit df86647 holding the figures it wrote::

    SIGNOFF PASS sl_resync: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: setup_slack_ns 0.047366  hold_slack_ns 0.006043  power_mw 142.14  ir_drop_pct 1.25
             die_area_um2 62817.6  synth_cells 60813  placed_cells 70796  utilisation_pct 57.8

``signoff run signoff/sl_resync.toml --release``, with nothing open, is recorded below under Release.

The project's own checks of the same layout (``scripts/signoff_steps.sh`` in ``make signoff``)::

    CHECK gray_bus PASS              worst delay=205ps spread=11ps
    CHECK clock_tree PASS            worst insertion=314ps skew=33ps
    CHECK slvt_share PASS            SLVT share 7.71%
    CHECK scan_shift PASS            eight chains, 14458 scan flops
    CHECK post_reset_x PASS
    bench_long: BENCH PASS           170 passes, 1874.1 us
    check_floorplan: passed          no spare cell on a chain
    CHECK integration_trial PASS     (after the SYNC~ delay)
    CHECK view_timing_* PASS         six models; view_lef PASS; view_gds PASS
    integration and view fault cases: each bad input failed as it must

Clock trees, SS (``make check-clock-tree``)::

    clock     corner  sinks  earliest    latest    skew  limits
    CORE_CLK  SS      13812     280.6     313.8    33.2  350/80
    CORE_CLK  FF      13812     179.1     203.4    24.3  350/80
    RXCLK0    SS        189     125.9     133.6     7.8  250/80
    RXCLK1    SS        189     133.9     137.7     3.7  250/80
    RXCLK2    SS        189     118.2     121.2     3.0  250/80
    RXCLK3    SS        189     132.6     138.9     6.3  250/80

The Gray-bus table is in :doc:`06_hold_at_cause`.

Worst paths
-----------

Worst slack of each mode at SS and FF, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
   * - func SS setup
     - +47.4 ps
     - u_est.u_cordic.stage_valid[4]
     - u_est.u_cordic.stage_y[1][15]
   * - func FF setup
     - +228.5 ps
     - pkt_out_ready (port)
     - u_report.skid_data_q[3]
   * - func SS hold
     - +25.7 ps
     - u_sched.current_q[241]
     - u_peer.a_bypass_data_q[22]
   * - func FF hold
     - +7.8 ps
     - u_store.wr_bank_q[4]
     - u_store.g_bank[4].u_bank.u_macro
   * - shift SS setup
     - +6.29 ns
     - fft_out_ready (port)
     - u_corr.u_output.read_pointer_q[3]
   * - shift FF setup
     - +6.53 ns
     - fft_out_ready (port)
     - u_corr.u_output.read_pointer_q[3]
   * - shift SS hold
     - +23.3 ps
     - scan_in[4] (port)
     - u_lane0.rx_q[10]
   * - shift FF hold
     - +6.0 ps
     - u_lane3.wr_gray_q[5]
     - u_deskew.u_rd3.u_wr_gray_sync.stage1_q[5]

The worst setup path, func at SS (data path shortened)::

    0.3032 ^ u_est.u_cordic.stage_valid[4]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
    0.3520 ^ u_est.u_cordic.stage_valid[4]$_SDFF_PP0_/QN
    0.3781 v remap7725/Y (AND2x4_ASAP7_75t_SL)
    0.4069 v rebuffer4338/Y (BUFx10_ASAP7_75t_SL)      fanout 31
    0.5451 ^ _097935_/CON (FAx1_ASAP7_75t_SL)
    ...     14 cells of the CORDIC's add-subtract stage
    1.1411 ^ u_est.u_cordic.stage_y[1][15]$_DFF_P_/D
    1.1988   capture clock at the pin; -30.0 ps uncertainty, +38.5 ps reconvergence, -18.8 ps setup
    0.0474   slack (MET)

The stage's valid bit reaches 31 loads through one buffer (29 ps) before the add-subtract and its carry chain. The
next step on it would be a copy of the valid register for each half of the word, which would take that buffer off the
path. That is an RTL change, and under the freeze it waits for a reason from a failing report.

The worst hold path, shift at FF::

    0.2786 ^ u_lane3.wr_gray_q[5]$_SDFF_PP0_/CLK     (lane 3 tree, behind the SLVT delay cells at its mux)
    0.3144 ^ u_lane3.wr_gray_q[5]$_SDFF_PP0_/QN
    0.3195 v _075315_/Y (INVx1_ASAP7_75t_R)
    0.3309 v pointer_delay11307/Y (HB1xp67_ASAP7_75t_R)
    0.3436 v pointer_delay11313/Y (HB1xp67_ASAP7_75t_R)
    0.3293 ^ u_deskew.u_rd3.u_wr_gray_sync.stage1_q[5]$_DFF_P_/CLK   (core tree)
             +10.0 ps uncertainty, -6.6 ps reconvergence, +4.9 ps hold
    0.0060   slack (MET)

The two trees share only the path from scan_clk to the split at the core mux, so reconvergence credits 6.6 ps. Next
on it would be to take the lane's SCAN_CLK from a point of the core tree near the Gray groups through a dedicated
trunk on the upper layers, so that the shared part grows and the matched cells can go.

The worst hold path in func mode ends at a register-file input (u_store bank 4, 50 ps of library hold, as the
kit's note on fakeram pins leads one to expect), and the worst at SS ends at the peer state's read-bypass register,
which the formal proof of ``doc/verification.rst`` shows no input reaches.

Release
-------

``signoff run signoff/sl_resync.toml --release`` ran on the same layout on commit 6143da6, with signoff/pending
empty, the recorded figures of commit df86647 and the hand-off views of commit 7a5fa0e::

    PASS  rebuilt      12 of 12 items passed
    PASS  mutants      2 of 2 items passed     (95.0% of the control mutants by the design's own runs, which binds)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sl_resync: 30 passed; not applicable: frozen, antenna, levels, faults

A clean clone of commit 6143da6 passed ``.ci/run`` (``ci: 8 passed, 0 failed``). This is release 1.0.

Not checked
-----------

The SRAM macros' timing, power and IR drop rest on typical-only views and on the locked power estimates. The DRC
deck of this run checked 134 of the 667 windows; the further draws are in :doc:`08_drc_coverage`. No ATPG was run.
