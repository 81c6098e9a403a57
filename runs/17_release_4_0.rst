Release 4.0: the derivative sl_resync_b8
========================================

Release 4.0 is sl_resync_b8, the block with its symbol store in eight fakeram7_256x256 macros, for the second
1.25 GHz modem. Its layout is run B1 (:doc:`16_b8_layout`), at release 3.0's outline, pins and pin order, with
CORE_CLK at 800 ps. ``make signoff-level LEVEL=sl_resync_b8``, the derivative's half of ``make signoff``, rebuilt B1
from an empty build folder on commit e47f43f, equal to ``handoff/release_4.0`` (GDS, netlist and SPEF), and gave
SIGNOFF PASS with 28 checks and all 29 of the project's own steps. The lock check found no locked set beside that
checkout and had nothing to compare; ``signoff lock`` passed on its own in the main checkout. The run wrote the
level's figures into ``runs/signoff.csv``. The same target for sl_resync, on commit bdfaa1b, rebuilt release 3.0's
layout L10 equal to ``handoff/manifest.txt``, gave SIGNOFF PASS (28 checks) with release 3.0's recorded figures
unchanged, and passed all 29 of its own steps. Release 3.0 therefore stays signed off on the scripts that build
both levels.

``signoff run signoff/sl_resync_b8.toml --release`` then passed on commit aef30b7 with nothing open (30 checks, lock
and record compared, on the build of the main checkout, rebuilt equal to the manifest), and ``make release-4.0``
(RELEASE_COMMIT_4.0 = aef30b7) rebuilt that commit into ``build/release_4.0/sl_resync_b8`` equal to
``handoff/release_4.0``: database, GDS, netlist and the three SPEF files the same.

Start
-----

With the locked set copied (commit 22d6f70) and the level added (469da05), ``signoff run
signoff/sl_resync_b8.toml --only lock,design,bench`` passed on the derivative's first store (lock 3 of 3, design 14
of 14, bench 20 of 20), and the same run of ``signoff/sl_resync.toml`` passed at once.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make formal-store-equal``
     - complete proof by induction that the store equals release 3.0's at rd_valid and rd_data in every cycle, 21
       covers reached, 180 s on three jobs; both fault cases fail (``make formal-store-equal-faults``)
   * - ``make bench-compare-3.0``
     - 24 runs equal to release 3.0's RTL at every output port in every core cycle, at 0.800 and 0.941 ns; the
       fault case fails on the one-step rule's exit and on fft_out_data
   * - ``make bench-periods LEVEL=sl_resync_b8``
     - 26 of 26 runs pass
   * - Sign-off coverage and mutants
     - 97.3% lines, 96.6% branches; 28 of 30 and 19 of 20 mutants. The store's two survivors are listed: the proof's
       fault search finds the read-back enable stuck at 0 and not ``read_ready_q`` stuck at 1, which the store's
       side-by-side bench finds
   * - Equivalence
     - ``make equiv`` (placed netlist) and ``make equiv-final`` (final netlist) prove the RTL equal with scan_en and
       scan_mode at 0; the sign-off's rtl check leaves 707 of 48,410 compare points to random cycles

The frame error run's exit 1 on release 2.0's RTL, which release 3.0's comparison noted, is release 2.0's
read-pointer rule of one step a lane clock firing 130 times at 0.800 ns; the comparison with release 3.0 fails on any
such exit and names its first message (``doc/verification.rst``, section The derivative sl_resync_b8).

Timing
------

.. list-table:: Sign-off slack of B1 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, 800 ps
     - Hold, 800 ps
     - Setup, 941 ps
   * - func, SS
     - +15.9
     - +22.6
     - +156.9
   * - func, TT
     - +102.5
     - +15.6
     - +243.5
   * - func, FF
     - +144.3
     - +6.7
     - +285.3
   * - shift, SS
     - +6,411.9
     - +13.2
     - +6,411.9
   * - shift, TT
     - +6,525.1
     - +13.3
     - +6,525.1
   * - shift, FF
     - +6,584.8
     - +5.2
     - +6,584.8

