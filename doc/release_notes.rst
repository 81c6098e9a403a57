Release notes
=============

sl_resync is built at two levels from one source tree. Releases 1.0 to 3.0 are the level sl_resync, with the symbol
store in 16 fakeram_256x128 macros (22 macros in all), and release 4.0 is the derivative sl_resync_b8, with the store
in eight fakeram7_256x256 macros (14 in all). Both have the top module and cell name sl_resync, the same ports,
outline, pins and pin order, the same clocks and modes, and the same function cycle for cycle at every output port.
Every release is still rebuilt exactly from its commit by its make target (``make release-1.0`` to ``make
release-4.0``), which compares the build with the manifest in ``handoff/release_1.0`` to ``handoff/release_4.0``
(``doc/checks.rst``, section Releases). The newest release comes first.


Release 4.0
-----------

Release 4.0 is sl_resync_b8, release 3.0 with the symbol store in eight fakeram7_256x256 macros, for the second
1.25 GHz modem, whose memory set has no 256x128 macro. It keeps release 3.0's CORE_CLK of 800 ps, outline, pins and
pin order (the abstract is byte for byte release 3.0's), and release 3.0's function cycle for cycle at every output
port at 800 and 941 ps (``runs/17_release_4_0.rst``, layout run B1).

A 256-bit word holds two instants, so the store writes an even instant and its odd partner together from a pair
buffer, answers reads of a buffered instant on release 3.0's timing address by address and half by half, and, when
the link restarts after an even instant, writes that instant with the old odd half that it read back while the
instant waited (``doc/units/symbol_store.rst``, section Store of sl_resync_b8; review rows D1 to D3). The store keeps
release 3.0's ports and two-cycle read latency, and no other unit changes. ``make formal-store-equal`` proves it equal
to release 3.0's store at rd_valid and rd_data in every cycle, by induction, for one requester free within the
requesters' rules, with its covers reached and two fault cases failing (``doc/verification.rst``, section Store
equivalence proof). The locked testbench reaches the new store logic only with uncompared data (review D2), so the
proof, not the testbench, answers the store's two surviving mutants. The layout keeps release 3.0's zones and puts the
banks in three columns, the short column of two banks at the west end with its own channel and the facing pair of
three-bank columns across one channel (``doc/floorplan.rst``, section Derivative sl_resync_b8;
``runs/16_b8_layout.rst``).

``make signoff`` runs both levels one after the other, each from an empty build folder. Its run of sl_resync_b8 on
commit e47f43f (``make signoff-level LEVEL=sl_resync_b8``) rebuilt layout B1 equal to ``handoff/release_4.0`` and gave
SIGNOFF PASS in both modes at SS, TT and FF (28 checks). The lock check had nothing to compare in that checkout and
was run on its own (``signoff lock``, LOCK PASS). The run recorded its figures in ``runs/signoff.csv`` and passed all
29 of the project's own steps, among them the store proof, the per-cycle comparison with release 3.0's RTL, the
equivalence proof of the final netlist, the integration trial and the hand-off manifest. Its run of sl_resync on
commit bdfaa1b rebuilt release 3.0's layout L10 equal to ``handoff/manifest.txt``, gave SIGNOFF PASS (28 checks) with
release 3.0's recorded figures unchanged, and passed all 29 of the project's own steps.

``signoff run signoff/sl_resync_b8.toml --release`` then passed on commit aef30b7 with nothing open (30 checks, the
record compared). ``make release-4.0`` rebuilds that commit into ``build/release_4.0/sl_resync_b8`` and finds the
build equal to ``handoff/release_4.0``. On the same Makefile ``make release-3.0``, ``release-2.0``, ``release-1.1``
and ``release-1.0`` still equal their manifests. ``make abstract-compare LEVEL=sl_resync_b8`` holds the derivative's
abstract to release 3.0's, and ``make check-clock-arrival LEVEL=sl_resync_b8`` reports its register clock arrival
against release 3.0's timing models (``doc/checks.rst``, section New layout against the release it replaces). A clean
clone of commit aef30b7 passed ``.ci/run`` (11 passed, 0 failed). The later commits change documents and name the
release commit.

