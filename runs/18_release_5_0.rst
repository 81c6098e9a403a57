Release 5.0: area recovery of sl_resync_b8
==========================================

Release 5.0 puts sl_resync_b8 on a die of 207.36 x 270.00 um (55,987 um2, 1.3:1, long edges west and east) for the
second modem's top level, against release 4.0's 220.32 x 285.12 um (62,818 um2): 10.9% less. The RTL, the netlist,
the function and the pin order are release 4.0's; the floorplan, the pin positions and the layout are new (run C7).
sl_resync stays at release 3.0. The figures below come from the build of the main checkout on commit 921229e unless
another run or commit is named; release 4.0's from its layout B1 (``runs/16_b8_layout.rst`` and
``runs/17_release_4_0.rst``), read again with the same scripts where this record says so.

Start
-----

The locked limits were copied on commit cc0a7f1 (the die goal of ``signoff/sl_resync_b8.limits.toml`` becomes
56,000 um2; every other limit is release 4.0's), and ``signoff lock`` passed. ``signoff run --only
lock,design,bench`` passed for both levels on that commit: lock 3 of 3, design 14 of 14 and bench 20 of 20 items for
each, the bench in 75 s (sl_resync) and 79 s (sl_resync_b8).

No file under ``rtl/``, ``designs/``, ``models/``, ``tb/`` or ``constraints/``, nor ``design.json``, changed from
release 4.0's commit aef30b7, so no RTL change needed a reason. The scripts that both levels share changed
(``flow/floorplan.tcl``, ``flow/settings.tcl``, ``flow/cts.tcl``, ``flow/eco.tcl`` and the clock-tree hook); each
change is taken only by the derivative's settings. ``make all`` and ``make handoff-compare`` for sl_resync rebuilt
release 3.0's layout on those scripts (commit ce7dd4e) equal to ``handoff/manifest.txt``: database, GDS, netlist and
the three SPEF files the same (``CHECK handoff_compare PASS files=6``).

Floorplan
---------

The outline is the architecture's row of 265.68 um: core 203.040 x 265.680 um, height over width 1.3085. Its
derivation, the zones, the east groups, the columns, the pins by rule and the count of nets across the store zone
are in the floorplan document (``doc/floorplan.rst``, section Release 5.0 outline of sl_resync_b8). The count (1,086
nets across the whole zone, 295 and 277 across its east and west parts) fits over the banks on M6 in both of review
A1's layouts and leaves a north strip a least height of about 4.3 um, so it does not choose between them. Both were
placed and globally routed from the same netlist:

.. list-table:: Layouts of release 5.0
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Result
   * - C1
     - adb47c1
     - long columns at full height with two corridors; routed and signed off
     - placement -16.3 ps (27 endpoints); routed, the sign-off failed only hold in shift by 1.3 ps on
       ``pkt_out_ready`` to ``u_report.out_data_q[2]`` (and the record, not yet written); 1,577 hold cells; core
       insertion 327.6 ps, skew 45.1 ps
   * - C2
     - adb47c1 with ``long_columns south``
     - long columns flush south under a 9.36 um north strip; routed at four threads, not kept
     - placement -139.9 ps (169 endpoints); 428 crowded gcell edges after repair against C1's 307; the flow's routed
       setup -4.7 ps
   * - C3
     - 97a7be1 with the tree's gate copies
     - C1 with the tree builder allowed to copy clock gates (the balance of the scheduler's gated branches)
     - 1,260 hold cells; core insertion 309.4 ps, skew 34.5 ps; setup +13.4 ps (``make stage-timing STAGE=8_final``);
       the pocket's port registers 1.0 ps before the port mean at SS; 352 copies of the 73 clock gates
   * - C4
     - ce7dd4e
     - C3 with the pocket's port-register clock nets delayed by the ECO stage (review A2); not kept
     - sign-off: every check passed but the record, setup +2.3 ps at SS, 1,299 hold cells, 322.2 ps insertion; ``make
       equiv-final`` gave no proof (below)
   * - C5
     - a8bd047
     - C1 with C4's ECO delays, clock gates single; not kept
     - sign-off: hold in shift at FF missed by 0.7 ps on two pocket inputs; setup +11.5 ps (``make stage-timing``)
   * - C6
     - a8bd047 with the ECO stage's constraints read again after the delays
     - C5 timed against the moved mean; not kept
     - hold +9.8 ps in shift at FF, setup +0.8 ps at SS (``make stage-timing``)
   * - C7
     - 921229e
     - C1 with the ECO stage's last hold step timing the inputs in both modes against the mean read again
     - the release: see below

C1 is taken over C2 (floorplan document, table Full-height columns against a north strip). C3 was built twice, at
four threads from C1's placement and at eight threads from an empty folder, with the same DEF; so were C5 (in a
second checkout and in the main one) and C7 (from C1's routed database at seven threads and from an empty folder).
C4 to C6 are review A2's attempts (section Review A2); C7 keeps C1's placement, tree and routing and differs in the
ECO stage alone.

C3 and C4 were not kept. With the tree's copies of clock gates, ``make equiv-final`` on C4 ended without a proof
(exit 2): the checker found no partner for the copies' latches and for 745 registers behind them, and left 370
points uncompared. Letting paired registers take copies of a gate, reading library gates as enables, and the weaker
mode that compares only after a few cycles each gave no proof either (five further runs of the checker on C4's netlist), and
the sign-off's own equivalence check passing on C4 does not stand in for it. Each copy's latch powers up on its own,
so the copies are not one state with the RTL's gate from the first cycle. From C5 on the gates stay single and the
final netlist proves equal again, at the price of C3's fewer hold cells and 22 ps less insertion (below).

C1 is taken over C2 (floorplan document, table Full-height columns against a north strip). C3 was built twice, at
four threads from C1's placement and at eight threads from an empty folder, with the same DEF.

Store read path
---------------

Every one of the 16 bank halves is positive at the first placement, after the tree and routed (worst bit of each
half, func, SS, 800 ps; ``make stage-timing``):

.. list-table:: Worst bit of each bank half's read path (ps)
   :header-rows: 1

   * - Bank, half
     - Placement (C1 and C7)
     - Clock tree (C1 and C7)
     - Routed (C7)
   * - 0, 0 / 0, 1
     - +164.6 / +170.9
     - +178.9 / +185.5
     - +151.3 / +159.2
   * - 1, 0 / 1, 1
     - +161.1 / +222.1
     - +201.2 / +212.4
     - +152.1 / +146.7
   * - 2, 0 / 2, 1
     - +218.0 / +261.3
     - +174.7 / +170.7
     - +146.8 / +143.2
   * - 3, 0 / 3, 1
     - +199.9 / +208.5
     - +194.2 / +203.2
     - +162.1 / +216.1
   * - 4, 0 / 4, 1
     - +196.0 / +78.8
     - +217.1 / +114.3
     - +146.6 / +109.4
   * - 5, 0 / 5, 1
     - +93.3 / +88.7
     - +79.4 / +74.6
     - +115.7 / +111.3
   * - 6, 0 / 6, 1
     - +93.5 / +126.8
     - +78.5 / +141.6
     - +111.9 / +124.3
   * - 7, 0 / 7, 1
     - +138.8 / +134.9
     - +157.3 / +153.3
     - +148.1 / +142.5
   * - Worst
     - +78.8 (4, 1)
     - +74.6 (5, 1)
     - +109.4 (4, 1)

Release 4.0's worst halves were +112.6, +73.4 and +111.4 ps. C7's placement and tree are C1's, since the ECO
stage is the first that differs.

Clock
-----

The trunk runs as the floorplan document plans it: from the root beside core_clk (x = 201.7 um, y = 135.3 um) to the
pair's channel (125.2, 127.7), north in the channel to the upper corridor (125.3, 187.7) and west along it into the
pocket (leaf buffers at 82.1, 182.0 and 69.4, 204.9 um); the branch to the scheduler leaves it in the channel at the
lower corridor (102.4, 91.5).

.. list-table:: Clock bars, ``make check-clock-tree`` and ``make check-gray-bus`` (ps)
   :header-rows: 1

   * - Bar
     - Limit
     - C7
     - Release 4.0 (B1)
   * - Core insertion and skew at every flop and macro clock pin, gated ones included, SS
     - 350 and 80
     - 327.6 and 45.1
     - 342.4 and 41.4
   * - The same at FF
     - 350 and 80
     - 212.8 and 37.1
     - 221.9 and 31.1
   * - Lane trees, worst lane, SS
     - 250 and 80
     - 161.0 and 5.7
     - 142.1 and 10.8
   * - Gray buses, worst, SS
     - 700, spread under 150
     - 209, 16
     - 208.7, 14.3
   * - Port registers against the mean clock arrival (sign-off)
     - 40
     - 11.4
     - 21.9
   * - Clock pin slew at TT (sign-off)
     - 60
     - 29.7
     - 31.0
   * - SLVT share of the final cells (``make check-slvt``)
     - 35%
     - 15.2% of 76,438
     - 15.8% of 77,044
   * - Spares (``make check-spares``)
     - free, in groups
     - 928 free in 58 groups
     - 928 free in 58 groups
   * - Scan chains shifted through the final netlist (``make check-scan-shift``)
     - every chain
     - passed
     - passed

C7's tree is C1's. C3, with the gate copies, had 309.4 ps, and C4 and C5, with the pocket's leaf buffers, 322.2 and
331.7 ps. The latest lane tree is lane 1's at 161.0 ps (release 4.0: lane 0's at 142.1 ps).

Review A2: the pocket's port registers
--------------------------------------

The port budgets count from the mean clock arrival at the 276 port registers, of which 134 (those of pkt_in and
pkt_out) stand in the pocket. ``make stage-timing`` gives the mean arrival at the pocket's port registers against the
mean at all of them, and the slack of ``pkt_out_ready`` to the L1 output registers (``u_report.out_data_q``):

.. list-table:: Pocket against the port mean, and pkt_out_ready setup (ps, func, 800 ps)
   :header-rows: 1

   * - Layout
     - Pocket offset SS, FF
     - pkt_out_ready setup SS, FF
   * - Release 4.0 (B1) at the first tree
     - +2.7, +2.2
     - +38.9, +149.6
   * - C1 (and C5, C6, C7) at the first tree
     - +4.6, +3.8
     - +4.9, +117.7
   * - Release 4.0 (B1) routed
     - +5.2, +3.3
     - +14.2, +144.5
   * - C1 routed
     - -0.1, not timed
     - +24.5, not timed
   * - C4 routed (gate copies, all pocket nets delayed by LVT buffers)
     - +15.7, +8.3
     - -7.6 (first try), not timed
   * - C4 routed (gate copies, SLVT buffers, nets with most hold slack first)
     - +6.1, +3.6
     - +9.3, +139.4
   * - C5 routed (single gates, C4's delays)
     - +5.8, not timed
     - +11.5, not timed
   * - C6 routed (C5, constraints read again after the delays)
     - +5.7, not timed
     - +0.9, not timed
   * - C7 routed (the release: no delays)
     - -0.1, 0.0
     - +9.5, +140.3

At the first tree the pocket came no earlier than in release 4.0, as review A2 asks, and ``pkt_out_ready`` was timed
at SS and FF there (the table). Routed, the pocket came 5.3 ps earlier against the mean at SS than in release 4.0
(C1). The ECO stage was given a step that delays the clock nets of the pocket's port registers until they are no
earlier than release 4.0's routed figure at both corners (``pocket_arrival_reference`` in ``flow/settings.tcl``), and
three layouts were made with it:

- C4, with all 22 nets on an LVT BUFx2, overshot (+15.7 ps) and left -7.6 ps of setup on ``pkt_out_ready``; with SLVT
  buffers on 18 of the nets, those whose registers had most hold slack first, it met the offset and kept +2.3 ps of
  setup at the sign-off, on the input ``pkt_in_data[23]``.
- C5, the same step without the gate copies, met the offset and missed hold in shift at FF by 0.7 ps on
  ``pkt_in_data[40]`` and ``pkt_out_ready`` at the sign-off, where the ECO stage had timed them with over 5 ps.
- C6 found the cause: the port budgets count from the register nearest the mean arrival as the constraints are read,
  and the delays move that mean by about 3 ps, so the ECO stage had timed the ports against the old mean. With the
  constraints read again after the delays, the stage repaired the inputs' hold (+9.8 ps in shift at FF), and the
  pocket's inputs were left +0.8 ps of setup at SS (``pkt_out_ready`` +0.9 ps), too little to release on.

Every attempt pays for the offset on the pocket's own inputs. Their budgets count from the mean in both modes, and the
minimum input delay is 0 from the mean scan clock arrival, so a pocket clock later by d takes about d/2 of their hold
in shift while it gives d/2 of setup; the hold repair then puts delay cells on the inputs, and those cells cost two to
three times as much at SS as they bring at FF. Review A2 foresaw the setup side only. The release (C7) therefore has
no delays: its pocket comes 5.3 ps earlier against the mean than release 4.0's at SS and 3.3 ps at FF, and
``pkt_out_ready`` keeps +9.5 ps of setup at SS against release 4.0's +14.2 ps. That loss comes from the hold repair
on the ready's 67 loads in shift, not from the clock: C1, with the same clock and a repair that timed shift mode
against the old mean, had +24.5 ps there and missed hold by 1.3 ps. The rule itself is
open (section Open). The step stays in ``flow/eco.tcl`` and a level takes it by setting
``pocket_arrival_reference``.

Hold cells
----------

.. list-table:: Hold cells by cause, ``make hold-report`` (cells)
   :header-rows: 1

   * - Cause
     - C1
     - C3
     - C4
     - C5
     - C7
   * - Scan hops
     - 249
     - 150
     - 159
     - 259
     - 249
   * - Data between registers
     - 347
     - 224
     - 224
     - 347
     - 347
   * - Clock-domain crossings
     - 120
     - 114
     - 114
     - 120
     - 120
   * - Ports
     - 523
     - 499
     - 529
     - 526
     - 525
   * - Macros
     - 338
     - 273
     - 273
     - 338
     - 338
   * - Total
     - 1,577
     - 1,260
     - 1,299
     - 1,590
     - 1,579

Release 4.0 had 2,046, of which 471 more than release 3.0 on data paths, at the scheduler's gated copies whose
branches part near the root. The shorter routes of the new floorplan took the total to 1,577 (C1) and 1,579 in the
release (C7), whose last hold step added two. The balance of the gated branches was tried in C3 by letting the tree builder copy each
clock gate near its registers (the copies are not limited to the scheduler's gates): the data paths fell from 347 to
224 cells and the scan hops from 249 to 150, 1,260 in all, but C3 was not kept (section Floorplan).

Timing
------

The sign-off's timing of C7 (``signoff run signoff/sl_resync_b8.toml --only
size,placement,power,slack,routing,constrained,exceptions,clocks,electrical --record`` on the main build, every check
passing; the whole sign-off is ``make signoff``'s, section Hand-off and releases) at 800 ps, with the scan flops, the
clock gates, the 5% derates and the uncertainty in:

.. list-table:: Sign-off slack of C7 against release 4.0's B1 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, C7
     - Hold, C7
     - Setup, B1
     - Hold, B1
   * - func, SS
     - +12.3
     - +22.8
     - +15.9
     - +22.6
   * - func, TT
     - +98.9
     - +15.1
     - +102.5
     - +15.6
   * - func, FF
     - +140.3
     - +6.7
     - +144.3
     - +6.7
   * - shift, SS
     - +6,316.6
     - +9.5
     - +6,411.9
     - +13.2
   * - shift, TT
     - +6,489.0
     - +6.7
     - +6,525.1
     - +13.3
   * - shift, FF
     - +6,576.0
     - +4.1
     - +6,584.8
     - +5.2

The worst setup path is review A2's, ``pkt_out_ready`` to ``u_report.out_data_q[53]`` (+12.3 ps at SS), and the
worst hold is the same input in shift at FF to ``u_report.out_data_q[32]`` (+4.1 ps), both set by the ready's 67 loads
between its hold in shift and its setup at SS (section Review A2). In func mode the worst hold is
``u_sched.g_staging[0].place_q[243]`` to ``u_sched.next_q[243]`` at FF (+6.7 ps). ``scan_in[2]`` keeps +27.8 ps of
hold in shift at FF (release 4.0: +16.7 ps), and the least of the scan inputs is ``scan_in[1]`` at +9.0 ps
(``scripts/period_timing.tcl`` in shift mode at FF on the final layout and its extraction). At 941 ps (``signoff run signoff/sl_resync_b8_941ps.toml --only timing`` on the main build of C7) setup
is +153.3 ps and hold +4.1 ps, every mode and corner passing; its sdc check fails on the period, which the limits name
as 800 ps, as that configuration says.

The ECO stage repaired the routed database on its extraction: 84 hold buffers, and in its last hold step, with both
modes' constraints read again, one buffer each before two pocket inputs that the first repair had timed against the
old mean; no violation was left for a further round (the flow's own figures: +5.9 ps of setup and +2.1 ps of hold).

Power and IR drop
-----------------

The sign-off's power check simulates the workload at 800 ps (177.3 us, func, TT) and gives 75.5 mW against the goal
of 95 mW:

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Figure
     - Release 5.0 (C7)
     - Release 4.0 (B1)
   * - Total
     - 75.51
     - 75.61
   * - Clock (tree and the flops' clock pins)
     - 5.43
     - 5.55
   * - Sequential
     - 10.62
     - 10.65
   * - Combinational
     - 2.92
     - 2.87
   * - Macros (the locked estimates of 52.8 mW and the macro pins)
     - 56.54
     - 56.54
   * - Leakage (TT)
     - 1.98
     - 1.99

The shorter clock routes take 0.12 mW off the clock; the rest is within 0.05 mW. C4, with the tree's copies of clock
gates, drew 77.1 mW, 1.7 mW more on the clock. The figures rest on the macros' typical-only views.

The static IR drop (``signoff run --only ir`` on the main build of C7, ideal supplies on the 19 M9 pin shapes of each
net) is 1.06% on VDD and 1.07% on VSS (release 4.0: 1.01%), both worst at the tree buffer
``clkbuf_3_1__f__017489_`` in the pair's channel at x = 125.8, y = 187.7 um, where the trunk turns west into the upper
corridor. In the east zone, whose cells stand at about 57% of its boxes, the worst is 0.55% on VDD and 0.57% on VSS,
at x = 168.7, y = 162.3 um beside the peer-state macros (the sign-off's ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, read for x above 160.846 um).

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make equiv-final LEVEL=sl_resync_b8``
     - complete proof that the final netlist equals the RTL with scan_en and scan_mode at 0, on C5 and on C7; on C4, with the tree's copies of clock gates, no proof (section Floorplan)
   * - ``make bench-compare-3.0``
     - 24 runs equal to release 3.0's RTL at every output port in every core cycle, at 0.800 and 0.941 ns, in 58 s;
       the fault case fails on the one-step rule's exit and on fft_out_data, as it must
   * - ``make formal-store-equal`` and ``-faults``
     - complete proof, 21 covers reached, 216 s; both fault cases fail ``data_equal`` (142 s)
   * - ``make formal-store-equal-mutants``
     - both store survivors of release 4.0 found: the read-back enable stuck at 0 at step 15 and ``read_ready_q`` stuck
       at 1 at step 25, with the fault search bounded at 26 steps (35 min 40 s on two CPUs). The depth follows from
       the failing trace: three writes of word 0 ten cycles apart, reads that keep a stale read-back, and a flush of it
       (``doc/verification.rst``, section Coverage and mutants of the derivative). The miss listed at release 4.0 is
       resolved
   * - Sign-off coverage and mutants
     - 97.3% lines, 96.6% branches; 28 of 30 mutants caught (the other two proved equivalent) and 19 of 20 control
       mutants
   * - Sign-off's RTL and netlist checks (C4's run)
     - the final netlist equals the synthesized one at all 15,148 registers, 154 outputs and 2,852 macro inputs; against
       the RTL, 14,092 of 15,148 registers' next states are proved and 64 random runs of 20,000 cycles show no
       difference for the rest

The RTL is release 4.0's, so the function checks were run once on this release's commits (bench, store proof and
mutants on the working tree of 6e113f2, whose RTL is aef30b7's) and the netlist checks on the layouts; ``make
signoff`` runs them all again (section Hand-off and releases).

Abstract and integration
------------------------

``make abstract-compare LEVEL=sl_resync_b8`` compares C7's abstract with release 4.0's: the size changes from
220.32 x 285.12 to 207.36 x 270.00 um, and each of the 398 signal pins is listed with its old and new position
(``build/sl_resync_b8/checks/abstract_compare.log``); sides (92 west, 118 east, 52 south, 134 north), the order
along each side, the layers and the pin shapes are equal, and the obstruction still covers the whole block on each of
its 15 layers. The supply pins are 483 shapes against 488, as the straps follow the die. Its six fault cases (a pin
on another side, two pins swapped, another layer, a wider pin, a short obstruction, another cell name) each fail the
comparison.

``make integration-trial LEVEL=sl_resync_b8`` on C7's views at 800 ps passes every interface in both modes at SS and
FF, and its fault cases find all seven faults; the L1 inputs keep 13.6 ps of setup and the L1 outputs 8.9 ps of hold
in shift (release 4.0: 21.7 and 18.5 ps). ``make check-clock-arrival`` reports core_clk 16.2 ps (SS) and 10.9 ps (FF)
earlier at the registers than in release 4.0, and scan_clk 43.2 and 6.8 ps later. The integration notes give the new
outline, the pin positions and these arrivals (``doc/integration.rst``, section Release 5.0 of sl_resync_b8). The
sign-off's port registers stand within 11.4 ps of their mean arrival (release 4.0: 21.9 ps).

Hand-off and releases
---------------------

Views in ``handoff/release_5.0`` (LEF, Liberty for each mode at SS, TT and FF at 800 ps written one corner a
session, the two SDC files, the PHY lane view and its two models, the manifest of the GDS, the netlist and the three
SPEF files, and the stream dates), made by ``make handoff LEVEL=sl_resync_b8`` from the main build of C7 and committed
in ba00402; the sign-off's rebuilt check holds the build to them.

``make signoff`` (both levels side by side, each from an empty build folder, their sign-off runs under one lock)
was run whole from a fresh clone of e0c9870 with ``SIGNOFF_FLAGS_sl_resync_b8=--release``, so that the derivative's
sign-off run is ``signoff run signoff/sl_resync_b8.toml --release``. It took 109 min 34 s and gave:

- sl_resync_b8: SIGNOFF PASS with the release bars, 30 checks passed and nothing open (lock and record compared), and
  all 29 of the project's own steps; the rebuilt layout equal to ``handoff/release_5.0/manifest.txt``.
- sl_resync: SIGNOFF PASS, 30 checks, and all 29 own steps; release 3.0's layout L10 rebuilt on release 5.0's scripts
  equal to ``handoff/manifest.txt``, so release 3.0 stays signed off and its build unchanged.

A clean clone of 001daee (the release commit with RELEASE_COMMIT_5.0 set) passed ``.ci/run``: 14 passed, 0 failed,
the derivative's placement and floorplan check on the new outline and its fault case among them.

``make release-5.0`` (RELEASE_COMMIT_5.0 = e0c9870, set in 001daee) rebuilt that commit from an empty folder into
``build/release_5.0/sl_resync_b8`` equal to ``handoff/release_5.0`` (database, GDS, netlist and three SPEF files the
same, 21 min 39 s on one CPU). ``make release-4.0`` rebuilt release 4.0 from an empty
folder equal to its manifest (database, GDS, netlist and three SPEF files the same, 739 s on two CPUs), and ``make
release-3.0``, ``release-2.0``, ``release-1.1`` and ``release-1.0`` found their builds, made again by make from their
commits' sources (each stage's stamp unchanged since the last session's rebuilds), equal to their manifests.

The DRC sample of C7 is the sign-off's own draw in ``make signoff``; no further draws were made on this layout.

Before and after
----------------

.. list-table:: Release 5.0 against release 4.0
   :header-rows: 1

   * - Figure
     - Release 5.0 (C7)
     - Release 4.0 (B1)
   * - Die
     - 207.36 x 270.00 um, 55,987 um2
     - 220.32 x 285.12 um, 62,818 um2
   * - Core, cells and macros over the core
     - 203.04 x 265.68 um, 65.4%
     - 216.00 x 280.80 um, 58.2%
   * - Standard cells at the sign-off, cell area
     - 76,438, 11,960 um2
     - 77,044, 11,973 um2
   * - Wire length
     - 833,104 um
     - 843,465 um
   * - Setup, SS, func
     - +12.3 ps
     - +15.9 ps
   * - Hold, worst (shift, FF)
     - +4.1 ps
     - +5.2 ps
   * - Setup at 941 ps, SS
     - +153.3 ps
     - +156.9 ps
   * - Core insertion and skew, SS
     - 327.6 and 45.1 ps
     - 342.4 and 41.4 ps
   * - Worst bank half, placement, tree, routed
     - +78.8, +74.6, +109.4 ps
     - +112.6, +73.4, +111.4 ps
   * - Hold cells
     - 1,579
     - 2,046
   * - Pocket's port registers against the port mean, SS
     - -0.1 ps
     - +5.2 ps
   * - Port registers against the mean, sign-off
     - 11.4 ps
     - 21.9 ps
   * - SLVT share
     - 15.2%
     - 15.8%
   * - Power at the workload
     - 75.5 mW
     - 75.6 mW
   * - IR drop, worst rail
     - 1.07%
     - 1.01%
   * - core_clk register arrival against release 4.0, SS
     - 16.2 ps earlier
     -
   * - Store survivors found by the proof's fault search
     - 2 of 2 (26 steps)
     - 1 of 2 (20 steps)

Open
----

- Review A2's rule, the pocket's port registers no earlier against the port mean than in release 4.0: they come 5.3 ps
  (SS) and 3.3 ps (FF) earlier routed, after three layouts with delayed pocket leaves (C4 to C6), each of which met
  the offset and paid on the pocket's inputs (section Review A2). ``pkt_out_ready`` keeps +9.5 ps on ``make
  stage-timing`` and +12.3 ps at the sign-off against release 4.0's +15.9 ps.
- The balance of the scheduler's gated branches by copies of clock gates (C3) took 317 hold cells and 18 ps of
  insertion off, and was not kept, because the final netlist's equivalence with the RTL could not then be proved.
- core_clk reaches the registers 16.2 ps earlier than in release 4.0 at SS, and scan_clk 43.2 ps later: a top level
  closed on release 4.0's views must be timed again.
- The L1 interface keeps less than in release 4.0 in the integration trial (13.6 ps of setup on the inputs, 8.9 ps of
  hold in shift on the outputs).
- The DRC sample: the sign-off's own draw on C7 only.
- From release 4.0 and earlier, still open: synthesis misses its estimate by 38 ps on the estimator (the layout
  closes it); the locked testbench compares no data through the store's pair buffer, bypass or read-back; the store
  proof holds test_en at 0; the sign-off's RTL comparison leaves the next state of 1,056 of 15,148 registers to random
  cycles; typical-only SRAM views; no ATPG; matched delay cells on the Gray pointer bits; integration only in the
  project's trial; the 0.14 ns overflow margin; the estimator not clock gated (``doc/release_notes.rst``).
