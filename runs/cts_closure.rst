Core clock tree closure
=======================

The clock tree stage (``flow/cts.tcl``) was run on the placed database of the 63,208-cell synthesis until the core
tree met its targets, and then on that of the 60,684-cell synthesis of the make flow. Both were routed with
``flow/route.tcl`` and extracted to confirm the figures. Insertion is the late arrival with the 5% derate at every
register and macro clock pin, skew is the spread of the arrival midway between early and late over the same pins (as
sign-off counts it), and slew is the largest at a register clock pin at the typical corner. Each corner was timed in
a session of its own.

Cause
-----

The first tree reached 360 ps at the slow corner and 230 ps of clock-pin slew at typical. Cells took about 240 ps
of the latest path and wire 117 ps, of which 60 ps was the last net (arrival in ps, cell, location in um, pin)::

      247.6  BUFx6f_ASAP7_75t_L    (164.8,176.8)  clkbuf_leaf_11__017546_/Y
      275.6  ICGx8DC_ASAP7_75t_SL  (195.8,194.4)  u_corr.u_nco.u_out_gate.u_icg/GCLK
      300.5  BUFx12f_ASAP7_75t_SL  (164.4,177.1)  clkbuf_0__017587_/Y, fanout 32
      360.4  SDFHx1_ASAP7_75t_SL   (204.6,226.3)  u_corr.u_nco.sine[4]$_DFF_P_/CLK, slew 181.9

Three faults were behind it. The placement groups keep every other cell out of their boxes, so the legalizer moved
the leaf buffers of the correction and estimator registers, about half of all sinks, out of their groups, up to
80 um from the registers they drive. The tree builder moved the core clock mux from the east edge to (94, 140) in the
store, because the script had moved it to the pin without fixing it there. And the script hung each macro clock pin
on the nearest net that fed a leaf buffer, found through clock gates as well: 10 of the 24 macro pins came to lie
behind gates of other units (bank 0 behind ``u_report.g_place[7]``, for example), a fault of function.

The estimate of clock wires was not a cause. Clock nets are priced by the layers that they are routed on, and
``set_wire_rc -clock`` with M2, M5 or M4 and M5 left every arrival unchanged.

Fix
---

The muxes are legalized beside their pins, fixed and made SLVT. The placement groups are taken down while the trees
are built and put back with the same boxes and members, and the clock buffers in a box join its group. The macro
clock pins stay on their nets, which put them among the register leaves and no longer behind a gate. The root and
trunk cell became BUFx16f SLVT, BUFx16f was added to the tree cells, and BUFx4 was dropped.

Routing then added 29 ps to the sinks behind the store channels (5 to 10 ps elsewhere), where branch nets detoured
around the banks. A leaf whose registers lay on both sides of a bank pair came to 57 ps of slew at typical, and
another, routed around the peer-state macros, to 65 ps where the estimate gave at most 35 ps. Every core net that
feeds other tree cells is now held to M6 and M7, a leaf cluster spans at most 25 um, and the leaves aim at 40 ps of
slew at the slow corner.

.. list-table:: Core clock at each step, 63,208-cell synthesis, slow corner
   :header-rows: 1

   * - Step
     - Insertion (ps)
     - Skew (ps)
     - Slew at SS (ps)
   * - first tree
     - 360.4
     - 73.0
     - 230.1
   * - mux fixed at the pin
     - 385.4
     - 83.9 (late only)
     - 247.8
   * - groups taken down during the tree
     - 347.1
     - 43.0 (late only)
     - 33.2
   * - SLVT mux, BUFx16f, slew aim 50 ps
     - 324.7
     - 42.1
     - 57.7
   * - macro pins left on the tree
     - 308.9
     - 26.0
     - 50.5
   * - cluster span 25 um, routed
     - 338.7
     - 49.2
     - 51.8
   * - branch nets on M6 and M7, routed
     - 325.5
     - 39.1
     - 77.9
   * - slew aim 40 ps, routed
     - 327.8
     - 38.9
     - 41.7

Fixing the mux alone made the tree later, because the leaves of the grouped registers still stood far from them.

Results
-------

.. list-table:: Core clock before and after, 63,208-cell synthesis
   :header-rows: 1

   * - Corner
     - Insertion before (ps)
     - Insertion after (ps)
     - Skew before (ps)
     - Skew after (ps)
     - Slew before (ps)
     - Slew after (ps)
   * - SS
     - 360.4
     - 312.3 (routed 327.8)
     - 73.0
     - 27.6 (routed 38.9)
     -
     -
   * - TT
     - 287.4
     - 241.7 (routed 256.1)
     - 69.6
     - 23.3 (routed 33.6)
     - 230.5
     - 30.7 (routed 33.3)
   * - FF
     - 251.8
     - 204.9 (routed 218.6)
     - 72.4
     - 22.4 (routed 31.3)
     -
     -

.. list-table:: Clock trees on the 60,684-cell synthesis
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, tree / routed (ps)
     - Skew, tree / routed (ps)
     - Slew, tree / routed (ps)
   * - CORE_CLK
     - SS
     - 322.6 / 319.5
     - 21.5 / 34.2
     -
   * - CORE_CLK
     - TT
     - 248.7 / 246.0
     - 19.4 / 27.2
     - 29.9 / 30.6
   * - CORE_CLK
     - FF
     - 209.9 / 207.2
     - 21.1 / 25.5
     -
   * - RXCLK0 to RXCLK3
     - SS
     - 138.5 to 175.1 / 132.5 to 165.5
     - 4.6 to 7.9 / 5.6 to 8.7
     -
   * - RXCLK0 to RXCLK3
     - TT
     - 104.7 to 130.6 / 99.4 to 125.2
     - 5.4 to 6.3 / 3.8 to 7.3
     - 23.2 / 23.9

The core tree of the 60,684-cell synthesis has 1,042 buffers and 35.1 mm of wire for 13,499 sinks. Gated and ungated sinks arrive together (287.7 to 319.5 ps against 283.6 to 314.9 ps at the slow corner after
routing), and so do the macro pins (294.5 to 314.9 ps). The registers on port paths lie at most 9.1 ps from the mean
arrival, against 47 ps. Timing repair after the tree meets setup and hold at both corners, and routing keeps them.

.. list-table:: Worst slack on the 60,684-cell synthesis
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - after the tree and its repair
     - 11.8
     - 9.6
     - 2.9
   * - after routing, extracted
     - 27.6
     - 22.9
     - 8.2

The stage takes 60 to 85 s on four threads: about 30 s for the trees and 25 s for the setup repair. It adds 1,104
clock buffers and about 2,700 hold buffers, against 903 and 3,354 before.

Unchecked and open
------------------

- The routed figures come from layouts that the router left with 18 to 28 DRC markers and one short on a signal net.
  Extraction refuses such a layout in the flow, and was told here to pass the faults.
- No script of the project yet checks insertion and skew at every corner. The figures above come from timing
  sessions that read the arrival at every register and macro clock pin.
- Slew inside the tree reaches 83 ps at the slow corner at a branch buffer's input. The constraints set no slew limit
  on clock paths, so only the register pins are judged.
- In shift mode two data nets exceed the 320 ps slew limit after the repair, which runs in func mode only.
- Some lane registers are placed outside their lane's band (42 of lane 2, and the reset synchronizer of lane 3 up to
  150 um north of its band), and their leaves follow them. The lane trees still meet their targets.
- scan_in[0] is timed against CORE_CLK at the pin, so the first register of chain 0 needs about 270 ps of hold
  buffers.
- Not tried: a repair pass over the built tree, copies of clock gates, and skew spent on data paths. The skew left
  no need for them.
