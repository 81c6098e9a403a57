Derivative sl_resync_b8 layout: run B1
======================================

Run B1 lays out the derivative sl_resync_b8 (:doc:`../doc/floorplan`, section Derivative sl_resync_b8) on the
store RTL of commit 5a03a7c (commit e1fc4a9, which moves the read-back register's block, synthesizes to the same
netlist byte for byte), at release 3.0's outline, pins and pin order, with CORE_CLK at 800 ps. The flow is
release 3.0's with the derivative's store layout behind ``LEVEL=sl_resync_b8`` (commits 453fd5e to d434ddc), run as
``make final gds views LEVEL=sl_resync_b8`` on CPUs 7 to 14 with 8 threads. Placement and clock tree figures come from
``make stage-timing`` (estimated wires, ideal clocks before the tree), routed figures from ``make stage-timing
STAGE=8_final`` on the flow's extraction and from the sign-off's timing check (``signoff run
signoff/sl_resync_b8.toml --only timing,electrical``). Every figure is at SS in func mode and 800 ps unless stated.
The banks have a typical timing view only, so every store figure is an estimate.

Synthesis
---------

Synthesis gives 66,357 cells and 15,128 registers, 2,541 cells more than release 3.0's netlist. The store takes
2,886 cells (release 3.0: 2,033) with its pair buffer, bypass and read-back. The estimator comes out 1,143 cells
larger on the same RTL, and synthesis estimates the clock missed by 38 ps on the estimator's slope multiplier
(release 3.0: met with 1 ps to spare). SLVT is 12.4% of the synthesized cells.

Placement
---------

The floorplan puts the short column (banks 6 and 7) at the west end with its own 10.044 um channel, and the facing
pair (banks 0 to 5) across a 22.694 um channel. ``make floorplan-check LEVEL=sl_resync_b8`` passes all 131 items.
The read select cone holds 1,247 cells and the 128 read registers: 1,014 are placed in the pair's channel and 361 in
the short column's, and 299 select line drivers are moved to the middle of their loads.

.. list-table:: Setup at SS, 800 ps, by stage (ps)
   :header-rows: 1

   * - Stage
     - Failing endpoints
     - WNS
     - TNS
     - Worst unit
   * - Placement, ideal clocks
     - 19
     - -122.7
     - -1,379.9
     - u_agc, ``step_q[0]`` to ``gain_q[3]``
   * - Clock tree
     - 10
     - -43.0
     - -184.0
     - u_report, ``count_q[0]`` to ``report_drops_q[6]``
   * - Routed, the flow's extraction
     - 0
     - +14.2
     - 0.0
     - u_report
   * - Routed, sign-off
     - 0
     - +15.9
     - 0.0
     - pkt_out_ready to ``u_report.out_data_q[27]``

The misses at placement are logic depth before any repair. The AGC's worst path is a seven-stage FAx1 ripple of the
step count followed by the gain select, 742.8 ps of cells over 14 levels and 32.8 ps of wire. In release 3.0's
netlist the same RTL met at placement, so this is the mapping, not the floorplan: the AGC's box and the middle zone
are release 3.0's. The repair after the tree and on the global routes took every endpoint to positive slack, and no
stage after the tree lost setup.

Store read path
---------------

Each of the 16 bank halves has its own read path from the macro clock pin through the select to
``u_store.rd_data_q``. All are positive at the first placement and stay so:

.. list-table:: Worst bit of each bank half's read path in B1, SS, 800 ps (ps)
   :header-rows: 1

   * - Bank, half
     - Group
     - Placement
     - Clock tree
     - Routed
   * - 0, 0
     - pair
     - +221.4
     - +228.1
     - +208.0
   * - 0, 1
     - pair
     - +228.4
     - +234.9
     - +214.3
   * - 1, 0
     - pair
     - +218.8
     - +202.7
     - +195.8
   * - 1, 1
     - pair
     - +216.7
     - +208.2
     - +207.3
   * - 2, 0
     - pair
     - +212.9
     - +184.4
     - +203.0
   * - 2, 1
     - pair
     - +250.0
     - +208.8
     - +208.5
   * - 3, 0
     - pair
     - +133.3
     - +179.1
     - +159.7
   * - 3, 1
     - pair
     - +142.1
     - +186.5
     - +166.2
   * - 4, 0
     - pair
     - +132.6
     - +175.8
     - +146.8
   * - 4, 1
     - pair
     - +147.8
     - +137.6
     - +111.4
   * - 5, 0
     - pair
     - +161.1
     - +137.6
     - +121.8
   * - 5, 1
     - pair
     - +156.6
     - +133.4
     - +117.3
   * - 6, 0
     - short
     - +112.6
     - +73.4
     - +134.2
   * - 6, 1
     - short
     - +177.6
     - +140.6
     - +169.2
   * - 7, 0
     - short
     - +184.9
     - +114.6
     - +150.5
   * - 7, 1
     - short
     - +185.8
     - +132.1
     - +181.4

