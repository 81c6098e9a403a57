Release 2.0: power recovery by gated macro clocks
=================================================

Run H2 is release 2.0, a new layout of the block at the outline, pins and pin order of release 1.1, every mask made
again. ``make signoff`` built it from an empty build folder on commit d8ce868 and passed (29 checks and 26 own
steps), and ``signoff run --release`` then passed on commit a6959f8 with nothing open (30 checks, the record
compared). The layouts of run H1 are the trials
on the way there, each a whole flow of about ten minutes on four cores. H2 has the same layout as the last of them,
which the hand-off manifest confirms (``make handoff-compare``, same GDS, database, netlist and SPEF).

The change follows the measurement of release 1.1 (:doc:`11_power_measure`): the macros' 28 clock pins took 69.9 mW of
the 142.1 mW, because the macro views charge 1.345 pJ for every clock edge whatever the enables, and the logic 16.5 mW.

RTL
---

Each macro clock pin gets the project's clock gate (``rtl/clock_gate.sv``: open in reset and while scan_en is high),
enabled in the cycles in which its port is accessed: each store bank by its chip enable, each peer-state word's read
and write clocks by their read and write enables, and each elastic buffer's write clock (lane domain) and read clock
(core domain) by theirs (commit 2f00856). Read latency and every output are unchanged, since a macro does nothing on
an edge without its enable.

No logic unit was gated. The measurement shows the estimator as the one unit clocked while idle that is worth a gate
(at most 4.2 mW), and the goal holds without it. Its enable would have to come from its own occupancy, and the
saving is left for a later release.

The resets run with seed 6, a listed miss of release 1.1 in the four-state simulator, came from lane_rx's full-buffer
assertion, which checked the one reset cycle that a lane reset shorter than a lane cycle leaves. The assertion now
takes the sampled reset (commit 2e18815), the run passes, ``make bench-full-fault`` shows that the rule still fires on
a lane that writes into a full buffer, and ``doc/units/lane_rx.rst`` states what a reset does to a running lane's
buffer. The design RTL did not change for it.

Function
--------

On the release 2.0 RTL the sign-off's RTL checks pass (the bench, coverage and mutant checks of H2's sign-off run): every run of the design's list in both simulators,
coverage 97.0% of lines and 96.6% of branches, and mutants 29 of 30 and 20 of 20, the figures of release 1.1. The
one survivor is release 1.1's, the word A bypass data register. No mutant fell in the new gate connections, so the
comparison and the proof below stand for them.

``make bench-compare-1.1`` runs all eleven runs of the design's list on the RTL of release 1.1 (b7dc77e) and on the
current RTL in the four-state simulator and compares every output port in every core cycle: all equal, 936 to 240,299
cycles a run. ``make bench-compare-1.1-fault`` enables each bank's gate one cycle late, and the comparison then fails
on the six runs that send passes. The peer-state bypass proof (``make formal-peer-bypass``) now holds the two macros
on their gated clocks, with each gate turned into a port enable: four jobs pass, and its fault cases fail, among them
a write gate enabled one cycle late (``doc/verification.rst``, section Formal proof).

Layout
------

Pins. The pin placer put 286 of the 398 pins elsewhere once the netlist had changed. The floorplan now creates every
signal pin with the layer and rectangle of release 1.1 (``flow/pins.txt``, written from the layout of run E2), and the
abstract of H2 is byte-identical to release 1.1's: ``make abstract-compare`` finds the size (220.32 x 285.12 um) and
all 398 pins with their 488 shapes equal, and the obstructions unchanged on every layer.

Macro clock gates. The tree builder clustered each gate with the registers around it, like a register, so each macro
pin came a gate delay after its leaf, and behind two lane write gates it added a buffer (H1, first trial). The clock
tree stage now moves each gate to the branch net that fed its leaf buffer, beside the macro's clock pin, where it
drives the 25 fF pin alone as an ICGx4 in LVT. In one H1 trial an ICGx4 in SLVT brought the bank pins 5 to 17 ps
before their launching registers at SS, and the LVT cell within 6 ps. ``make macro-clock-report`` gives, for each macro clock pin, its
arrival against the mean of its launching registers:

