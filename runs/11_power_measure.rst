Power of release 1.1 at the workload, by unit, macro pin and clock
==================================================================

Release 1.1 (run E2) draws 142.1 mW at the workload in the sign-off's power check: func mode, typical corner, with
the activity of the testbench run test=workload,seed=1 (182.4 us, 12 passes and 8 DMRS jobs). This record splits that
figure before release 2.0 sets out to bring it to 95 mW (the locked goal on power_mw). The database is that of run E2,
which ``make signoff`` built on commit 72b91bc and the release run on commit b7dc77e judged. The power check was run
again alone on that database, from a checkout of b2958ac whose RTL, testbench and constraints equal those of b7dc77e::

    signoff run signoff/sl_resync.toml --only power -j 8 --out build/signoff/power_1.1

Its ``report.json`` gives the check as passed in 484 s, with these items::

    annotated  pass  100 % (at least 95), of 295247 pins
    total      pass  142.1 mW on the run test=workload,seed=1, mode func, corner TT

The instance table and activity are byte for byte those of the release run. ``make power-breakdown`` (commit 908911e)
read them with the layout that both runs name as their input (``build/sl_resync/8_final.def``, SHA-256
fdaf76083529...), and gives the same report on either folder. The figures below come from
``build/signoff/power_1.1``.

Figures
-------

From ``reports/power_breakdown.txt``::

    power_mw                142.144
    internal_power_mw        81.082
    switching_power_mw        5.334
    leakage_power_mw          2.927
    clock_power_mw            5.015
    sequential_power_mw       8.673
    combinational_power_mw    2.832
    macro_power_mw          125.624
    840,771 instances: internal 81.082, switching 5.334, leakage 2.927, sum 89.344 mW
    locked macro estimates: 16 x 3 (fakeram_256x128) + 2 x 1.2 (fakeregfile_128x64) + 4 x 0.6 (fakeregfile_32x46) = 52.800 mW
    instance table + locked estimates           142.144    142.144      +0.000
    clock + sequential + combinational + macro  142.144    142.144      +0.000

power_mw is the sum of the instance table's internal, switching and leakage power (89.344 mW) and the locked macro
estimates of the IR-drop check (52.800 mW), to within 0.001 mW. The clock, sequential, combinational and macro
figures add up to power_mw as well, with macro_power_mw holding both the macros' own rows (72.824 mW) and the 52.8 mW
of estimates. clock_power_mw matches the tree cells of the functional clocks (buffers, clock muxes and ICGs) with the
nets that they drive to within 0.001 mW, and sequential_power_mw the flops, so the scan clock's buffers (0.021 mW)
are counted as combinational.

By unit
-------

Cells that synthesis named by number (45,096 cells, 2.21 mW) are counted in the unit of most of their loads. Cells
that the layout added are kept in classes of their own.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Macros
     - Registers
     - Logic and ICGs
     - Total
   * - Symbol store (u_store)
     - 47.840
     - 0.442
     - 0.098
     - 48.380
   * - Elastic buffers (u_ebuf0 to 3)
     - 13.291
     - 0
     - under 0.001
     - 13.292
   * - Peer state (u_peer)
     - 11.692
     - 0.168
     - 0
     - 11.860
   * - Correction pipe (u_corr)
     - 0
     - 2.087
     - 1.978
     - 4.065
   * - Estimator (u_est)
     - 0
     - 3.139
     - 0.053
     - 3.193
   * - Deskew, scheduler, packet receiver, report transmitter
     - 0
     - 2.545
     - 0.038
     - 2.583
   * - AGC, lane receivers, reset synchronizers, clock muxes
     - 0
     - 0.224
     - 0.103
     - 0.326
   * - Clock tree buffers (clkbuf)
     - 0
     - 0
     - 4.955
     - 4.955
   * - Repair, hold, slew and port buffers, remaps
     - 0
     - 0
     - 0.600
     - 0.600
   * - Spares, scan clock tree
     - 0
     - 0.069
     - 0.021
     - 0.090
   * - All instances
     - 72.824
     - 8.673
     - 7.847
     - 89.344

The logic outside the macros takes 16.52 mW. Of that, 5.04 mW are the clock trees, about 7.8 mW the clock pins of the
flops (an estimate, below), 0.8 mW the rest of the flops' power, and only 2.8 mW the combinational logic and the repair
buffers. The correction pipe is the one unit whose logic draws as much as its registers. The estimator's 17,636
numbered cells draw 0.04 mW, because its flops change in 0.02% of the cycles on average at this workload.

