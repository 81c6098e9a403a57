Estimator mend: new layouts of both levels
==========================================

Both levels take the estimator of :doc:`../doc/units/estimator` as it stands from commit 3d0bf03. A DMRS job now
measures the frequency error of the word A that its own pass read: each entry's record keeps the frequency and phase
offset of its pass, and the start angle of the frequency CORDIC takes out the difference of the two passes' NCO
phases at the earlier symbol's window centre as well as the timing step. A zero timing or frequency sum no longer
updates its loop. sl_resync keeps release 3.0's outline, pins and floorplan (layout L11), and sl_resync_b8 release
5.0's (layout C9). The figures below come from the builds of the main checkout on commit 94333ef unless another run
or commit is named, and those of ``make signoff`` from a fresh clone of 4caaedb.

Start
-----

The locked limits matched the project's copy in content (``signoff lock``: 0 of 8 locked files missing or changed,
LOCK PASS). The locked list of pending rows names this repair for the bench of both levels, and nothing is listed as
pending in the project. ``make all`` of sl_resync_b8 on main's commit 5b1f152 rebuilt release 5.0's layout C7 equal
to ``handoff/release_5.0/manifest.txt`` on this machine (``CHECK handoff_compare PASS files=6``), so the flow
repeats here.

Change and tests
----------------

The specification came first (3d0bf03), then the testbench's reference model, FFT model and runs (88b4dba), then
the RTL (bfadcdf). In the RTL the record's frequency and phase differences are formed in cycle 2 beside the delay
step, the two halves of the product with ``w(prev_symbol)`` in cycle 3, and the start angle ``z_f`` in cycle 4, so the
cycle table and the update in cycle 22 stay as they were. The zero flags are taken from the sums in cycle 4.

Two runs check every PEER_REPORT of their peers against the channel, a path of fixed delay and frequency seen through
the word A of the job's own pass (``doc/verification.rst``, Runs). On the estimator of 3d0bf03 both fail at 0.800 and
0.941 ns, and on the mended one both pass:

.. code-block:: text

   ERROR 227.159 us, cycle 283950: PEER_REPORT peer 7 symbol 5 against the channel: F -467931, channel -318890 within 659
   ERROR 84.319 us, cycle 105399: PEER_REPORT peer 123 symbol 1 against the channel: zero S_t gives timing angle
     18182, magnitude bc00 and D -4096, expected 0, bc00 and D -49 kept

``make bench-estimator-fault`` repeats these failures on the mended RTL with the NCO term or the zero-sum rule taken
out again. Three existing runs differed between the old RTL and the new model, each where the old estimator
disagrees with the specification: the estimator run (seed 2, peer 29, symbol 3, the third DMRS job after an in-slot
update: the old RTL's F 454,479 against the model's 427,302), the stalls run (seed 3, peer 127, symbol 3) and the long run (seed 9, peer 67,
symbol 7, a zero S_t that drove D to -4,096). All three pass on the mended RTL.

Synthesis
---------

.. list-table:: ``make synth`` at 800 ps, sl_resync
   :header-rows: 1

   * - Figure
     - 3d0bf03
     - bfadcdf
   * - ``u_est`` cells, area, flops
     - 23,552, 3,405.1 um2, 3,883
     - 26,168, 3,747.5 um2, 4,228
   * - Whole design cells, area
     - 63,816, 32,487.4 um2
     - 66,388, 32,832.3 um2
   * - Layout estimate
     - met, 1 ps spare
     - met, 3 ps spare
   * - New estimator paths, before repair
     -
     - ``nco_high4`` -88.4 ps, ``nco_low4`` -86.6 ps, ``freq_z5`` -23.0 ps, against -188.7 ps for the worst

The derivative's synthesis meets the layout estimate with 2 ps to spare (65,986 cells), where release 5.0's netlist
missed it by 38 ps.

Layouts
-------

.. list-table:: Layouts of the estimator mend
   :header-rows: 1

   * - Run
     - Level, commit
     - What changed
     - Result
   * - L11
     - sl_resync, bfadcdf
     - the mended netlist on release 3.0's floorplan and scripts
     - sign-off timing passed: setup +4.2 ps, hold +7.6 ps; the same layout, byte for byte, on 94333ef
   * - C8
     - sl_resync_b8, bfadcdf
     - the mended netlist on release 5.0's floorplan and scripts
     - hold in shift at FF -11.2 ps on lane 1's Gray pointer bus, 17 endpoints by 109.2 ps in all; not kept
   * - C9
     - sl_resync_b8, 94333ef
     - C8 with up to six delay cells a pointer bit in shift mode
     - sign-off timing passed: setup +10.1 ps, hold +3.6 ps