.. list-table:: Macro clock pin arrival less the mean arrival of its launching registers (ps), and the worst hold into
   the macro at FF (``make macro-clock-report``; first tree: ``5_cts``, estimated wires, before hold repair; routed:
   ``8_final``, extracted)
   :header-rows: 1

   * - Pins
     - Release 1.1, first tree
     - Release 2.0, first tree
     - Release 1.1, routed
     - Release 2.0, routed
   * - Banks (16)
     - SS -0.5 to +10.1, FF -0.5 to +7.5, hold -0.9
     - SS -7.5 to +12.4, FF -8.7 to +10.0, hold -11.2
     - SS -0.5 to +13.3, FF -0.3 to +9.4, hold 10.3
     - SS -5.7 to +16.0, FF -7.9 to +13.5, hold 10.2
   * - Peer-state read and write clocks (4)
     - SS +2.3 to +5.4, FF +1.3 to +2.7, hold -12.0
     - SS -4.3 to +4.4, FF -6.5 to +0.9, hold -8.6
     - SS +1.4 to +3.5, FF -0.2 to +1.0, hold 10.4
     - SS -7.4 to +8.9, FF -8.4 to +5.5, hold 12.0
   * - Elastic buffer read clocks (4)
     - SS +2.1 to +9.9, FF +2.0 to +7.3, hold -5.5
     - SS -10.6 to +6.1, FF -8.0 to +3.0, hold -5.9
     - SS +1.4 to +9.2, FF +1.3 to +6.4, hold 11.7
     - SS -8.9 to +7.5, FF -7.2 to +3.6, hold 19.5
   * - Elastic buffer write clocks (4, lane clocks)
     - SS +1.4 to +6.4, FF +0.9 to +3.1, hold -12.0
     - SS -3.3 to +9.2, FF -7.3 to +0.9, hold -10.7
     - SS +0.1 to +5.0, FF -0.4 to +1.7, hold 10.7
     - SS -3.3 to +8.3, FF -7.7 to +0.0, hold 10.7

The gated pins lie within 13.5 ps of their launching registers at FF, against 9.4 ps on the leaves of release 1.1,
and on both sides of them rather than after. At the first tree two banks came 10 ps late at FF (bank 11 and 14) and
drew hold repair; on the routed layout the hold cells of the macro class are 316 (21.9 um2), against 348 (24.3 um2) in
release 1.1, and no channel ran short of rows for them.

Hold into every macro pin at FF is at least 10.2 ps on the routed layout (release 1.1: 10.3 ps), and the store
read path from the banks has 165.9 ps of setup slack at SS or more (release 1.1: 209.4 ps). The read path lost
margin on some banks (bank 2 from 269.5 to 177.7 ps; at the first tree 186.4 to 146.1 ps at the worst bank). The
banks' clock moved by less than 10 ps, so most of it comes from the new placement of the read mux, which was not
traced further. It is far from the block's worst path (+46.6 ps).

Scan clock arrival. The top level balanced its clocks to release 1.1's register arrival, midway between the earliest
and latest clock tree paths of its timing models (review finding P1). The core tree came within 2.3 ps at SS and FF
without help. The scan_clk chain ahead of the core mux came out one buffer shorter, which put SCAN_CLK 6.7 ps (SS) and
7.3 ps (FF) before release 1.1. In shift mode the latest register at SS and the earliest at FF are lane registers,
whose balance against the core moves in whole delay cells and stands 5 to 12 ps apart between the corners. The ECO
stage therefore balances the lanes first and then tries, on the extracted wires, up to three chain buffers made RVT
and a delay cell at the core mux, moving the core alone, and keeps the trial nearest to release 1.1 at the worse
corner (``doc/floorplan.rst``, section Scan clock arrival). Earlier trials that let the lanes follow each step missed
at one corner or the other (+7.5 and +1.2 ps, then -3.6 and -6.3 ps). The chosen trial is two chain buffers RVT:

.. list-table:: Register clock arrival, midway between the models' earliest and latest clock tree path (ps,
   ``make check-clock-arrival``)
   :header-rows: 1

   * - Pin, mode, corner
     - Release 1.1
     - Release 2.0
     - Difference (limit 5 ps)
   * - core_clk, func, SS
     - 265.43
     - 267.69
     - +2.26
   * - core_clk, func, FF
     - 172.79
     - 174.96
     - +2.17
   * - scan_clk, shift, SS
     - 488.60
     - 492.37
     - +3.77
   * - scan_clk, shift, FF
     - 305.22
     - 300.47
     - -4.75

The earliest scan_clk arc at FF moved by -7.8 ps and the latest by -1.7 ps. The lane clocks, which the top level does
not balance, moved by up to 10 ps (rx3_clk); they are not held to release 1.1.

Everything else is the flow of release 1.0. The hold cells, the matched delay cells of the pointer buses and the
scan clock's delay cells against release 1.1:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1 (E2, layout of 1.0)
     - Release 2.0 (H2)
   * - Hold cells (``make hold-report``)
     - 1,838, 122.4 um2
     - 1,761, 119.5 um2
   * - Pointer bus delay cells a bit, lanes 0 to 3, write pointer into the core
     - 2, 2, 3, 2
     - 2, 3, 2, 3
   * - Pointer bus delay cells a bit, lanes 0 to 3, read pointer into the lane
     - 2, 1, 1, 2
     - 1, 1, 1, 1
   * - SYNC~ delay cells, lanes 0 to 3
     - 1, 1, 1, 2
     - 1, 1, 1, 2

Power
-----

The sign-off's power check of H2 gives 73.7 mW at the workload (func mode, TT), against 142.1 mW for release 1.1, and
the goal of at most 95 mW is met. ``make power-breakdown`` on both runs:

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Part
     - Release 1.1 (E2)
     - Release 2.0 (H2)
     - Saved
   * - Bank clock pins (16)
     - 45.74
     - 0.57
     - 45.17
   * - Peer-state read and write clock pins (4)
     - 11.43
     - 0.005
     - 11.43
   * - Elastic buffer read clock pins (4)
     - 11.43
     - 0.66
     - 10.78
   * - Elastic buffer write clock pins (4)
     - 1.32
     - 0.65
     - 0.67
   * - Other macro pins, macro leakage and output nets
     - 2.89
     - 2.89
     - 0
   * - Clock trees of the logic, cells and nets
     - 5.04
     - 4.63
     - 0.41
   * - Flops, clock gates, combinational logic and repair cells
     - 11.48
     - 11.53
     - -0.05
   * - Locked macro estimates
     - 52.80
     - 52.80
     - 0
   * - Total
     - 142.14
     - 73.73
     - 68.41

Each gated pin now toggles in the share of cycles that the measurement of release 1.1 gave for its enable: 1.2% for a
bank, 5.7% for an elastic buffer's read port and 49% for its write port, and almost never for the peer-state words at
this workload. The clock trees lost 0.41 mW with the 28 leaf loads that the gates took off them (14 leaf buffers
fewer). The 28 gates themselves draw 0.02 mW. Of the sign-off's figures, internal power fell from 81.08 to 12.91 mW,
switching from 5.33 to 5.08 mW and the clock figure from 5.02 to 4.61 mW, while sequential (8.67 to 8.63 mW) and
combinational power (2.83 to 2.92 mW) barely moved.

Leakage is 2.94 mW at TT (2.93 mW in release 1.1), of which 2.84 mW is the macros' typical-only view. At SS the
standard cells leak 0.62 mW (0.57 mW in release 1.1) and the block 3.46 mW (``make leakage``): the gates and the
slightly larger SLVT share (9.6% against 7.7%) add 0.05 mW. The static IR drop is 0.56% (3.9 mV) on the worse rail at
the new power, against 1.25%.