Macros by pin
-------------

Each clock pin's power is its toggle rate in the activity times the energy of an edge in the macro's Liberty view.
All three views give 1.345 pJ for the rise and for the fall of every clock pin, whatever the enables, which at the
core clock's 2.1254e9 edges a second is 2.859 mW a pin and 0.331 mW on a lane clock.

.. list-table:: Macro clock pins (mW), and the same pins gated by their enables
   :header-rows: 1

   * - Master, pin
     - Pins
     - Now
     - Enable, share of time high
     - Gated
   * - fakeram_256x128, clk (banks)
     - 16
     - 45.739
     - ce_in, 1.21%
     - 0.551
   * - fakeregfile_128x64, rclk (peer state)
     - 2
     - 5.717
     - ren_in, 0.01%
     - 0.000
   * - fakeregfile_128x64, wclk (peer state)
     - 2
     - 5.717
     - wen_in, 0.01%
     - 0.000
   * - fakeregfile_32x46, rclk (elastic buffers, core side)
     - 4
     - 11.435
     - ren_in, 5.70%
     - 0.652
   * - fakeregfile_32x46, wclk (elastic buffers, lane side)
     - 4
     - 1.322
     - wen_in, 49.27%
     - 0.652
   * - All clock pins
     - 28
     - 69.930
     -
     - 1.855

With the single-bit inputs (0.020 mW) and the views' leakage (22 x 128.9 uW = 2.836 mW), the clock pins give every
macro's internal and leakage power in the instance table to within 0.0007 uW. A macro's switching power in the table
(0.038 mW in all) is that of the output nets it drives, since the output pins carry no internal power. The table
gives no power to the address and data bits, although the views give each bit 0.013 pJ an edge. That is 0.854 mW at
this workload (0.770 mW of it the banks' write data), which no figure here or in the plan contains.

Clock trees
-----------

.. list-table:: Clock trees in func mode (mW)
   :header-rows: 1

   * - Clock
     - Tree cells
     - Cells and nets
     - Flops (on ICGs)
     - Flop clock pins
     - Macro clock pins
     - Total
   * - core_clk
     - 1,014 buffers, 1 mux, 66 ICGs
     - 4.913
     - 13,788 (7,797)
     - 7.717
     - 24 pins, 68.608
     - 81.238
   * - rx0_clk to rx3_clk
     - 16 to 19 buffers and 1 mux each
     - 0.102
     - 4 x 188 (0)
     - 0.108
     - 4 pins, 1.322
     - 1.533
   * - scan_clk, up to the five clock muxes
     - 77 buffers
     - 0.021
     -
     -
     -
     - 0.021

The instance table gives a flop's internal power whole. Its clock pin part is estimated by fitting, for each master,
internal power = a x clock pin rate + b x output rate + c x D rate over that master's flops, and counting a x clock
pin rate. The fit leaves 2.9% of the flops' internal power unexplained and gives 0.58 fJ an edge for SDFHx1 (RVT,
12,885 flops). Half the core flops (7,797) already sit behind ICGs, and their clock pins draw next to nothing. The
other 5,991 core flops take the 7.7 mW.

Registers clocked while idle
----------------------------

For each block the report gives the share of its clock's cycles in which its flops' outputs toggle: the mean over
the flops, and that of the busiest flop, which bounds from below the share of cycles in which the block does anything.
Port registers (D from an input or Q to an output through buffers alone) are left out of the ungated flops. The
bound on a saving is the ungated flops' clock pin power with their share of the tree cell that drives them, times
the share of cycles in which even the busiest flop holds.

