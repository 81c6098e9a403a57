Runs
====

Every layout run that reached a stage worth recording, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C)
with the constraints' derates and uncertainty. Before the clock tree, clocks are ideal and hold slack is only
indicative. Area is the placed standard-cell and macro area over the core at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2, util.)
     - Record
   * - P1
     - a32e1bc
     - placement
     - -35.3
     - -87.0
     - -11.0
     - not routed
     - not routed
     - 34,497 (57%)
     - :doc:`01_placement`
   * - P2
     - 0baba3f
     - placement
     - -93.1
     - -97.6
     - -9.9
     - not routed
     - not routed
     - 34,585 (57%)
     - :doc:`01_placement`
   * - P3
     - 2dbf12f
     - placement
     - 0.0
     - 0.0
     - -10.3
     - not routed
     - not routed
     - 34,556 (57%)
     - :doc:`01_placement`
   * - C1
     - bb9abfa
     - clock tree, routed privately
     - +27.6 (routed, extracted)
     - 0.0
     - +22.9 SS, +8.2 FF
     - 0
     - 18 to 28 markers, 1 short
     - 60,684 cells
     - :doc:`cts_closure`
   * - R1
     - bb9abfa
     - GDS, whole sign-off
     - +31.5 (func, SS, extracted)
     - 0.0
     - -374.8 (shift, SS), met in func
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 60,653 core, 58%
     - :doc:`02_first_signoff`
   * - F1
     - 2ce91be
     - GDS, whole sign-off, own checks
     - +48.6 (func, SS, extracted)
     - 0.0
     - +8.5 (FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 35,095 of 60,653 core (58%)
     - :doc:`03_signoff_pass`
   * - S1
     - 36f6f4d
     - GDS with spares, and sign-off's structure, crossings, constrained, equiv and placement
     - +33.8 (func, SS, flow extraction)
     - 0.0
     - +8.9 (flow extraction)
     - 0
     - 0 router markers
     - 35,163 of 60,653 core (58%)
     - :doc:`04_spares`
   * - E1
     - 0e569e4
     - metal-only ECO trial on S1, and sign-off's frozen, routing, structure and slack
     - +40.1 (func, SS, extracted)
     - 0.0
     - +8.6 (FF)
     - 0
     - 0 router markers, 0 routing faults in sign-off
     - 35,163 of 60,653 core (58%)
     - :doc:`05_eco_metal_trial`
   * - H1
     - 43d65b2 to ca6efdf
     - GDS in a private build, sign-off's slack, electrical, clocks, routing and placement
     - +36.5, then +47.4 with setup margins of 25 and 20 ps (func, SS, extracted)
     - 0.0
     - +2.8 (shift, FF), then matched pointer cells
     - 0
     - 0 router markers
     - not recorded
     - :doc:`06_hold_at_cause`
   * - F2
     - 7a5fa0e (layout), e4d4144 (testbench)
     - GDS from an empty build folder, whole sign-off, own checks, release, DRC draws (:doc:`08_drc_coverage`)
     - +47.4 (func, SS, extracted)
     - 0.0
     - +6.0 (shift, FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 57.8% of the core
     - :doc:`07_closing_signoff`
   * - B1
     - 46f6325 (release 1.0)
     - GDS and views rebuilt from the release commit, equal to F2 by the release's manifest
     - as F2 (same database)
     - as F2
     - as F2
     - as F2
     - as F2
     - as F2
     - :doc:`09_release_rebuild`
   * - B2
     - 46f6325 (release 1.0)
     - as B1, in a fresh clone without network
     - as F2 (same database)
     - as F2
     - as F2
     - as F2
     - as F2
     - as F2
     - :doc:`09_release_rebuild`
   * - E2
     - 72b91bc (release 1.1)
     - metal-only change on a rebuild of release 1.0, GDS from an empty build folder, whole sign-off, own checks,
       release, DRC draws
     - +47.4 (func, SS, extracted)
     - 0.0
     - +6.0 (shift, FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 57.8% of the core, no cell changed
     - :doc:`10_release_1_1`
   * - E2
     - 72b91bc (layout), b2958ac (power check), 908911e (breakdown)
     - the sign-off's power check alone on the E2 database, split by unit, macro pin, clock tree and block
     - as E2 (same database)
     - as E2
     - as E2
     - as E2
     - as E2
     - as E2
     - :doc:`11_power_measure`
   * - H1
     - 2f00856 to 9138f21
     - release 2.0 trials, each a whole flow to the final stage: macro clock gates on leaves, then at the leaf position
       (SLVT, then LVT), pins from release 1.1, and the scan clock trials against release 1.1's arrival
     - +40.7 (flow's own report, SS)
     - 0.0
     - +10.0 (flow's own report)
     - 0
     - 0 router markers
     - 58% of the core
     - :doc:`12_release_2_0`
   * - H2
     - d8ce868 (release 2.0)
     - new layout at release 1.1's outline and pins, from an empty build folder, whole sign-off, own checks
     - +46.6 (func, SS, extracted)
     - 0.0
     - +7.1 (shift, FF)
     - 0
     - 0 router markers, 0 deck markers outside the stock rules
     - 57.9% of the core
     - :doc:`12_release_2_0`
   * - H2 at 800 ps
     - 0897c36 (measurement), d8ce868 (release 2.0)
     - the sign-off's timing alone on the rebuilt release 2.0 database with CORE_CLK at 800 ps, and its breakdown
     - -94.4 (func, SS, 800 ps)
     - -49,466 (func, SS, 800 ps)
     - +7.1 (shift, FF), as H2
     - as H2 (same database)
     - as H2
     - as H2
     - :doc:`13_release_2_0_at_800ps`
   * - L1
     - b49e504
     - release 2.0's RTL synthesized at 800 ps, the flow as it was, through the clock tree
     - -151.6 (placement, estimated, 800 ps)
     - -232.7
     - not repaired
     - not routed
     - not routed
     - 34,858 (57%)
     - :doc:`14_release_3_0_layout`
   * - L2
     - 6e96462 to bfe0666
     - placement trials at release 2.0's outline: units by load, channel fences, read select moved by rule
     - -33.6 to -269.1 (placement, estimated, 800 ps)
     - -135.0 to -22,903.1
     - not repaired
     - not routed
     - not routed
     - 57%
     - :doc:`14_release_3_0_layout`
   * - L3
     - 9900d43
     - views, sign-off timing and electrical at 800 ps
     - +17.6 (func, SS, 800 ps)
     - 0.0
     - -7.6 (shift, FF)
     - 0
     - 0 router markers
     - 35,313 (58%)
     - :doc:`14_release_3_0_layout`
   * - L4
     - 9bf4215
     - views, sign-off timing and electrical at 800 ps, timing at 941 ps
     - +18.3 (func, SS, 800 ps)
     - 0.0
     - +7.4 (func and shift, FF)
     - 0
     - 0 router markers
     - 35,330 (58%)
     - :doc:`14_release_3_0_layout`
   * - L5
     - 9bf4215 with a trial route stage
     - L4 with flops of ample setup slack made RVT before the hold repair, views; not kept
     - -0.8 (flow's own report, SS, 800 ps)
     - -0.8
     - +9.4 (flow's own report)
     - 0
     - not recorded
     - 58%
     - :doc:`14_release_3_0_layout`
   * - L6
     - 9bf4215 with a trial route stage
     - L5 with 100 ps of setup margin for the flops made RVT, views; not kept
     - +13.6 (flow's own report, SS, 800 ps)
     - 0.0
     - +5.7 (flow's own report)
     - 0
     - not recorded
     - 58%
     - :doc:`14_release_3_0_layout`
   * - L7
     - 6acb6b4, flow of L4
     - release 3.0's unit changes, views, sign-off timing, electrical and the logic and layout groups
     - +10.2 (func, SS, 800 ps)
     - 0.0
     - -11.3 (func and shift, FF), one scan hop off a held pointer net
     - 0
     - 0 router markers
     - 35,495 (59%)
     - :doc:`14_release_3_0_layout`
   * - L8
     - e3f4622
     - L7 with the registered entry gate decodes and the scan hop delay cell of the ECO stage; every sign-off group
       but the RTL and project checks
     - +2.5 (func, SS, 800 ps)
     - 0.0
     - +6.0 (shift, FF)
     - 0
     - 0 markers (DRC in the sign-off)
     - 35,552 (59%)
     - :doc:`14_release_3_0_layout`
   * - L9
     - 73ed49c
     - L8 with the chains in the order of the clock tree
     - +9.5 (func, SS, 800 ps)
     - 0.0
     - +6.1 (shift, FF)
     - 0
     - 0 router markers
     - 35,488 (59%)
     - :doc:`14_release_3_0_layout`
   * - L10
     - d8a7547
     - L9 with the output registers at their pins; release 3.0, rebuilt by ``make signoff``
     - +5.4 (func, SS, 800 ps)
     - 0.0
     - +0.3 (shift, FF)
     - 0
     - 0 router markers
     - 35,715 (59%)
     - :doc:`15_release_3_0`
   * - B1
     - a635cf8
     - sl_resync_b8 (the derivative), routed; the sign-off's timing and electrical checks pass
     - +15.9 (func, SS, 800 ps)
     - 0.0
     - +5.2 (shift, FF)
     - 0
     - 0 router markers
     - 35,618 (59%)
     - :doc:`16_b8_layout`
   * - B2
     - a635cf8 with a trial floorplan
     - B1 with the short column at the east end, routed, not kept
     - +2.5 (the flow's figure)
     - 0.0
     - +7.0 (the flow's figure)
     - 0
     - 6 router markers
     - 35,806 (59%)
     - :doc:`16_b8_layout`
   * - C1
     - adb47c1
     - sl_resync_b8 on release 5.0's outline (207.36 x 270.00 um), long columns at full height, routed; whole sign-off
     - +19.8 (func, SS, 800 ps)
     - 0.0
     - -1.3 (shift, FF)
     - 0
     - 0 router markers
     - 35,274 (65%)
     - :doc:`18_release_5_0`
   * - C2
     - adb47c1 with a trial floorplan
     - C1 with the long columns flush south under a 9.36 um north strip, routed at four threads, not kept
     - -4.7 (the flow's figure)
     - -12.9
     - not timed
     - 0
     - not read
     - not read
     - :doc:`18_release_5_0`
   * - C3
     - 97a7be1 with a trial hook
     - C1 with the tree's copies of clock gates, routed, not kept
     - +13.4 (func, SS, ``make stage-timing``)
     - 0.0
     - +9.9 (the flow's figure)
     - 0
     - 0 router markers
     - not read
     - :doc:`18_release_5_0`
   * - C4
     - ce7dd4e
     - C3 with the pocket's clock delayed by the ECO stage; whole sign-off, not kept (no equivalence proof)
     - +2.3 (func, SS, 800 ps)
     - 0.0
     - +6.9 (func and shift, FF)
     - 0
     - 0 router markers
     - 35,331 (66%)
     - :doc:`18_release_5_0`
   * - C5
     - a8bd047
     - C1 with C4's delays, routed; sign-off without the record, not kept
     - +11.5 (func, SS, ``make stage-timing``)
     - 0.0
     - -0.7 (shift, FF)
     - 0
     - 0 router markers
     - not read
     - :doc:`18_release_5_0`
   * - C6
     - a8bd047 with a trial ECO stage
     - C5 with the constraints read again after the delays, not kept
     - +0.8 (func, SS, ``make stage-timing``)
     - 0.0
     - +9.8 (shift, FF, ``make stage-timing``)
     - 0
     - not read
     - not read
     - :doc:`18_release_5_0`
   * - C7
     - 921229e
     - C1 with the ECO stage's last hold step on the inputs in both modes; release 5.0
     - +12.3 (func, SS, 800 ps)
     - 0.0
     - +4.1 (shift, FF)
     - 0
     - 0 router markers
     - 35,274 (65%)
     - :doc:`18_release_5_0`
   * - L11
     - bfadcdf (and 94333ef, the same layout)
     - sl_resync with the estimator mend on release 3.0's floorplan
     - +4.2 (func, SS, 800 ps)
     - 0.0
     - +7.6 (func and shift, FF)
     - 0
     - 0 router markers
     - 35,876 (59%)
     - :doc:`19_estimator_mend`
   * - C8
     - bfadcdf
     - sl_resync_b8 with the estimator mend on release 5.0's floorplan; not kept
     - sign-off timing only, setup passed
     - 0.0
     - -11.2 (shift, FF, lane pointer buses)
     - 0
     - 0 router markers
     - not read
     - :doc:`19_estimator_mend`
   * - C9
     - 94333ef
     - C8 with up to six delay cells a pointer bit
     - +10.1 (func, SS, 800 ps)
     - 0.0
     - +3.6 (func and shift, FF)
     - 0
     - 0 router markers
     - 35,710 (66%)
     - :doc:`19_estimator_mend`
