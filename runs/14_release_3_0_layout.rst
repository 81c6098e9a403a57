Release 3.0 layout at 800 ps: runs L1 to L10
============================================

Runs L1 to L6 lay out release 2.0's RTL, synthesized with CORE_CLK at 800 ps, at release 2.0's outline, pins and pin
order. The RTL changes of release 3.0 are not in these runs. Synthesis at 800 ps gives 62,409 cells (release 2.0:
60,684 at 941 ps) with 15.4% SLVT, and estimates the clock met with 0 ps to spare. Every figure is at SS in func mode
and 800 ps unless stated. Placement and clock tree figures come from ``make stage-timing`` (OpenROAD, estimated
wires, ideal clocks before the tree), routed figures from the sign-off's timing check
(``signoff run signoff/sl_resync.toml --only timing,electrical``) and from ``make stage-timing STAGE=8_final`` on the
flow's extraction. Every run used CPUs 0 to 7.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - L1
     - b49e504
     - the flow as it was, with the core sized from the synthesized area, through the clock tree
   * - L2
     - 6e96462 to bfe0666
     - placement trials: unit groups by load, fences in the store channels, the read select moved by rule
   * - L3
     - 9900d43
     - whole flow to the views, read select and port registers moved after the chains were stitched
   * - L4
     - 9bf4215
     - whole flow to the views, read select and port registers moved before the chains are stitched
   * - L5
     - 9bf4215 with a trial route stage
     - L4 with the flops of ample setup slack made RVT before the hold repair, not kept
   * - L6
     - as L5
     - L5 with 100 ps of margin, not kept

Outline and pins
----------------

The floorplan sized the core from the synthesized area, which gave 216.432 x 282.960 um for this netlist in L1. From
L2 on it holds release 2.0's core, 216.000 x 280.800 um (``core_size`` in ``flow/settings.tcl``), at 54.1%
utilization. On L4, ``make abstract-compare ABSTRACT_REFERENCE=handoff/release_2.0/sl_resync.lef`` gives::

    CHECK abstract_size PASS size=220.32,285.12
    CHECK abstract_pins PASS pins=398 shapes=488

Every obstruction layer has the same rectangles as release 2.0's, so the abstract's obstructions did not change.

Placement
---------

L1 failed on 13 endpoints at placement. The worst, -151.6 ps, ran from ``u_est.in_data_q[43]`` to the enable of
``u_est.g_history[3].u_gate.u_icg`` over 710 um of wire: its AO21 stood at x = 24.7 um in the AGC group, while its
register and gate stand at the east edge. The floorplan had counted the AO21 with the AGC because a scan enable leaf
net tied it to ten AGC cells, and the group's fence held it there. Cells now join the unit of the loads that they
drive (commit 6e96462), and the path passes at -6.0 ps before repair.

The store read select was then placed by rule (:doc:`../doc/floorplan`, section Read select). Fences over the three
channels pushed the store's address decode and the scheduler's cells out to the fence edges. Moving the cells
without fences left the select lines' buffer chains along the cells' old places, and the lines missed by up to
140.9 ps (``u_store.rd_sel_q[10]`` through ten BUFx2 in a chain, 660 ps). Rebuilding the lines from their registers
cleared that.

.. list-table:: Placement trials, setup at SS, 800 ps, estimated wires, ideal clocks (ps)
   :header-rows: 1

   * - Trial
     - Failing endpoints
     - WNS
     - TNS
     - Worst bank read path
   * - L1, as the flow was
     - 13
     - -151.6
     - -232.7
     - +42.3 (bank 12)
   * - Units by load
     - 9
     - -34.3
     - -143.3
     - +90.6 (bank 12)
   * - Channel fences for the read select
     - 397
     - -269.1
     - -22,903.1
     - -55.9 (5 banks fail)
   * - Read select moved, select buffers kept
     - 64
     - -140.9
     - -2,625.7
     - +85.5 (bank 2)
   * - Read select moved, select lines rebuilt (bfe0666)
     - 10
     - -33.6
     - -135.0
     - +94.3 (bank 2)
   * - L4
     - 10
     - -33.5
     - -142.1
     - +86.6 (bank 2)

