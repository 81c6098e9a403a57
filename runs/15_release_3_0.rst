Release 3.0: the 1.25 GHz speed grade
======================================

Run L10 is release 3.0, a new layout of the block with CORE_CLK at 800 ps at the outline, pins and pin order of release
2.0. ``make signoff`` built it from an empty build folder on commit 017bc0b and gave SIGNOFF PASS (29 checks), with
the figures recorded in ``runs/signoff.csv``. Of the project's own 28 steps 27 passed; the 28th, the fault case of the
comparison with release 2.0, failed because its patch no longer applied to the changed top, and passes alone on the
same build with the patch written again (commit b0f38e1). ``signoff run --release`` then passed on commit 8a1355f with nothing open (30 checks, the record compared). The layouts before it, L1 to L9, are in
:doc:`14_release_3_0_layout`. The rebuild equals L10 as the hand-off manifest lists it (same GDS,
netlist and SPEF, ``make handoff-compare`` in the run).

The change follows the measurement of release 2.0 at 800 ps (:doc:`13_release_2_0_at_800ps`): setup failed only at SS
in func mode, by 94.4 ps on 1,313 endpoints, on logic depth in the estimator and the correction pipe, the AGC, the
scheduler and the packet parser, and on the gain outputs and both ready inputs at the ports.

RTL
---

Every change keeps the number of cycles of every result and every output cycle. Each commit names the 800 ps path of
the measurement that is its reason, and the unit documents describe the new structure with the synthesis figures.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Unit
     - Change
     - Path of the measurement
   * - Estimator
     - two register copies of the CORDIC pass flag per stage, stage 1 without input select, Kogge-Stone
       add-subtract (8bf2679, 4bc6fc6); ``k_centre`` selected in cycle 2 into ``k_centre3`` (b3029a7); Kogge-Stone
       carries for ``freq_error16`` (e856e5d); the four entry gates enabled from registered decodes of the push and
       preparation pointers, with their invariants proved in the peer bypass job (06444be, e088dd2)
     - stage_second[1] to stage_y, -93.9 ps; elem3_index to correction4, -94.4 ps; error_low15 to freq_error16,
       -92.6 ps; push_ptr[0] to the entry gates, -15.1 to -29.1 ps at the latches
   * - Correction pipe
     - the window's antenna select and shift registered a stage ahead and the taps registered (5a270aa); copies of
       the NCO's cosine and sine and of the filter output per load group (ac82dd6); cosine and sine as radix-4 digits
       (e40d034); coefficient copies (2ebd845); the NCO index registered for both reads (f4bfe62)
     - select_q to the filter, -89.3 ps; cosine to the derotator, -86.5 ps
   * - AGC
     - the instant register rotates by one antenna a cycle, so the squarers need no antenna select; carry-save power
       sum into a prefix adder (92efffc); the gain outputs and strobe from registers on the ungated clock (7d42333)
     - s0_antenna_q to s1, -87.1 ps; s1_q_ll_q to s2_power_q, -70.6 ps; agc_gain1[0], -49.1 ps
   * - Scheduler
     - ``written_count`` from the deskew's own copy of the instant counter, and ``due_q`` and ``late_q`` from the sign
       of a carry tree (c12cd56)
     - next_count_q to late_q and due_q, -56.2 ps
   * - Packet parser
     - the DMRS mask check as a count, the saturated error count formed from the register alone (be2fccf)
     - in_data_q[45] to pkt_errors[6], -49.3 ps
   * - Ports
     - a copy of the core reset synchronizer's last stage per interface (58a4780); fft_out_ready and pkt_out_ready
       as the last select over next states formed without them (8e95f69, 458d136)
     - dmrs_in_ready, +4.9 ps flat and -37.5 ps in the trial; fft_out_ready -80.6 ps; pkt_out_ready -77.7 ps
   * - Symbol store
     - the read select's AND-OR by the floorplan's column pairs, banks 0 to 5, 6 to 9 and 10 to 15 (27d615d)
     - the store read path, bank 2 +24.4 ps with up to six cells a path (review G4)

Two changes of the plan were tried and not kept, because the synthesis measured no gain: record2 retimed into
``u_freq`` with registered Booth digits (-147.7 against -147.9 ps with the multipliers alone timed at 500 ps), and
parallel-prefix pair sums in the correction filter (missed by 155 to 163 ps against 106 to 123 ps for the plain sum,
held alone to 250 ps). The u_slope and u_freq multipliers are the estimator's worst paths in release 3.0.

Function
--------

``make bench-compare-2.0`` runs every run of the design's list and of the extra bench on release 2.0's RTL and on
release 3.0's, at 0.800 and 0.941 ns, and compares every output port in every core cycle: all 24 runs are equal
(12 runs at two periods, a held run once; in ``make signoff`` on 017bc0b and on each unit's branch before it
was merged). Its fault case, fft_out_valid registered once more, fails in the twelve runs with passes, each first on
fft_out_valid. ``make bench-periods`` passed all 26 runs on the final RTL (commit e088dd2, same RTL), and the
sign-off's bench, gate-level, coverage and mutant checks passed at 800 ps. The peer bypass proof was run again, since
the estimator changed, and proves every job, the registered gate decodes' invariants included; its fault cases fail.