The worst half after the tree is bank 6's lower half at +73.4 ps, against +74.3 ps for release 3.0's worst bank (run
L10): its partial result crosses the short column, the gap and the pair's west column (174 um of path reach) to the
final OR in the pair's channel. Routed, the worst is bank 4's upper half at +111.4 ps (release 3.0: +130.2 ps).
The east column's paths reach 150 to 200 um, because their select cells stand at the mean height of their drivers
while the read registers spread along the 256 um channel.

Routed layout and sign-off timing
---------------------------------

B1 routed with no overflow (418 gcell edges over the adjusted capacity, each with free tracks, against 531 in
release 3.0's rebuild) and no router marker or antenna fault. The sign-off's timing and electrical checks passed on
the first routed layout (``signoff run signoff/sl_resync_b8.toml --only timing,electrical``: slack, clocks, sdc,
constrained, exceptions, corners, parasitics and electrical, 8 checks), so B1 needed no further layout run. The ECO
stage (``flow/eco.tcl``) repaired the routed database on its extraction as for release 3.0: one setup endpoint under
its 20 ps margin was resized, and 135 hold buffers went onto 207 endpoints under the 10 ps hold margin (worst
-19.6 ps at the Gray synchronizer ``u_deskew.u_rd3.u_wr_gray_sync.stage1_q[3]``).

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

The 941 ps figures come from ``signoff run signoff/sl_resync_b8_941ps.toml --only timing``, whose sdc check fails on
the period by design. Release 3.0's two thin margins, on the derivative:

* pkt_out_ready to the L1 output registers at SS setup: +15.9 ps at ``u_report.out_data_q[27]`` (release 3.0:
  +5.4 ps). The input counts 470 ps from the mean clock arrival, the ready passes its port buffer, an OR2x6 and two
  buffers to 67 loads, then the output data register's select (OR2, OA331, INV), 210 ps in all, and the output
  registers stand at the north pins, where the clock arrives 43.9 ps before the mean arrival. The budget and the
  ready's fan-out set the margin.
* scan_in[2] hold in shift at FF: +16.7 ps at the chain's first flop ``u_est.u_cordic.stage_x[2][17]`` (release 3.0:
  +0.3 ps). The input's minimum delay is 0 from the mean SCAN_CLK arrival at the port registers, so the margin is the
  path through the port buffer less the first flop's clock arrival above that mean. The worst shift hold is now
  +5.2 ps on the DMRS and packet data inputs into their input registers, which the same rule sets.

Clocks, electrical bars and the project's checks
------------------------------------------------

.. list-table:: Bars of B1 against release 3.0 (run L10)
   :header-rows: 1

   * - Bar
     - Limit
     - B1
     - Release 3.0
   * - Core insertion and skew at every flop and macro pin, SS (``make check-clock-tree``)
     - 350 ps and 80 ps
     - 342.4 ps and 41.4 ps (FF: 221.9 and 31.1 ps)
     - 315.8 ps and 47.3 ps
   * - Lane trees, worst lane, SS
     - 250 ps and 80 ps
     - 142.1 ps and 10.8 ps
     - 141.1 ps and 12.4 ps
   * - Gray buses, worst, SS (``make check-gray-bus``)
     - 700 ps, spread under 150 ps
     - 208.7 ps, spread 14.3 ps
     - 204 ps, 19 ps
   * - Port registers against the mean clock arrival (sign-off)
     - 40 ps
     - 21.9 ps
     - 19.1 ps
   * - Clock pin slew at TT (sign-off)
     - 60 ps
     - 31.0 ps
     -
   * - SLVT share of the final cells (``make check-slvt``)
     - 35%
     - 15.8% of 77,044
     - 26.8%
   * - Spares (``make check-spares``)
     - free, in groups
     - 928 free in 58 groups
     - free
   * - Scan chains shifted through the final netlist (``make check-scan-shift``)
     - pass
     - pass
     - pass
   * - Hold cells (``make hold-report``)
     - (no limit)
     - 2,046 cells, 135.9 um2
     - 1,826 cells, 120.9 um2
   * - Static IR drop per rail at the workload's power (``signoff run --only power,ir``)
     - 2%
     - 1.01% VDD (7.1 mV), 0.87% VSS, at 75.6 mW (estimate)
     - 1.30% at 77.9 mW (estimate)
   * - Cells, synthesized, placed and final
     - (no limit)
     - 66,357, 73,641 and 77,044
     - 63,816, 71,230 and 73,803