By unit, against release 2.0 timed at 800 ps (:doc:`13_release_2_0_at_800ps`, routed), with L4 at each stage:

.. list-table:: Setup by unit at SS, 800 ps: failing endpoints and WNS (ps)
   :header-rows: 1

   * - Unit
     - Release 2.0, routed
     - L1, placement
     - L4, placement
     - L4, clock tree
     - L4, routed
   * - Estimator (u_est)
     - 693, -94.4
     - 5, -151.6
     - 1, -6.0
     - 3, -3.6
     - 0, +35.5
   * - Correction pipe (u_corr)
     - 370, -89.3
     - 0, +2.4
     - 0, +2.5
     - 2, -2.6
     - 0, +29.9
   * - AGC (u_agc)
     - 28, -87.1
     - 0, +16.4
     - 0, +13.6
     - 0, +13.5
     - 0, +41.2
   * - Report transmitter (u_report)
     - 129, -77.7
     - 0, +36.3
     - 0, +50.7
     - 0, +20.3
     - 0, +16.8
   * - Scheduler (u_sched)
     - 59, -56.2
     - 0, +41.8
     - 0, +37.1
     - 0, +44.7
     - 0, +55.1
   * - Packet parser (u_pkt_rx)
     - 5, -49.3
     - 0, +49.8
     - 2, -25.3
     - 0, +24.2
     - 0, +25.1
   * - Output ports
     - 29, -49.1
     - 8, -41.3
     - 7, -33.5
     - 0, +34.5
     - 0, +84.2
   * - Symbol store (u_store)
     - 0, +21.1
     - 0, +24.0
     - 0, +48.0
     - 0, +130.4
     - 0, +104.8
   * - Deskew (u_deskew)
     - 0, +8.8
     - 0, +51.0
     - 0, +64.8
     - 0, +51.2
     - 0, +107.9

Most of the gain over release 2.0 is the synthesis at 800 ps, not the layout: the failing paths of release 2.0 were
logic depth (18 to 32 cells, 2 to 14 ps of wire), and this netlist is mapped for 800 ps. At placement the misses
left are the handshake outputs of the core reset synchronizer (pkt_out_valid -33.5 ps, dmrs_in_ready -11.2 ps), three
gain outputs (-10.0 ps) and two packet parser inputs, all before any timing repair and with ideal clocks. After the
tree and repair they pass. The worst paths of each unit are in ``build/sl_resync/timing/STAGE/unit_paths_func_SS_800.tsv``.

Store read path
---------------

Each bank's read path runs from its macro clock pin through the select to ``u_store.rd_data_q``. All 16 are
positive at the first placement and stay so:

.. list-table:: Worst bit of each bank's read path in L4, SS (ps)
   :header-rows: 1

   * - Bank
     - Placement, 800 ps
     - Clock tree, 800 ps
     - Routed, 800 ps
     - Routed, 941 ps
     - Release 2.0 routed, 800 ps
   * - 0
     - +269.2
     - +243.0
     - +251.8
     - +392.8
     - +116.7
   * - 1
     - +272.9
     - +219.0
     - +240.6
     - +381.6
     - +111.3
   * - 2
     - +86.6
     - +151.7
     - +121.9
     - +262.9
     - +24.4
   * - 3
     - +113.4
     - +151.6
     - +157.5
     - +298.5
     - +64.9
   * - 4
     - +223.0
     - +180.6
     - +201.4
     - +342.4
     - +80.1
   * - 5
     - +219.0
     - +202.8
     - +207.3
     - +348.3
     - +56.2
   * - 6
     - +249.6
     - +261.2
     - +225.1
     - +366.1
     - +222.9
   * - 7
     - +243.5
     - +240.9
     - +206.5
     - +347.5
     - +201.8
   * - 8
     - +274.6
     - +287.8
     - +287.5
     - +428.5
     - +171.8
   * - 9
     - +271.7
     - +279.0
     - +255.2
     - +396.2
     - +144.8
   * - 10
     - +256.2
     - +208.9
     - +188.3
     - +329.3
     - +185.7
   * - 11
     - +253.4
     - +202.1
     - +180.4
     - +321.4
     - +137.0
   * - 12
     - +158.7
     - +143.0
     - +132.9
     - +273.9
     - +98.7
   * - 13
     - +161.4
     - +153.7
     - +139.1
     - +280.1
     - +143.1
   * - 14
     - +176.0
     - +179.1
     - +174.7
     - +315.7
     - +44.8
   * - 15
     - +171.5
     - +180.6
     - +179.9
     - +320.9
     - +34.7

The cone holds 1,386 cells and the 128 registers: 469 are placed in the west channel, 553 in the middle and 492 in the
east. The RTL still groups the banks 0 to 5, 6 to 11 and 12 to 15, so the cells that take banks 10 and 11 with the
middle pair are reached from two pairs and go to the middle channel. The worst banks, 2 and 12, are the top banks of
the long columns, whose pins lie farthest from the middle of their channel.

Routed layout
-------------

L3 and L4 routed with no overflow (188 gcell edges over the adjusted capacity, each with free tracks, against 141 in
release 2.0) and no router marker or antenna fault. The flow's own reports (extracted after routing):