The sign-off's coverage and mutant checks in the run give 97.1% of lines (2,208 of 2,273) and 96.5% of branches
(1,060 of 1,098), against 97.0% and 96.6% for release 2.0, and 28 of 30 mutants (93.3%) and 20 of 20 in control logic,
against 29 of 30 and 20 of 20. Two branch points that the rewrites made are not reached, and the new survivor, the
reset term of the output FIFO's entry 7 clock gate stuck at 0, cannot change a port: the entry's word has no reset and
is written before it is read (:doc:`../doc/verification`, section Release 3.0 figures). The testbench is locked, so
both are listed, with the proof that would settle the survivor, and nothing in the design changed for them.

Layout
------

L10 holds release 2.0's core, 216.000 x 280.800 um, and die, 220.32 x 285.12 um (62,818 um2), and its macros, bank
columns, pins and pin order; the abstract is byte for byte release 2.0's (``make abstract-compare``: 398 pins, 488
shapes, the obstructions unchanged). Units are placed in their zones by the loads that their cells drive, the store
read select by rule (each column pair's AND-OR in its channel, the final OR and the 128 read registers in the middle
channel), and the 154 output registers with their selects at their pins. The macro clock gates stand at their leaf
positions as in release 2.0. The chains are stitched anew after the tree, each walking the tree nearest branch first: 14,811 flops on eight
chains, 3,518 or 3,519 on each core chain and 184 on each lane chain, with CTRL[2] (``u_pkt_rx.cfg[28]``) on chain 0
like every other register; ``make check-scan-shift`` shifts a pattern through all eight in the final netlist and
passed in the run.
The ECO stage repairs setup and hold on the extracted layout and gives a scan hop off a held pointer net its own delay
cell (:doc:`../doc/floorplan`).

Synthesis at 800 ps gives 63,816 cells, 14,838 of them registers, 12.0% SLVT. No cell was made SLVT by hand: the
synthesis and the layout's repairs chose the threshold voltage, and the final layout has 26.8% SLVT cells against the
35% bar (9.6% in release 2.0). Leakage at SS is 1.55 mW for the logic (0.43 sequential, 1.05 combinational, 0.07 clock
tree) and 4.39 mW with the macros, against 0.62 and 3.46 mW in release 2.0 (``make leakage``).

Timing
------

.. list-table:: Sign-off timing of release 3.0 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup at 800 ps
     - Hold
   * - func, SS
     - +5.4
     - +23.2
   * - func, TT
     - +94.4
     - +14.1
   * - func, FF
     - +143.6
     - +7.1
   * - shift, SS
     - +6,424
     - +23.2
   * - shift, TT
     - +6,537
     - +11.4
   * - shift, FF
     - +6,594
     - +0.3

The worst setup end is ``pkt_out_ready`` to ``u_report.out_data_q[55]`` (67 loads behind the last select), and the worst
hold end ``scan_in[2]`` to the first flop of chain 2 in shift mode at FF. Timed at 941 ps for the 1.0625 GHz modem
(``signoff run signoff/sl_resync_941ps.toml --only timing``, which fails its sdc check on the period alone), every
slack item passes: setup +146.4 ps at SS, +235.4 ps at TT and +284.6 ps at FF, hold as at 800 ps.

Hold cells are 1,826 (120.9 um2) against release 2.0's 1,761 (``make hold-report``: 422 scan hops, 623 data, 110
crossing, 400 port, 271 macro). The causes are in :doc:`14_release_3_0_layout` (section Hold cells by cause): the chains
in tree order took the scan hop cells down, and the scheduler's bank-to-bank copies, whose clock gates part high in
the tree, keep most of the data cells.

Clocks
------

CORE_CLK reaches its 14,167 flop and macro clock pins in 268.5 to 315.8 ps at SS (skew 47.3 ps) and 168.9 to 206.7 ps
at FF (37.7 ps), the gated ones included, against 350 and 80 ps. The lane trees reach 141.1 ps at most, with skew
12.4 ps at most. The Gray pointer buses take 204 ps at most with a spread of 19 ps at most (``make check-gray-bus``), against 700 and 150 ps. The sign-off's clock check finds the port registers within 19.1 ps of their mean
arrival, against 40 ps (5% of 800 ps). Against release 2.0's timing models the register arrival midway between the clock tree path arcs moved by -6.3 ps (SS) and -4.9 ps (FF) for core_clk and by -5.8 and +2.4 ps for scan_clk (``make check-clock-arrival``, reported and not held, since the 1.25 GHz top level is closed anew).

Store read path
---------------