.. image:: images/layout_b8.png
   :width: 300
   :alt: routed sl_resync_b8 of release 4.0, west at the left

Open at release 4.0
~~~~~~~~~~~~~~~~~~~

Each item is also in the documents named.

* The core clock insertion at SS is 342.4 ps against the bar of 350 ps, 7.6 ps to spare where release 3.0 kept
  34.2 ps. Its latest sinks are the scheduler's registers in the packet pocket above the short column, at the west end
  of the store zone (``runs/16_b8_layout.rst``).
* The register clock arrival of core_clk is 27.0 ps later than release 3.0's at SS and 16.9 ps later at FF (scan_clk
  12.9 and 5.6 ps), for the same reason, so a top level closed on release 3.0's views must time its clock tree and
  the block's interfaces again to take the derivative (``doc/integration.rst``, section Derivative sl_resync_b8).
* Hold cells are 2,046 against release 3.0's 1,826. The data class grows by 471 cells, nearly all at the scheduler's
  gated bank-to-bank copies, whose clock branches part near the root and are longer with the packet unit in the west
  pocket. A balance of those branches was not tried (``runs/16_b8_layout.rst``, section Clocks, electrical bars and
  the project's checks).
* The testbench is locked and reaches the store's pair buffer, bypass and read-back only with uncompared data. Two
  mutants in the store survive the sign-off's draw (the read-back's bank enable term and ``read_ready_q`` stuck at 1);
  the store's side-by-side bench (``make bench-store-pairs``) fails on each, and the store proof's fault search
  (``make formal-store-equal-mutants``) fails on the first but does not reach the second within its 20 steps, a
  listed miss (``doc/verification.rst``, sections The derivative sl_resync_b8 and Misses).
* The store proof holds test_en at 0 (scan shift is not in it), and after a core reset it compares only addresses
  written since the reset. The derivative drops the held instant at a reset, so a read after a reset of one of the
  two instants written last before it may differ from release 3.0's; the requesters read no such instant, which
  rests on the deskew unit's count restarting at 0 (``doc/units/symbol_store.rst``, section Reset of the derivative).
* Synthesis estimates the clock missed by 38 ps on the estimator's slope multiplier, on release 3.0's estimator RTL
  (release 3.0's netlist met with 1 ps to spare); the layout's repair closes it (setup +15.9 ps at SS).
* The sign-off's RTL comparison leaves 707 of 48,410 compare points on random cycles (release 3.0: 1,069 of 47,636).
  ``make equiv-final`` proves the RTL equal to the final netlist of each level with scan_en and scan_mode held at 0
  (``doc/verification.rst``, section Proofs from the RTL to the final netlist).
* Release 3.0's open items (section Open at release 3.0) hold for the derivative too: typical-only SRAM views (the
  fakeram7_256x256 view too), the DRC sample of 667 windows (242 drawn on B1 by the sign-off and two more draws, no
  marker), no ATPG, matched delay cells on the Gray pointer bits, integration only in the project's trial, the 0.14 ns
  overflow margin at 800 ps and the estimator without its own clock gate.