.. list-table:: Flow reports of L4, setup and hold over both modes and corners (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - Placement (ideal clocks)
     - -33.4
     - -8.4
   * - Clock tree, after repair
     - 0.0
     - -42.3, repaired on global routes
   * - Global route
     - +2.7
     - -16.1
   * - Detailed route, extracted
     - +3.6
     - -30.6
   * - ECO stage and final
     - +19.9
     - +9.8

Run H2, at 941 ps, went from 0.0 ps after the tree to +20.8 ps at global route and +40.7 ps routed. L4 reached +2.7
ps at global route, where the repair stopped short of its 25 ps margin, +3.6 ps routed and +19.9 ps after the ECO
stage's repair on the extracted wires. No stage lost setup.

The sign-off's timing at 800 ps:

.. list-table:: Sign-off timing at 800 ps (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, L3
     - Hold, L3
     - Setup, L4
     - Hold, L4
   * - func, SS
     - +17.6
     - +20.9
     - +18.3
     - +26.7
   * - func, TT
     - +102.4
     - +13.6
     - +99.0
     - +15.9
   * - func, FF
     - +142.8
     - +8.0
     - +140.3
     - +7.4
   * - shift, SS
     - +6,343.4
     - -6.3
     - +6,384.4
     - +25.7
   * - shift, TT
     - +6,502.9
     - -6.4
     - +6,511.7
     - +15.4
   * - shift, FF
     - +6,587.6
     - -7.6
     - +6,578.4
     - +7.4

L3 failed two checks::

    fail slew/func/SS: 14 pins over; worst u_store.rd_data_q[105]$_DFF_P_/SE 0.3323 ns (at most 0.32)
    fail hold/shift/FF: -0.007589 ns (at least 0), pkt_out_ready to u_report.out_data_q[52]$_DFFE_PP_/D;
         12 of 31617 endpoints miss, by 0.0714 ns in all

The read registers had moved after the chains were stitched, and kept the scan enable leaves of their old places.
In L4 the read select and the port registers move before the stitching (commit 9bf4215), the scan enable tree
follows them, and both checks pass. In L3 the shift-mode hold miss came with the late leaf of the
``u_report.out_data_q`` registers (330 ps against the mean of 308 ps at FF), and it did not return in L4. All eight
timing and electrical checks of L4 pass (setup +18.3 ps, hold +7.4 ps)::

    figures: period_ns=0.8 setup_slack_ns=0.018289 hold_slack_ns=0.007383 timed_endpoints=63559

At 941 ps (``signoff run signoff/sl_resync_941ps.toml --only timing``) setup keeps +159.3 ps at SS, +240.0 ps at TT
and +281.3 ps at FF, hold is as at 800 ps, and every timing check passes but sdc, which fails, as it must, on the
period against the limits of 800 ps::

    fail period/func: CORE_CLK: 0.941 ns (at most 0.8, [[timing.clock]] period_ns)
    figures: period_ns=0.941 setup_slack_ns=0.15929 hold_slack_ns=0.007383

On the flow's extraction at 941 ps every unit keeps at least +157.8 ps (the worst at pkt_out_ready into the report
transmitter), and every bank +262.9 ps.

Clocks
------

The sign-off's clock check of L4 passes: the port registers of CORE_CLK lie within 9.3 ps of the mean arrival at SS
(limit 40 ps, 5% of the period), 7.1 ps at TT and 5.7 ps at FF, and the clock pin slew is at most 30.1 ps at TT.

``make check-clock-tree`` on L4 (routed, extracted) holds every flop and macro clock pin, the gated ones included:

.. list-table:: Clock trees of L4, insertion and skew (ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - SS, latest
     - SS, skew
     - TT, latest
     - FF, latest
     - Limits
   * - CORE_CLK
     - 13,813
     - 324.1
     - 26.5
     - 248.4
     - 209.5
     - 350, 80
   * - RXCLK0 to RXCLK3
     - 189 each
     - 135.3 to 180.4
     - 5.2 to 7.1
     - 100.4 to 136.6
     - 82.6 to 113.0
     - 250, 80

The latest core sink is ``u_peer.u_word_a.u_macro/wclk`` at 324.1 ps. In L3 it was the read registers, at 333.9 ps
with 44.6 ps of skew: moved after the stitching, they sat at the end of their old leaves. The macro clock gates
stand at their leaf positions as in release 2.0, and at SS every bank's clock pin lies within 9.6 ps of the mean of
its launching registers (``make macro-clock-report MACRO_CLOCK_STAGE=8_final``). The Gray pointer buses keep their bounds
(``make check-gray-bus``)::

    worst delay=220ps spread=26ps, limits 700.0 ps and under 150.0 ps
    CHECK gray_bus PASS

Threshold voltage, leakage and hold
-----------------------------------

Setup is met at 800 ps with the threshold voltages that synthesis and the repairs chose, so no cell was made SLVT by
hand. ``make check-slvt``::

    SLVT share 18.51%, limit 35.0%

.. list-table:: Threshold voltage, leakage at SS and hold cells, release 2.0 (H2) against L4
   :header-rows: 1

   * - Figure
     - Release 2.0
     - L4
   * - SLVT share of cells
     - 9.6%
     - 18.5%
   * - Flops LVT, SLVT (of about 14,500)
     - 910, 418
     - 1,431, 1,002
   * - Leakage at SS, logic (mW)
     - 0.622
     - 1.097
   * - Leakage at SS, with the macros (mW)
     - 3.458
     - 3.934
   * - Hold cells (area, um2)
     - 1,761 (119.5)
     - 2,685 (178.6)

``make hold-report`` on L4 (release 2.0's figures in brackets, read by ``scripts/hold_cells.tcl`` on its rebuilt
database): scan hops 825 cells (460), data 898 (487), crossings 100 (97), ports 483 (401), macros 379 (316). Most of
the rise is at FF in func mode (555 scan hop and 821 data cells). Synthesis at 800 ps made 1,002 flops SLVT and 1,431
LVT, against 418 and 910 in release 2.0, and a fast flop's scan hop to its neighbour's SI, or its short path to the
next register, needs more delay at FF. Run L5 tried that cause: in the route stage, after the setup repair on global routes and before the hold repair,
every LVT or SLVT flop whose launched and captured paths kept 60 ps of setup slack was made RVT (1,752 flops). It
was not kept:

.. list-table:: Flops made RVT before the hold repair (L5) against L4
   :header-rows: 1

   * - Figure
     - L4
     - L5
   * - Hold cells (scan hop, data)
     - 2,685 (825, 898)
     - 2,419 (604, 888)
   * - Leakage at SS, sequential and total logic (mW)
     - 0.290, 1.097
     - 0.156, 0.965
   * - SLVT share
     - 18.5%
     - 17.8%
   * - Flow's setup WNS at global route, routed and final (ps)
     - +2.7, +3.6, +19.9
     - -23.1, -15.8, -0.8

The swaps added up on paths between two swapped flops, so 60 ps of margin at each end was not enough, and the final
layout missed setup by 0.8 ps in the flow's own timing. The scan hops lost 221 cells, but the data paths kept theirs,
so the data hold cells at FF have another cause, not yet traced. Run L6 repeated the trial with 100 ps of margin:
657 flops went to RVT, the flow's final setup was +13.6 ps (L4: +19.9 ps), and the hold cells fell only to 2,639
(802 scan hop, 897 data). Neither trial was run through the sign-off, and the route stage is as in L4.

Hold cells by cause
-------------------

The trees of ``make hold-report`` were read once more at FF on each final layout: for every tree, its worst path,
the clock arrivals of the launching and capturing flops, the clock-to-output of the launching flop, the slack with
the delay of the tree's own cells taken out, and the number of tree levels between the two flops' leaves. Three
causes account for the rise from release 2.0 to L4.

Scheduler copies. The staging, next and current schedules of ``u_sched`` are copied bank to bank, one inverter or
mux a bit, and each bank (234 or 936 registers) has its own clock gate. The tree builder hung the gates on separate
branches, which part high in the tree (below ``clkbuf_2_0__f`` in L4), so the two registers of a copy share little
of their clock path. In L4,
``u_sched.next_q[789]`` is clocked at 166.7 ps and ``u_sched.current_q[789]`` at 207.3 ps (FF, early against late),
against 38.6 ps of clock-to-output and 6.4 ps of inverter, with 9.6 ps of reconvergence credit. The mean arrival of
the current bank lies 10.0 ps after that of the next bank in L4, and 2.2 ps in release 2.0. The copies took 869 of
L4's 898 data cells (release 2.0: 478 of 487), 738 of them from next to current.

Scan hops between far leaves. The chains were taken leaf by leaf, with the next leaf chosen by location, and the
nearest leaf often hangs on another branch of the tree. Hops whose leaves part five or more levels up met 20 to 30
ps of skew at FF and took 352 cells in L4 (release 2.0: 251).

Fast flops and the repair margin. A hop within one leaf meets no skew, but an SLVT flop's clock-to-output is about
19 ps shorter than an RVT flop's. Such hops keep +7.5 ps at FF without their cell, less than the repair's 10 ps
margin on global routes, so each gets a cell: 343 in L4 against 95 in release 2.0. Over the scan and data classes,
1,276 of L4's cells stand on ends that keep 0 to 10 ps without them on the final layout (release 2.0: 569).

The same causes hold for release 3.0's RTL. Run B3 is the flow of commit efdd783 on that RTL (2,323 hold cells). Its copies took 871 of 894 data cells, the far
scan hops 210 cells and the SLVT hops within a leaf 212.

Fixes and trials
----------------

Commit 3fe7132 takes each chain in a walk down the clock tree, the nearest branch first at every level, so a hop
leaves a branch only where the branch's flops end. Trials T1 to T3 added the scheduler's gates on one clock net, the
net of the gate nearest the root, so that a copy's registers part only below it:

.. list-table:: Runs on release 3.0's RTL at 800 ps
   :header-rows: 1

   * - Run
     - Change against B3
   * - B3
     - none (commit efdd783)
   * - T1
     - chains in tree order, schedule gates on one net
   * - T2
     - T1, with delay cells ahead of the staging gates until the staging banks clock no earlier than the next bank
   * - T3
     - T1, with the next and current gates moved one tree level up when their bank clocks later than its feeder
   * - T4
     - chains in tree order alone (commit 3fe7132)

.. list-table:: Hold cells by class (``scripts/hold_cells.tcl``)
   :header-rows: 1

   * - Class
     - Release 2.0
     - L4
     - B3
     - T1
     - T2
     - T3
     - T4
   * - scan hop
     - 460
     - 825
     - 596
     - 337
     - 407
     - 314
     - 304
   * - data
     - 487
     - 898
     - 894
     - 882
     - 239
     - 59
     - 928
   * - crossing
     - 97
     - 100
     - 102
     - 110
     - 119
     - 102
     - 108
   * - port
     - 401
     - 483
     - 423
     - 412
     - 559
     - 356
     - 413
   * - macro
     - 316
     - 379
     - 308
     - 310
     - 317
     - 294
     - 298
   * - total
     - 1,761
     - 2,685
     - 2,323
     - 2,051
     - 1,641
     - 1,125
     - 2,051
   * - area (um2)
     - 119.5
     - 178.6
     - 152.8
     - 143.8
     - 121.4
     - 78.6
     - 139.4

In T1 the far scan hops fell from 210 cells to 7 and the next to current copies from 809 to none, but the next bank
then clocked 22 ps after the staging banks at FF, because its subtree below the shared net is one level deeper,
and the staging to next copies took 862 cells. T2 delayed the staging banks instead, which moved the middle of the
register arrivals 22 ps later at SS, and with it every port budget: the port cells rose, the first hop from
``scan_in[3]`` missed hold and the setup at ``pkt_in_data[27]`` fell to +4.1 ps.
T3 moved the next and current gates up, and the banks then clock at 159 to 163 ps (staging), 160.1 ps (next) and
146.8 ps (current) at FF. The sign-off's timing and electrical checks on these layouts
(``signoff run --only timing,electrical``), run on CPUs 10 to 13 like the builds:

.. list-table:: Sign-off slack at 800 ps (ps) and core clock skew at SS
   :header-rows: 1

   * - Figure
     - B3
     - T2
     - T3
     - T4
   * - Setup, func SS
     - +10.2
     - +4.1
     - +5.1
     - +10.2
   * - Hold, func TT and FF
     - -4.8, -11.3
     - +15.0, +4.0
     - +14.9, +4.7
     - +15.6, +7.5
   * - Hold, shift SS, TT and FF
     - +3.5, -4.8, -11.3
     - -0.0, -5.5, -10.4
     - +14.3, +14.7, +4.7
     - +21.3, +14.4, +7.5
   * - CORE_CLK skew at SS (``make check-clock-tree``)
     - 42.0
     - not run
     - 70.7
     - not run

B3 misses hold on one scan hop from a Gray pointer register, whose net is held from every repair::

    fail hold/shift/FF: -0.011251 ns (at least 0), u_deskew.u_rd2.rd_gray_q[0]$_SDFF_PP0_/QN to u_agc.s1_q_hh_q[5]$_DFF_P_/SI

T3 passes every slack item, with its worst hold on the same pointer register's hop, now
to ``u_agc.acc_q[0]``, at +4.7 ps. Its setup at SS falls to +5.1 ps on the port path from ``pkt_out_ready`` to
``u_report.out_data_q[10]``, under the 10 ps kept for release 3.0, and the current bank, 70 ps before the latest
core register at SS, brings the skew within 9.3 ps of its limit. The schedule gates were therefore not committed.

T4 is the branch as committed. The chains alone take the scan hop cells from 596 to 304 and the total from 2,323
to 2,051 (139.4 um2), which is still above release 2.0's 1,761 because the scheduler's copies keep theirs (928
data cells, 854 of them binding in shift mode). All 39 slack items pass, with setup +10.2 ps at SS on
``pkt_out_ready`` to ``u_report.out_data_q[12]`` and hold +7.5 ps at FF, again on the pointer register's hop, now to
``u_agc.sample_q[9]``. The layout's register arrival is 280.1 ps at SS in func mode (B3: 276.3 ps).

Release 3.0's RTL: runs L7 to L10
---------------------------------

L7 to L10 lay out the RTL of release 3.0 (the estimator, correction pipe, AGC, scheduler, packet parser, port and
read select changes at equal latency, :doc:`../doc/units/estimator` and the other unit documents) with the flow of
L4. Each ran the whole flow to the views on CPUs 0 to 7 at eight threads and was judged by the sign-off's timing,
electrical, clock and power checks (``signoff run signoff/sl_resync.toml --only ...`` on its build); L8 also passed
every logic, layout and deck check of the sign-off (size, structure, crossings, equivalence, RTL match, placement,
macros, grid, routing, DRC, LVS, gate-level simulation).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Setup, func SS
     - Hold, worst
     - Hold cells
   * - L7
     - 6acb6b4 with L4's flow
     - the RTL of the unit changes, without the registered entry gate decodes
     - +10.2 ps
     - -11.3 ps (func and shift, FF), one end: the scan hop ``u_deskew.u_rd2.rd_gray_q[0]`` to
       ``u_agc.s1_q_hh_q[5]/SI``
     - 2,323
   * - L8
     - e3f4622
     - L7 with the entry gate decodes registered (e088dd2), and the ECO stage putting a delay cell on a scan hop
       from a held pointer net
     - +2.5 ps, ``pkt_in_data[40]`` behind two hold cells
     - +6.0 ps (shift, FF)
     - not counted
   * - L9
     - 73ed49c
     - L8 with the chains in the order of the clock tree (3fe7132)
     - +9.5 ps, ``pkt_out_ready`` to ``u_report.out_data_q[9]``
     - +6.1 ps (shift, FF), +6.9 ps (func, FF)
     - 1,835
   * - L10
     - d8a7547
     - L9 with the output registers that hold their value through their own select placed at their pins (154
       port registers, 9 in L9)
     - +5.4 ps, ``pkt_out_ready`` to ``u_report.out_data_q[55]``
     - +0.3 ps (shift, FF, ``scan_in[2]`` to its chain's first flop), +7.1 ps (func, FF)
     - 1,826

L10 is release 3.0 (:doc:`15_release_3_0`). In L9 the rule that puts output registers at their pins found only the
nine whose output feeds ports alone; the AGC's gain registers, like the FFT and L1 output data registers, read their
own output back through the enable's select, so they stayed where placement put them. From d8a7547 a register's own
data input does not count against it, and the select goes with it. The gain outputs then leave from registers at the
south pins. The ready-input paths into the L1 output registers set the worst setup slack in L9 and L10 alike.

The scan hop of L7 is the pointer register's, whose net every repair leaves alone (:doc:`../doc/floorplan`); the
leftover round of the ECO stage could not buffer it and said so in its log. From L8 on the leftover round takes the
scan input off the held net with a delay cell, and the pointer's synchronizer loads stay as they are. In L9 the hop
needs no cell, since the chain leaves the pointer's leaf only where that leaf's flops end.

Synthesis of L9's RTL at 800 ps gives 63,816 cells (14,838 registers, 32,487 um2) with 12.0% SLVT and estimates the
clock met with 1 ps to spare; release 2.0's RTL gave 62,409 cells and 15.4% SLVT the same way. At placement (``make
stage-timing``, estimated wires, ideal clocks, before any repair) the estimator's worst path keeps +0.1 ps, against
-94.4 ps for release 2.0's layout at 800 ps in :doc:`13_release_2_0_at_800ps` and -6.0 ps in L4; the AGC keeps -0.3
ps, the packet parser +1.1 ps and the scheduler +30.2 ps. Two long wires fail before repair: the correction pipe's
read address to bank 5 (-178.2 ps over 537 um, ``u_corr.u_sequencer.store_rd_addr[0]`` to
``u_store.g_bank[5].u_bank.u_macro/addr_in[4]``) and the read register to the window's new tap register (-73.8 ps
over 491 um, ``u_store.rd_data_q[34]`` to ``u_corr.u_window.taps_q[98]``), because the read registers stand in the
store's middle channel. The repair after the tree buffers both; after the tree 3 endpoints fail by up to 5.8 ps
(scheduler 2, correction 1) on estimated wires, and the ECO stage's repair on the extracted layout closes them.

.. list-table:: Store read path of L10 (release 3.0) at SS, 800 ps, worst bit of each bank (ps)
   :header-rows: 1

   * - Stage
     - Worst bank
     - Banks 0 to 15
   * - Placement
     - +196.1 (bank 14)
     - 200.0 203.5 272.5 253.7 243.4 246.4 252.2 246.2 243.9 249.1 199.5 196.9 203.7 207.2 196.1 202.4
   * - After the tree
     - +74.3 (bank 5)
     - 158.2 149.3 154.1 241.2 150.7 74.3 186.1 229.4 190.7 238.1 154.8 173.1 91.9 133.5 99.2 93.3
   * - Routed (the flow's extraction)
     - +130.2 (bank 12)
     - 210.9 214.9 219.4 270.4 160.3 132.9 209.4 193.0 217.9 215.0 141.6 142.6 130.2 154.0 135.9 135.5

All 16 banks are positive at the first placement, as the plan asks, against +24.4 ps for release 2.0 at 800 ps. The
placement and tree figures are on estimated wires with ideal and built clocks (``make stage-timing``); after the tree
the bank clocks are not yet repaired against the read registers' leaf, which the routed figures show recovered. L9
gave +193.1 ps at placement and +115.1 ps after the tree. At placement L10 has the same failing units as L9 before
repair (the correction pipe's long wires, -82.8 ps, and 1 endpoint each in the packet parser and AGC within 2.3 ps).

Not checked or open
-------------------

- L1 to L6 lay out release 2.0's RTL; L7 to L10 that of release 3.0. On release 2.0's RTL the port register rule
  found only the four SYNC~ registers, because the gain registers also feed the AGC; on release 3.0's RTL with the
  rule of d8a7547 it places 154.
- L10 keeps 0.3 ps of hold in shift mode at FF from ``scan_in[2]`` to the first flop of chain 2; the sign-off's bar is
  0 ps and the flow's hold margin is 10 ps on its own estimate. The input's hold at the top level is the integration
  trial's to judge (:doc:`15_release_3_0`).
- The causes of the hold cells are found (section Hold cells by cause), and the chains follow the tree (T4: 2,051
  hold cells). The scheduler's banks still clock apart in the flow: T3 took the hold cells to 1,125 but left setup
  at SS at +5.1 ps and the core skew at 70.7 ps. The Gray pointer register's scan hop has the least hold slack in
  every run and no repair may touch its net. The SLVT hops within a leaf keep their cells while the repair pads to 10 ps.
- On L4 the sign-off was run with ``--only timing,electrical`` at 800 ps and ``--only timing`` at 941 ps, and no
  other group; the gate-level scan shift and the equivalence check were not run on L4. L8 passed every group of the
  sign-off but lock, the RTL checks and the project's; L10 is signed off whole in :doc:`15_release_3_0`.
- The macros have typical-only views, so the store read path figures are estimates.