No logic unit was gated. The estimator's registers, clocked every cycle while the unit is idle most of the time,
would save at most 4.2 mW by the measurement of release 1.1, and the goal holds without them.

Targets
-------

Every target of release 1.0 holds on H2 (``make signoff``; figures from its sign-off run and own checks):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (E2)
     - Release 2.0 (H2)
   * - Sign-off, func and shift, SS/TT/FF
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 29 checks (no frozen check)
   * - Power at the workload
     - at most 95 mW
     - 142.1 mW
     - 73.7 mW
   * - Setup slack, worst, SS
     - 0 ps or more
     - +47.4 ps
     - +46.6 ps
   * - Hold slack, worst (shift, FF)
     - 0 ps or more
     - +6.0 ps
     - +7.1 ps
   * - Hold slack, func, FF
     - 0 ps or more
     - +7.9 ps
     - +7.4 ps
   * - Core insertion and skew, SS, every flop and macro pin
     - 350 ps, 80 ps
     - 313.8 ps, 33.2 ps
     - 317.0 ps, 37.9 ps
   * - Lane insertion and skew, SS, worst lane
     - 250 ps, 80 ps
     - 138.9 ps, 7.8 ps
     - 146.3 ps, 13.2 ps
   * - Gray pointer buses, worst, SS
     - 700 ps, spread under 150 ps
     - 205 ps, 11 ps
     - 209 ps, 14 ps
   * - SLVT share
     - at most 35%
     - 7.7%
     - 9.6%
   * - Static IR drop
     - 2%
     - 1.25%
     - 0.56%
   * - Die area, outline
     - at most 63,000 um2
     - 62,818 um2
     - 62,818 um2, the same outline
   * - Abstract against release 1.1
     - size and every pin shape equal
     -
     - equal (byte-identical LEF)
   * - Register clock arrival against release 1.1
     - within 5 ps at SS and FF
     -
     - +2.3 ps worst (core_clk), -4.75 ps worst (scan_clk)

The spares (880 free in 55 groups) are all free and in their groups, the scan chains (14,459 flops) shift through
the final netlist, the control outputs are known after reset, and the views pass their checks and the integration
trial with its fault cases.

Not checked or open
-------------------

- The saving rests on the macros' typical-only views, which charge every clock edge (``doc/integration.rst``, section
  Power). No compiled memory with its own clock gating was available to compare.
- The scan_clk arrival at FF is 4.75 ps early against a limit of 5 ps. The lanes' balance, which sets the extremes in
  shift mode, moves in whole delay cells, so a later change of the lane trees can move it past the limit.
- The estimator's idle registers are not gated (at most 4.2 mW).
- The chains are stitched anew, so release 1.1's test patterns do not apply. No ATPG was run.
- The store read path from the banks lost up to 92 ps of its setup margin at SS (still 165.9 ps or more), and its
  cause in the placement was not traced.
- The DRC windows: see the DRC coverage below.

DRC coverage
------------

The sign-off's drc check of H2 ran on 134 of the 667 windows with no marker outside the stock rules. Further draws
(``signoff run --only drc --seed N``, each in its own folder) ran on a build of the same layout, whose database, GDS,
netlist and SPEF equal H2's by the manifest, and reported no marker either. ``make drc-coverage`` gives the union:

.. code-block:: text

   build/signoff/sl_resync: 134 clips, 134 windows, 134 new, union 134
   seed 1: 134 clips, 133 windows, 70 new, union 204
   seed 2: 134 clips, 134 windows, 53 new, union 257
   seed 3: 134 clips, 134 windows, 33 new, union 290
   seed 4: 134 clips, 134 windows, 20 new, union 310
   seed 5: 134 clips, 134 windows, 20 new, union 330
   seed 6: 134 clips, 134 windows, 18 new, union 348
   seed 7: 134 clips, 133 windows, 12 new, union 360
   seed 8: 134 clips, 134 windows, 11 new, union 371
   union: 371 of 667 windows (23 x 29)

The other 296 windows were not checked on release 2.0. The draws repeat windows, and the last ones added 11 and 12.