.. list-table:: Store read path at SS, 800 ps, worst bit of each bank (ps; ``make stage-timing``)
   :header-rows: 1

   * - Stage
     - Worst bank
     - Banks 0 to 15
   * - Placement, estimated wires, ideal clocks
     - +196.1 (bank 14)
     - 200.0 203.5 272.5 253.7 243.4 246.4 252.2 246.2 243.9 249.1 199.5 196.9 203.7 207.2 196.1 202.4
   * - After the tree, estimated wires
     - +74.3 (bank 5)
     - 158.2 149.3 154.1 241.2 150.7 74.3 186.1 229.4 190.7 238.1 154.8 173.1 91.9 133.5 99.2 93.3
   * - Routed, the flow's extraction
     - +130.2 (bank 12)
     - 210.9 214.9 219.4 270.4 160.3 132.9 209.4 193.0 217.9 215.0 141.6 142.6 130.2 154.0 135.9 135.5

Every bank keeps positive slack from the first placement on (review G4), against +24.4 ps for release 2.0 at 800 ps
and the 92 ps that release 2.0 lost to release 1.1 in the select. The select is grouped by the floorplan's column
pairs in the RTL and placed by rule in the layout. The macros have typical-only views, so these are estimates.

Power
-----

The sign-off's power check simulates the workload run at 800 ps (177.3 us, func, TT) and gives 77.9 mW against the
goal of 95 mW and release 2.0's 73.7 mW at 941 ps. ``make power-breakdown`` splits it:

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Figure
     - Release 3.0, 800 ps
     - Release 2.0, 941 ps
   * - Total
     - 77.93
     - 73.73
   * - Clock (tree and the flops' clock pins)
     - 5.56
     - 4.61
   * - Sequential
     - 11.52
     - 8.63
   * - Combinational
     - 3.26
     - 2.92
   * - Macros (the locked estimates of 52.8 mW and the macro pins)
     - 57.59
     - 57.58 (the sum of the macro rows of :doc:`12_release_2_0`, section Power)
   * - Leakage (TT)
     - 3.12
     - 2.94

By unit the correction pipe takes 5.42 mW, the estimator 4.27, the symbol store 3.30 (2.68 of it macro pins), the
deskew unit 0.99, the scheduler 0.86 and the packet parser 0.71; the clock tree buffers take 5.44 mW and the repair
buffers 0.49. The logic's 25.1 mW (the instance table) against 20.9 mW in release 2.0 (its total less the locked
estimates) follows the clock (800 against 941 ps, 18% more edges), the added registers (14,838 against 14,486) and the
SLVT cells' leakage. The macro clock pins,
gated by their enables, stay at 0.04 mW a bank. The estimator is not gated by its own occupancy, since the goal
holds without it (review rule P2). The macro figures rest on typical-only views and the locked estimates, so power
and IR drop are estimates. The static IR drop is 1.30% (9.1 mV) on the worse rail, against 2%.

Integration
-----------

``make integration-trial`` ran on release 3.0's views at 800 ps, the period of their constraints, and passes every
interface in both modes at SS and FF (worst in ps, setup at SS and hold at FF in func mode): FFT inputs +103.4 and
+27.9, FFT outputs +172.1 and +39.3, L1 inputs +9.1 (pkt_out_ready) and +29.0, L1 outputs +74.4 and +32.7, gain
outputs +51.9 and +21.4, lane data +4,094.8 and +134.4. In shift mode at FF the least hold is +6.4 ps (agc_strobe),
+12.2 ps at scan_in and +9.5 ps at SYNC~. ``make integration-trial-faults`` finds all seven expected lines, the new
CORE_CLK period fault among them. The trial of release 2.0's views at 800 ps had failed five interfaces
(:doc:`13_release_2_0_at_800ps`). The L1 inputs keep the least setup slack, which the top level must not spend on
wire. The trial reads the block's port budgets from the mean register arrival, which lies 6.3 ps (SS) and 4.9 ps (FF)
earlier than release 2.0's for core_clk; the 1.25 GHz top level is closed against release 3.0's views.

DRC coverage
------------

The sign-off's DRC check draws 134 of the die's 667 windows of 10 um (23 x 29) and found no marker in the run of
``make signoff`` (besides the 100,199 markers of the 16 rules that stock blocks break too, which it does not judge).
``signoff run --only drc --seed N`` on the same layout, each in a folder of its own, drew more: seed 1 133 windows (77
new), seed 2 134 (61 new), each with no marker, for a union of 272 of 667 (``make drc-coverage DRC_SEEDS="1 2"``,
``build/sl_resync/reports/drc_coverage.txt``).

Not checked or open
-------------------

- The setup slack at SS (+5.4 ps) and the hold slack in shift mode at FF (+0.3 ps) meet the bar and leave no margin of
  their own.
- Hold cells are above release 2.0's; the scheduler's copies keep theirs.
- Two branch points of the new RTL are not reached by the locked testbench (section Function).
- The macros have typical-only views, so the store read path, the macro clock gates and the macro share of power and IR
  drop are estimates.
- The sign-off's DRC deck ran on 134 of the 667 windows of 10 um, and two further draws (seeds 1 and 2, ``make drc-coverage``) brought the union to 272, each with no marker. 395 windows were not checked on this layout (section DRC coverage).
- The estimator is not clock gated; the power goal holds without it.