Release 3.0's two thin margins are wider on the derivative: pkt_out_ready to the L1 output registers keeps +15.9 ps
at SS (release 3.0: +5.4 ps), set by the 470 ps input budget and the ready's 67 loads, and scan_in[2] keeps +16.7 ps
of hold in shift at FF (release 3.0: +0.3 ps). The worst shift hold is now +5.2 ps, on the DMRS and packet data
inputs, set by the zero minimum input delay from the mean SCAN_CLK arrival. No violation was left for the ECO stage
beyond its scripted repair (:doc:`16_b8_layout`).

Power
-----

The sign-off's power check simulates the workload run at 800 ps (177.3 us, func, TT) and gives 75.6 mW against the
goal of 95 mW. ``make power-breakdown LEVEL=sl_resync_b8`` splits it:

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.0
   * - Total
     - 75.61
     - 77.93
   * - Clock (tree and the flops' clock pins)
     - 5.55
     - 5.56
   * - Sequential
     - 10.65
     - 11.52
   * - Combinational
     - 2.87
     - 3.26
   * - Macros (the locked estimates of 52.8 mW and the macro pins)
     - 56.54
     - 57.59
   * - Leakage (TT)
     - 1.99
     - 3.12

By unit the correction pipe takes 4.77 mW (release 3.0: 5.42), the estimator 3.91 (4.27), the symbol store 2.24
(3.30), of which the eight banks' pins take 1.64 (2.68 for sixteen), the deskew unit 0.97 (0.99), the scheduler 0.84
(0.86) and the packet parser 0.70 (0.71); the clock tree buffers take 5.44 mW (5.44). The store banks' clock pins,
gated by their enables, take 0.072 mW a bank, with the enable high 2.1% of the time. Most of the drop is leakage and
the sequential power of the logic, from the lower SLVT share (15.8% against 26.8%), and the macro pins. The locked
estimates are equal (48 mW for the store in both). The figures rest on the macros' typical-only views.

Integration
-----------

``make integration-trial LEVEL=sl_resync_b8`` passes every interface in both modes at 800 ps on the derivative's
views (worst setup: L1 inputs +21.7 ps at SS), and its fault cases find all seven faults. Against release 3.0's views
the register clock arrival of core_clk comes 27.0 ps later at SS and 16.9 ps later at FF, midway between the models'
arcs (``make check-clock-arrival``, reported). The integration notes say what the top level must do with it
(``doc/integration.rst``, section Derivative sl_resync_b8).

Releases
--------

On commit fe8d0aa, ``make release-3.0``, ``make release-2.0``, ``make release-1.1`` and ``make release-1.0``
each rebuilt its release and found the build equal to its manifest (6 files the same in each).

DRC
---

The sign-off's DRC deck ran on 134 of the die's 667 windows of 10 um (128 distinct) and found no marker in a judged
rule. ``make drc-coverage LEVEL=sl_resync_b8 DRC_SEEDS="1 2"`` drew two more samples on the same layout (the main
checkout's build, equal to the manifest), each passing, and brought the union to 242 of 667 windows, with no marker.

Open
----

- Core clock insertion 342.4 ps against the bar of 350 ps, and the core_clk arrival 27.0 ps later than release 3.0's
  at SS, both from the packet pocket at the west end of the store zone.
- Hold cells 2,046 against release 3.0's 1,826, at the scheduler's gated copies.
- The store survivor ``read_ready_q`` stuck at 1 is found by simulation and not by the proof's bounded search.
- Synthesis misses its own estimate by 38 ps on the estimator's slope multiplier; the layout closes it.
- The DRC sample: 242 of 667 windows drawn on B1.
- Release 3.0's open items that hold for both levels (README).