Figures of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Targets against measured results (release 4.0, sl_resync_b8, run B1; release 3.0, sl_resync, run L10; both at 800 ps)
   :header-rows: 1

   * - Target
     - Limit
     - Release 4.0 (sl_resync_b8)
     - Release 3.0 (sl_resync)
   * - Sign-off, func and shift, SS/TT/FF
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks (commit e47f43f); with ``--release``, 30 (commit aef30b7)
     - SIGNOFF PASS, 28 checks (commit bdfaa1b); with ``--release``, 30 (commit 8a1355f)
   * - Function
     - release 3.0's, cycle for cycle at every output port
     - equal in 24 runs at 0.800 and 0.941 ns (``make bench-compare-3.0``); store proved equal to release 3.0's
       (``make formal-store-equal``, complete by induction)
     - release 2.0's, equal in 24 runs
   * - Core clock period
     - 800 ps (1.25 GHz)
     - 800 ps; +156.9 ps at SS when timed at 941 ps
     - 800 ps; +146.4 ps at SS when timed at 941 ps
   * - Power at the workload (func, TT)
     - at most 95 mW
     - 75.6 mW
     - 77.9 mW
   * - Setup slack, SS, 0.63 V, 100 C, extracted
     - 0 ps or more (30 ps uncertainty, 5% derates)
     - +15.9 ps (func), +6.41 ns (shift)
     - +5.4 ps (func), +6.42 ns (shift)
   * - Hold slack, all corners and modes
     - 0 ps or more
     - +5.2 ps (shift, FF), +6.7 ps (func, FF)
     - +0.3 ps (shift, FF), +7.1 ps (func, FF)
   * - Core clock insertion and skew, every flop and macro pin, the gated ones included
     - 350 ps and 80 ps
     - 342.4 ps and 41.4 ps (SS), 221.9 and 31.1 ps (FF)
     - 315.8 ps and 47.3 ps (SS), 206.7 and 37.7 ps (FF)
   * - Lane clock insertion and skew
     - 250 ps and 80 ps
     - 142.1 ps and 10.8 ps (worst lanes)
     - 141.1 ps and 12.4 ps
   * - Gray pointer buses, both directions
     - 700 ps, spread under 150 ps
     - 208.7 ps, 14.3 ps spread (worst bus, SS)
     - 204 ps, 19 ps spread
   * - Port registers against the mean clock arrival
     - within 40 ps
     - 21.9 ps
     - 19.1 ps
   * - Register clock arrival of core_clk against release 3.0, midway, SS and FF
     - reported (a modem takes either block)
     - +27.0 ps (SS) and +16.9 ps (FF) later; scan_clk +12.9 and +5.6 ps (``make check-clock-arrival``)
     - against release 2.0: -6.3 ps (SS) and -4.9 ps (FF)
   * - SLVT share of cells
     - at most 35%
     - 15.8%
     - 26.8%
   * - Leakage at SS, logic and with the macros
     - (no limit)
     - 1.04 mW and 2.85 mW
     - 1.55 mW and 4.39 mW
   * - Die area
     - release 3.0's
     - 62,818 um2, core 216.0 x 280.8 um, abstract byte for byte release 3.0's
     - 62,818 um2
   * - Static IR drop per rail
     - 2%
     - 1.01% (7.1 mV) at 75.6 mW (estimate)
     - 1.30% (9.1 mV) at 77.9 mW (estimate)
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
   * - Pass throughput
     - at most 8,768 cycles
     - 8,768 cycles
     - 8,768 cycles
   * - Cells
     - about 64,000 planned, 128,000 locked
     - 66,343 standard cells synthesized (the sign-off's synth_cells; synthesis's own count, 66,357, includes the 14
       macros), 77,044 in the final layout
     - 63,794 standard cells synthesized (the sign-off's synth_cells; synthesis's own count, 63,816, includes the 22
       macros), 73,803 placed
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 97.3% lines, 96.6% branches, 93.3% and 95% of mutants (two store survivors, answered by the store proof)
     - 97.1% lines, 96.5% branches, 93.3% and 100% of mutants
   * - Store read path, worst bank half
     - positive at the first placement
     - +112.6 ps placed, +73.4 ps after the tree (estimated wires), +111.4 ps routed (the flow's extraction)
     - +196.1 ps placed, +74.3 ps after the tree, +130.2 ps routed
   * - Hold cells in the final layout
     - (no limit)
     - 2,046 cells, 135.9 um2
     - 1,826 cells, 120.9 um2


Release 3.0
-----------

Release 3.0 is the modem's 1.25 GHz speed grade: a new layout of the block with CORE_CLK at 800 ps at release 2.0's
outline, pins and pin order (the abstract is byte for byte release 2.0's), with release 2.0's function cycle for cycle
at every output port at 800 and 941 ps (``runs/15_release_3_0.rst``, layout run L10).

Release 2.0's layout missed setup at 800 ps by 94.4 ps on 1,313 endpoints (``runs/13_release_2_0_at_800ps.rst``).
Release 3.0 changes the RTL at equal latency, each change at a path of that measurement: the estimator's CORDIC stage
flag copied per load group with a Kogge-Stone add-subtract, its frequency error sum on Kogge-Stone carries and
``k_centre`` selected a cycle ahead, its four entry gate enables from registered decodes; the correction pipe's window
select a stage ahead with the taps registered, the NCO's cosine and sine as radix-4 digits with copies per load
group, coefficient copies; the AGC's rotating instant register and prefix power sum; the scheduler's due and deadline
compare on a carry tree from a copy of the deskew's instant count; the packet parser's error count; a copy of the
core reset synchronizer's last stage for each interface's port gating; fft_out_ready and pkt_out_ready as the last
select of their output stages; the AGC's output registers on the ungated clock; and the store's read select grouped
by the floorplan's column pairs (``doc/units``, sections on the 800 ps structure). The layout holds release 2.0's core,
places the store's read select by rule in its channels and the output registers at their pins, and walks the scan
chains down the clock tree (``runs/14_release_3_0_layout.rst``, runs L1 to L10).

``make signoff``, run from an empty build folder on commit 017bc0b, rebuilt layout L10 equal to the hand-off
manifest and gave SIGNOFF PASS in both modes at SS, TT and FF (29 checks, recorded in ``runs/signoff.csv``). Of the
project's own 28 steps on that build 27 passed, among them the per-cycle comparison of every output port with release
2.0's RTL on every run of the design's list and of the extra bench at 0.800 and 0.941 ns, the peer-state bypass
proof, the integration trial at 800 ps with its fault cases and the abstract against release 2.0. The 28th, the
comparison's fault case, failed because its patch, written before the top's port gating changed, no longer applied.
With the patch written again (commit b0f38e1) it passes when run alone on the same build. ``signoff run --release``
then passed on commit 8a1355f with nothing open (30 checks, the record compared), and ``make release-3.0`` rebuilds
that commit into ``build/release_3.0/sl_resync`` and compares the build with ``handoff/release_3.0``. A clean clone of
commit 3e00f19 passed ``.ci/run`` (8 passed, 0 failed). The later commits change documents and name the release
commit.

.. image:: images/layout.png
   :width: 300
   :alt: routed sl_resync of release 3.0, west at the left

Open at release 3.0
~~~~~~~~~~~~~~~~~~~

Each item is also in the documents named.

* The CORE_CLK setup slack at SS is +5.4 ps, on the pkt_out_ready input to the L1 output registers (67 loads behind
  the last select), and the hold slack in shift mode at FF +0.3 ps, from scan_in[2] to the first flop of chain 2. Both
  meet the sign-off's bar of 0 ps; neither leaves the top level margin of its own (``runs/15_release_3_0.rst``).
* Hold cells are 1,826 against release 2.0's 1,761. Their causes are found: the scheduler's bank-to-bank copies, whose
  clock gates hang on branches that part high in the tree, take most of the data class, and the SLVT flops' hops within
  a leaf keep a cell each while the repair pads to 10 ps. The chains now walk the tree, which took the far scan hops
  from 596 to 304 cells; a tree balance for the scheduler's gates that keeps the port budgets and skew was not found
  (``runs/14_release_3_0_layout.rst``, section Hold cells by cause).
* Branch coverage is 96.5% against release 2.0's 96.6% (lines 97.1% against 97.0%): two branch points that the
  equal-latency rewrites made are not reached by the locked testbench, the output FIFO's count update while
  fft_out_ready is low and the packet parser's error count at 255. Mutants: 28 of 30 against 29 of 30; the new
  survivor, the reset term of the output FIFO's entry 7 clock gate stuck at 0, cannot change any port (the entry's
  word has no reset and is written before it is read), and a proof that would set it aside as equivalent was not run
  (``doc/verification.rst``, section Release 3.0 figures).
* Two planned changes were tried and not kept, because synthesis measured no gain: the estimator's record2 retimed into
  u_freq (the u_slope and u_freq multipliers are now the estimator's worst paths) and parallel-prefix pair sums in the
  correction filter (``doc/units/estimator.rst``, ``doc/units/correction.rst``).
* The three SRAM macros have a typical timing view only, so every path that touches them, the store read figures
  among them, and the macro share of power and IR drop, are estimates (``doc/integration.rst``, section Power).
* The sign-off's DRC deck checks a sample of the die's 667 windows of 10 um. The sign-off run of release 3.0 checked
  134 of them, and two further draws on the same layout brought the union to 272, with no marker
  (``runs/15_release_3_0.rst``, section DRC coverage).
* No ATPG tool is installed, so stuck-at coverage is not measured. Every flop but the 27 of the nine reset
  synchronizers is on one of eight chains, stitched anew for release 3.0, and the chains are shifted through the final
  netlist; the top level must make its patterns again (``doc/integration.rst``, section Test).
* The Gray pointer buses carry one to three matched delay cells a bit (``runs/06_hold_at_cause.rst``).
* The top level has integrated the views only in the project's own trial (``runs/integration_trial.rst``,
  ``doc/integration.rst``).
* The overflow run's 31-frame lead at 800 ps keeps only 0.14 ns in simulation (``doc/verification.rst``, section Core
  clock periods).