The core insertion keeps 7.6 ps to the bar, where release 3.0 kept 34.2 ps. Its latest sinks are the scheduler's
registers (``u_sched.current_q``) in the pocket above the short column, which stands at the west end of the store
zone, 45 um farther from the core_clk pin at the east edge than release 3.0's pocket in the middle of the zone.

.. list-table:: Hold cells by cause, B1 against release 3.0's rebuild (``make hold-report``)
   :header-rows: 1

   * - Class
     - B1
     - Release 3.0
   * - Scan hops
     - 279
     - 422
   * - Data
     - 1,094
     - 623
   * - Crossings
     - 100
     - 110
   * - Ports
     - 327
     - 400
   * - Macro pins
     - 246
     - 271
   * - Total
     - 2,046
     - 1,826

The data class grows by 471 cells, and by the unit of the loads that each hold cell drives, the scheduler takes 1,087
of the derivative's cells against 624 in release 3.0. Its bank-to-bank copies launch and capture on clock gates that
hang on branches parting near the root, and with the packet unit in the west pocket those branches are longer and
differ more at FF.

Trial B2: the short column at the east end, not kept
----------------------------------------------------

To bring the packet unit nearer the clock root, B2 mirrored the store zone: the facing pair at the west end
(x = 26.136 to 115.384 um), the short column back to back with it (x = 117.558 to 150.808 um) and its own channel
against the east zone, with the final OR and the read registers in that channel beside the correction pipe. The
pocket then lies at x = 117.6 to 160.8 um, 18 um east of the last packet pin. Everything else was B1's, built into
a separate folder with a trial setting of the floorplan script that is not kept.

.. list-table:: B1 against B2, SS, 800 ps (ps)
   :header-rows: 1

   * - Figure
     - B1, short column west
     - B2, short column east
   * - Placement: failing endpoints, WNS
     - 19, -122.7
     - 66, -27.5
   * - Placement: worst bank half
     - +112.6 (bank 6, half 0)
     - +82.9 (bank 4, half 1)
   * - Clock tree: failing endpoints, WNS
     - 10, -43.0
     - 7, -7.0
   * - Clock tree: worst bank half
     - +73.4
     - +85.2
   * - Clock tree: latest register, the flow's estimate
     - 325.0 (``u_pkt_rx``)
     - 319.7 (``u_agc``)
   * - Routed, the flow's own figure: setup, hold
     - +20.0, +10.0
     - +2.5, +7.0
   * - Routed, ``make stage-timing STAGE=8_final``: setup WNS, worst bank half
     - +14.2, +111.4
     - -6.6 (1 endpoint), +96.3
   * - Routed, ``make check-clock-tree``: core insertion and skew at SS
     - 342.4, 41.4
     - 338.6, 53.1

In B2 the pair's partial result crosses 68.7 um of macro east to the final OR, and the pair's read paths reach up to
242 um, so the worst bank half at placement lost 30 ps. The insertion gained only 3.8 ps routed, with 11.7 ps more
skew, because the latest registers then stand elsewhere (the AGC and the packet parser in the estimate), and routed B2 missed setup by 6.6 ps on one endpoint
where B1 kept +14.2 ps. B2 was not taken to the sign-off, and B1 stands.

The power check of the same sign-off gives 75.6 mW at the workload (func, TT), of which 56.5 mW is the macros'
Liberty power with the limits' estimates, against release 3.0's 77.9 mW. Like the IR drop, it rests on the macros'
typical-only views and estimates.

What was run and what was not
-----------------------------

On B1: the flow to the views, ``make stage-timing`` at placement, after the tree and routed, the sign-off's timing and
electrical checks at 800 ps, its timing at 941 ps, its power and IR checks, and ``make floorplan-check``,
``floorplan-check-faults`` (14 faults found on the broken database), ``abstract-compare``, ``check-clock-tree``,
``check-gray-bus``, ``check-slvt``, ``check-spares``, ``check-scan-shift``, ``hold-report`` and
``macro-clock-report MACRO_CLOCK_STAGE=8_final``, all with ``LEVEL=sl_resync_b8``. Release 3.0 was rebuilt from the
flow of commit d434ddc (``make final gds views``), and ``make handoff-compare`` found its database, GDS, netlist and
SPEF equal to the manifest. Not run on the derivative: the whole sign-off (function, logic, DRC, LVS, routing,
antenna and the record), the view checks, the integration trial, the post-reset simulation and the fault cases of
the other checks. B2 was not timed by the sign-off.