.. list-table:: Blocks with ungated registers (core clock)
   :header-rows: 1

   * - Block
     - Flops (on ICGs, port registers)
     - Output toggles, mean and busiest flop
     - Clock power of the ungated flops (mW)
     - Saving at most (mW)
   * - u_est (the estimator's own registers)
     - 1,646 (0, 47)
     - 0.02%, 0.41%
     - 2.795
     - 2.783
   * - u_est.u_cordic, u_slope, u_freq, u_prepare
     - 817 (0, 0)
     - 0.01% to 1.12%, 0.02% to 2.73%
     - 1.413
     - 1.408
   * - u_sched
     - 2,419 (1,872, 0)
     - 0.00%, 0.01%
     - 0.955
     - 0.955
   * - u_pkt_rx
     - 457 (0, 65)
     - 0.00%, 0.01%
     - 0.720
     - 0.720
   * - u_report
     - 590 (192, 65)
     - 0.00%, 0.02%
     - 0.594
     - 0.594
   * - u_peer
     - 130 (0, 0)
     - 0.00%, 0.00%
     - 0.220
     - 0.220
   * - u_corr.u_filter
     - 606 (52, 0)
     - 23.2%, 27.4%
     - 0.948
     - 0.689
   * - u_corr.u_derotator
     - 226 (0, 0)
     - 25.9%, 27.4%
     - 0.383
     - 0.278
   * - u_store
     - 296 (0, 0)
     - 7.2%, 14.0%
     - 0.527
     - 0.453
   * - u_deskew.u_rd0 to 3
     - 4 x 94 (0, 0)
     - 3.0%, 57.0%
     - 0.675
     - 0.290

The gated register files pass their clock in 0.04% to 0.14% of the cycles: the estimator's g_entry, g_record and
g_history (1,428 flops), the scheduler's g_staging (936) and the report transmitter's g_place (1,208). The AGC (589 of
612 flops on ICGs) and the correction pipe's output FIFO, window, sequencer and NCO are gated as well. The lane
receivers toggle in a quarter of their cycles and one flop in every cycle.

Against the plan
----------------

The plan's macro figures hold. The clock pins take 69.93 mW (plan: about 70): the banks 45.74 (45.8), the peer-state
macros' read and write clocks 11.43 (11.4), the elastic buffers' read clocks 11.43 (11.4) and their write clocks 1.32
(1.3). The logic takes 16.52 mW (plan: 16 or so), the macros' leakage 2.84 mW (2.8). The measurement departs from the
plan in three places:

- The logic is mostly clock. Of its 16.5 mW, 12.9 mW are clock trees and flop clock pins, and 6.7 mW of the
  ungated flops' clock power lies in the estimator, scheduler, packet receiver, report transmitter and peer-state
  registers, whose flops toggle in at most 1.1% of their cycles on average.
- Gated by their enables at this workload, the banks would take 0.55 mW (plan: under 1 mW) and the elastic buffers
  1.30 mW (plan: about 1.4). Half of the latter is the lane-side write clocks, which are enabled in 49% of the lane
  cycles, so gating them saves only 0.67 mW of their 1.32 mW.
- The address and data inputs of the macros (0.854 mW by the views) are in no figure, and gating the clocks does not
  change them.

For release 2.0, gating the 28 macro clock pins by their enables takes 69.93 mW down to 1.86 mW, which puts the block
near 74.1 mW (142.14 less 68.08) before the power of the new ICGs, 21 mW under the 95 mW goal. The bank clocks
(45.2 mW saved), the peer-state clocks (11.4 mW, enabled in 0.01% of the cycles) and the elastic buffers' read clocks
(10.8 mW) carry the saving. The elastic buffers' write clocks save 0.67 mW, so their gates are worth making only
where they leave the lane trees' insertion and the Gray pointer buses within target. By this projection the goal
needs no logic clock gating. The one unit where a gate pays is the estimator. Its own registers and its CORDIC,
slope, frequency and prepare stages are clocked in every cycle, their busiest flops change in 0.02% to 2.7% of the
cycles, and a gate saves at most 4.2 mW. Its enable must come from the estimator's own occupancy (a job held in
g_entry or a valid stage in its pipeline), not from the slot's symbol timing, and its 47 port registers on dmrs_in
stay ungated. The ungated registers of the scheduler, packet receiver, report transmitter and peer state change in
0.02% of the cycles or fewer but draw under 1 mW each (2.5 mW together). The correction pipe's filter and derotator
toggle in a quarter of the cycles, so a gate there saves under 1 mW.

Not checked
-----------

The flop clock pin power is a fit, not a figure of the power check, which does not split a flop's internal power by
pin. The unit of a numbered cell is taken from its loads. The activity comes from a simulation without cell delays,
so glitch power is left out (the power check says so as well). The estimator's idle share belongs to this workload
(8 DMRS jobs in 182 us), and a slot with more peers keeps it busier. The gated figures take the share of time in
which each enable is high as the share of clocked cycles, and leave out the ICGs that would do it, their nets and any
change of the clock trees. Shift mode was not measured.