* The estimator is not clock gated by its own occupancy; the power goal holds without it.

Figures of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Targets against measured results (release 3.0, run L10, at 800 ps; release 2.0, run H2, at 941 ps)
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0
     - Release 2.0
   * - Sign-off, func and shift, SS/TT/FF
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks; with ``--release``, 30
     - SIGNOFF PASS, 29 checks; with ``--release``, 30
   * - Core clock period
     - 800 ps (1.25 GHz)
     - 800 ps; +146.4 ps at SS when timed at 941 ps
     - 941 ps
   * - Power at the workload (func, TT)
     - at most 95 mW
     - 77.9 mW
     - 73.7 mW
   * - Setup slack, SS, 0.63 V, 100 C, extracted
     - 0 ps or more (30 ps uncertainty, 5% derates)
     - +5.4 ps (func), +6.42 ns (shift)
     - +46.6 ps (func), +6.25 ns (shift)
   * - Hold slack, all corners and modes
     - 0 ps or more
     - +0.3 ps (shift, FF), +7.1 ps (func, FF)
     - +7.1 ps (shift, FF), +7.4 ps (func, FF)
   * - Core clock insertion and skew, every flop and macro pin, the gated ones included
     - 350 ps and 80 ps
     - 315.8 ps and 47.3 ps (SS), 206.7 and 37.7 ps (FF)
     - 317.0 ps and 37.9 ps (SS)
   * - Lane clock insertion and skew
     - 250 ps and 80 ps
     - 141.1 ps and 12.4 ps (worst lanes)
     - 146.3 ps and 13.2 ps
   * - Gray pointer buses, both directions
     - 700 ps, spread under 150 ps
     - 204 ps, 19 ps spread (worst bus, SS)
     - 209 ps, 14 ps spread
   * - Port registers against the mean clock arrival
     - within 5% of the period (40 ps at 800 ps)
     - 19.1 ps
     - 21.1 ps (of 47)
   * - Register clock arrival of core_clk against release 2.0, midway, SS and FF
     - reported, not held (the 1.25 GHz top level is closed anew)
     - -6.3 ps (SS) and -4.9 ps (FF); scan_clk -5.8 and +2.4 ps (``make check-clock-arrival``)
     - within 5 ps of release 1.1's
   * - SLVT share of cells
     - at most 35%
     - 26.8%
     - 9.6%
   * - Leakage at SS, logic and with the macros
     - (no limit)
     - 1.55 mW and 4.39 mW
     - 0.62 mW and 3.46 mW
   * - Die area
     - at most 63,000 um2
     - 62,818 um2, core 216.0 x 280.8 um, as release 2.0
     - 62,818 um2
   * - Static IR drop per rail
     - 2%
     - 1.30% (9.1 mV) at 77.9 mW (estimate)
     - 0.56% at 73.7 mW
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
   * - Pass throughput
     - at most 8,768 cycles
     - 8,768 cycles
     - 8,768 cycles
   * - Peer update after the last DMRS element
     - at most 26 cycles
     - 22 cycles (asserted in the RTL on every update)
     - 22 cycles
   * - Cells
     - about 50,000 planned, 100,000 locked (sign-off's bar 1.5 times that)
     - 63,794 standard cells synthesized (the sign-off's synth_cells; synthesis's own count, 63,816, includes the 22
       macros), 73,803 in the final layout
     - 61,302 standard cells synthesized (the sign-off's synth_cells), 71,653 placed, as recorded at release 2.0
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 97.1% lines, 96.5% branches, 93.3% and 100% of mutants (a new survivor, equivalent at the ports)
     - 97.0% lines, 96.6% branches, 96.7% and 100% of mutants
   * - Store read path, worst bank (G4)
     - positive at the first placement
     - +196.1 ps placed, +74.3 ps after the tree (estimated wires), +130.2 ps routed (the flow's extraction)
     - +24.4 ps at 800 ps on release 2.0's layout
   * - Hold cells in the final layout
     - (no limit)
     - 1,826 cells, 120.9 um2
     - 1,761 cells, 119.5 um2

RTL changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 33d6066. Since then an RTL change needs a reason from a report, a review finding, a failing
test or a change request, stated in its commit. Before release 3.0 four were made: assertion code alone for release
1.0, with the synthesized netlist byte-identical, the measure-only mode of release 1.1 (packet_rx, agc and the
config_t field), the macro clock gates of release 2.0 (the memory wrappers), and lane_rx's full-buffer assertion for
the resets run with seed 6 (assertion code alone). The first step of release 3.0 changed lane_rx's read-pointer
assertion (assertion code alone), and its second step the RTL above, each commit naming the path of the 800 ps
measurement that is its reason.


Release 3.0, first step: both core periods
------------------------------------------

The first step of release 3.0 left the layout and the synthesized netlist of release 2.0 as they were, made the
testbench and the design's assertions right at both periods, and measured release 2.0 at 800 ps. The testbench of
that step (commit 7fba1b9) is release 3.0's, unchanged:

* Every run of the testbench passes at 0.941 and 0.800 ns in both simulators on release 2.0's RTL, the long run and
  the frame error run included (``make bench-periods``, 26 of 26 runs, commit b7b12e3). The overflow run takes its
  lane leads from the period: at 0.800 ns release 2.0 absorbs a lead of 31 frames and drops nothing, so its old
  31-frame case was the boundary at 941 ps, not a fault. The deskew document gives the absorbed skew at both periods
  (29 frames guaranteed). The design's list and the extra benches are arranged so that the sign-off runs every run
  at both periods once the first clock is 800 ps (``doc/verification.rst``, section Core clock periods).
* At 800 ps the deskew's reads, 10 cycles apart, can put two read-pointer steps into one lane clock. That is safe
  with the Gray bus spread under 150 ps, and lane_rx's assertion now takes at most two steps (assertion code only;
  synthesis gives release 2.0's netlist byte for byte). The frame error run makes the case happen, and ``make
  bench-step-fault`` shows that three steps fail the rule.
* Coverage and mutants are release 2.0's at both periods: 97.0% lines, 96.6% branches, 29 of 30 and 20 of 20 mutants
  with the same survivor (sign-off function checks at 0.800 ns in a copy of commit b7b12e3, and ``make signoff`` at
  941 ps below).
* Release 2.0 at 800 ps (``make timing-800`` on the database of ``make release-2.0``, commit 0897c36;
  ``runs/13_release_2_0_at_800ps.rst``): setup fails only in func mode at SS, by 94.4 ps, on 1,313 endpoints (TNS
  -49.5 ns), mostly in the estimator (the CORDIC stage at -93.9 ps) and the correction pipe; TT keeps +36.9 ps and FF
  +95.2 ps, and hold does not move. agc_gain, fft_out_ready and pkt_out_ready miss their budgets, and the
  integration trial fails five core interfaces at SS. Every bank's store read path keeps at least 24.4 ps; release
  2.0 lost up to 104 ps there against release 1.1 in the synthesis and placement of the read select, not in the
  clock. All 28 macro clock gate enables meet their latches (33.7 ps at worst). The record ends with the changes
  that the second step needs.

``make signoff`` from an empty build folder on commit 0f69eab, with this testbench and these run lists, rebuilt a
layout equal to release 2.0's manifest and gave SIGNOFF PASS (30 checks) with all 26 of the project's own steps, at
release 2.0's figures. A clean clone of commit d1a829c passed ``.ci/run`` (8 passed, 0 failed).


Release 2.0
-----------

Release 2.0 is a new layout of the same block that draws 73.7 mW at the workload, against 142.1 mW in release 1.1
(locked goal at most 95 mW). It drops into the modem top level where release 1.1 stood: the same outline, pins, pin
order and abstract (byte-identical LEF), the register clock arrival of core_clk and scan_clk within 5 ps of release
1.1's at SS and FF, and the same function cycle for cycle at every output port.

The macro views charge 1.345 pJ for every clock edge whatever the enables, so in release 1.1 the 28 macro clock pins
took 69.9 mW (``runs/11_power_measure.rst``). Each macro clock pin now has the project's clock gate, enabled only in
the cycles in which that port is read or written: the 16 banks by their chip enable, the peer-state words' read and
write clocks and the elastic buffers' read and write clocks by their enables. The layout places each gate at its
macro's leaf position, fed from the branch net, so that the macro pins stay near their launching registers. The
macro clock pins now take 1.9 mW. No logic unit was gated, and the testbench is unchanged
(``runs/12_release_2_0.rst``, run H2).

``make signoff``, run from an empty build folder on commit d8ce868, built the layout and gave SIGNOFF PASS in both
modes at the SS, TT and FF corners (29 checks, the figures recorded in ``runs/signoff.csv``), and the project's own
checks passed on it, among them the per-cycle comparison of every output port with release 1.1's RTL on every run,
the peer-state bypass proof on the gated macro clocks, and the abstract and clock arrival against release 1.1.
``signoff run --release`` then passed on commit a6959f8 with nothing open (30 checks, the record compared).
``make release-2.0`` rebuilds it from that commit into ``build/release_2.0/sl_resync`` and compares the build with
``handoff/release_2.0``, which also keeps release 2.0's abstract and timing models.


Release 1.1 and 1.0
-------------------

Release 1.1 (run E2, commit b7dc77e) added the AGC measure-only mode, CTRL bit 2, as a metal-only change on the
database of release 1.0 (``runs/10_release_1_1.rst``). Release 1.0 is run F2, commit 46f6325
(``runs/07_closing_signoff.rst``).

Both are still built exactly from their commits. ``make release-1.0`` rebuilds release 1.0 into
``build/release_1.0/sl_resync``, writes its stream dates into the new GDS and compares the whole build with the
manifest in ``handoff/release_1.0``. ``make release-1.1`` does the same for release 1.1 into
``build/release_1.1/sl_resync`` with ``handoff/release_1.1``, rebuilding release 1.0 inside its own build first, in
about nine minutes on four cores (``doc/checks.rst``, section Releases). Every release target writes its release's
stream dates (``gds_dates.txt`` in the release's hand-off folder) into the new GDS, and the GDS of every other build
is written without dates. ``handoff/release_1.1`` also keeps release 1.1's abstract and timing models, against which
release 2.0 is checked. The metal-only stages of release 1.1 (``make eco-metal`` and its reports) run only with
``ECO_BASE`` naming a release's build (``doc/floorplan.rst``, section Metal-only ECO).