C8's misses were all synchronizer inputs of the lane write pointers of lanes 1 and 3 in shift mode at FF:

.. code-block:: text

   fail hold/shift/FF: -0.011172 ns (at least 0), u_lane1.wr_gray_q[1]$_SDFF_PP0_/QN to
     u_deskew.u_rd1.u_wr_gray_sync.stage1_q[1]$_DFF_P_/D; 17 of 33502 endpoints miss, by 0.1092 ns in all

The ECO stage balances each lane's scan clock against the core first and then picks the scan clock's lag at the
core mux against release 1.1's arrival. On the mended netlist it chose three chain buffers in RVT and a BUFx4 at the
mux, which made the core's registers about 27 ps later in shift mode after the lanes had been balanced. The lane
register launched at 271 ps and the core's synchronizer captured at 353 ps, and three matched delay cells a bit, the
stage's limit then, left the buses of lanes 1 and 3 at -7.0 and -3.6 ps by the stage's own timing. With up to six
(94333ef) they took four or five a bit and reached +11.8 ps or more. sl_resync's buses stop at three cells on their
own slack (12.0 ps and more), so its layout came out the same.

Both layouts routed with no overflow (572 gcell edges over the adjusted capacity on C9, all with free tracks) and
no router marker.

Timing
------

.. list-table:: Sign-off slack at 800 ps (ps), ``signoff run --only ... --record`` on the main builds
   :header-rows: 1

   * - Check
     - L11
     - Release 3.0 (L10)
     - C9
     - Release 5.0 (C7)
   * - Setup, func, SS / TT / FF
     - +4.2 / +104.2 / +145.3
     - +5.4 / +94.4 / +143.6
     - +10.1 / +97.7 / +143.8
     - +12.3 / +98.9 / +140.3
   * - Hold, func, SS / TT / FF
     - +26.4 / +15.2 / +7.6
     - +7.1 at FF
     - +23.5 / +15.6 / +3.6
     - +22.8 / +15.1 / +6.7
   * - Hold, shift, SS / TT / FF
     - +26.4 / +15.2 / +7.6
     - +0.3 at FF
     - +23.5 / +14.4 / +3.6
     - +9.5 / +6.7 / +4.1

The worst setup paths are input budgets of the L1 interface, ``pkt_in_data[1]`` into ``u_pkt_rx.in_data_q[1]``
(L11) and ``pkt_in_data[37]`` (C9). The worst hold of L11 is the peer state's read address at FF, and of C9 a scan
hop from ``u_deskew.u_rd3.rd_gray_q[0]``.

Clock and power
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - L11
     - C9
   * - Core insertion and skew, SS
     - 324.0 and 39.0 ps (release 3.0: 315.8 and 47.3)
     - 343.5 and 58.5 ps (release 5.0: 327.6 and 45.1)
   * - Lane trees, worst insertion and skew, SS
     - 154.8 and 13.6 ps
     - 155.4 and 10.1 ps
   * - Gray pointer buses, delay and spread
     - 210 and 16 ps
     - 262 and 37 ps
   * - Port registers against their mean, SS
     - 8.7 ps
     - 8.8 ps
   * - Clock slew, TT
     - 29.4 ps
     - 32.3 ps
   * - SLVT share
     - 13.45%
     - 16.56%
   * - Hold cells
     - 1,367 (release 3.0: 1,826)
     - 1,469 (release 5.0: 1,579)
   * - Power at the workload, TT
     - 77.31 mW
     - 75.53 mW
   * - IR drop, VDD and VSS
     - 1.16% and 0.93%
     - 0.99% and 0.71%

Function, abstract and integration
----------------------------------

``make signoff`` ran both levels' sign-off with ``--release`` (bench, gate-level runs on both netlists, equivalence,
RTL comparison, coverage and mutants among its 30 checks) and the project's own steps:

.. list-table::
   :header-rows: 1

   * - Check
     - sl_resync (L11)
     - sl_resync_b8 (C9)
   * - Coverage, lines and branches
     - 97.2% and 96.5%
     - 97.3% and 96.5%
   * - Mutants, all and control
     - 28 of 30 and 19 of 20
     - 28 of 30 and 18 of 20
   * - Comparison with the replaced function
     - release 2.0: 28 runs equal at 0.800 and 0.941 ns; release 1.1: 12 runs equal
     - release 3.0: 28 runs equal at 0.800 and 0.941 ns
   * - ``make bench-estimator`` and its fault target
     - 4 runs passed, both faults found
     - 4 runs passed, both faults found
   * - Final netlist against the RTL (``make equiv-final``)
     - equivalent
     - equivalent
   * - Peer state bypass proof and its faults
     - passed, faults found
     - passed, faults found

The comparisons give the release's side the current estimator (``doc/verification.rst``, Comparison with release
1.0), so they hold the rest of the design to the release cycle for cycle, and the reference model holds the estimator
on both sides. The mutant survivors of sl_resync are release 3.0's two: the word A bypass data register, which no
input sequence loads, and the reset term of the output FIFO's entry 7 clock gate (``doc/verification.rst``, Mutant
survivors); the control figure counts the second, which release 3.0's draw did not. The derivative keeps release 5.0's
survivors 10, 13 and 97, which the store proof and the side-by-side store bench answer, and its control draw takes
a new one, bit 7 of the frame error counter stuck at 0 at its adder (93). The frame error run catches it, since its
130 failures pass the 129th, but that run stands in the extra bench, which a sign-off with ``--release`` leaves out:

.. code-block:: text

   ERROR 474.067 us, cycle 592584: STATUS word 2: 0282000000000000, model 8282000000000000 (mask ffffffffffffffff)
   BENCH FAIL 1 errors

The abstracts are unchanged: sl_resync's is byte for byte release 2.0's, and sl_resync_b8's release 5.0's
(``make abstract-compare``, 398 pins). Against release 5.0's models, the derivative's core_clk reaches its
registers 8.9 ps later at SS (midway, 6.1 ps at FF) and scan_clk 55.3 ps earlier in shift mode at SS (12.2 ps at FF),
which the scan clock's lag at the core mux sets against release 1.1's arrival (``make check-clock-arrival``, reported
and not held). The integration trial on C9's views passes every interface in both modes, with the L1 inputs at +8.5
ps of setup (func, SS) and the SYNC~ outputs at +3.1 ps of hold (shift, FF).

Hand-off
--------

``make handoff`` for both levels on 94333ef wrote the views into ``handoff/`` (sl_resync) and
``handoff/sl_resync_b8`` (4b1c12c), and ``signoff run --record`` wrote both levels' figures (4caaedb). Release 3.0's
and release 5.0's own views stay in ``handoff/release_3.0`` and ``handoff/release_5.0``.

Open
----

- sl_resync's setup at SS, +4.2 ps on an input budget of the L1 interface, leaves no margin of its own (release 3.0:
  +5.4 ps); C9's SYNC~ outputs keep 3.1 ps of hold in shift mode in the integration trial.
- C9's core clock insertion at SS is 343.5 ps against the bar of 350 ps, 15.9 ps over release 5.0's, and its skew 58.5
  ps against 45.1 ps; the tree was not worked on in this run.
- Review A2's rule on C9: the pocket's port registers stand +4.8 ps against the port mean at SS, 0.4 ps earlier than
  release 4.0's +5.2 ps, and +3.5 ps at FF against +3.3 ps (``make stage-timing STAGE=8_final`` at SS and FF, the mean
  of pkt_in's 67 and pkt_out's 68 registers).
- The derivative's scan_clk arrives 55.3 ps earlier than release 5.0's at SS, so a top level on release 5.0's views
  times it again.
- The DRC sample is the sign-off's own draw on L11 and C9 (134 of 667 windows each); no further seeds were drawn.
- The two new runs stand outside the sign-off's bench and gate-level checks, whose list is full; ``make
  bench-estimator`` runs them in ``make signoff`` and CI, and the coverage and mutant checks take them as an extra
  bench.
- The 941 ps configurations' sdc check fails on the period, which the limits give as 800 ps, as before; their slack
  checks passed (setup +145.2 ps for L11 and +151.1 ps for C9, ``signoff run signoff/sl_resync_941ps.toml --only
  timing`` and ``sl_resync_b8_941ps.toml`` on the main builds).
- Carried from the releases: typical-only SRAM views, no ATPG, matched delay cells on the Gray pointer bits (now one
  to five), integration only in the trial, the 0.14 ns overflow margin, the estimator not clock gated, the store
  proof's test_en at 0, the testbench not comparing the store's internals, and the RTL comparison's 1,056 registers
  on random cycles.
