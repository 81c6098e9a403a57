Spare cells
===========

Run S1 built the layout with the spare groups of :doc:`../doc/floorplan` (section Spare cells) from synthesis to the
GDS, on four threads in about six minutes, at commit 36f6f4d. Its layout is that of commit cfc16dc, which placed the
spares; the later commits change only the floorplan report and the checks. The same flow without spares, at commit
8ce67be, was rebuilt from its own checkout as the reference and gave the figures of the current design's build to the
last digit.

First placement
---------------

The first build placed group east12 in the strip west of the peer-state macros, in front of their pins, where the
lattice point on the macros found its nearest room. Global routing then marked 93 congested gcells at the macros' pin
edge (x 170 to 180 um, y 120 to 160 um), against 45 without spares. The strip in front of the peer-state pins is now
kept clear like the clock strip and the Gray groups, and the group stands east of the macros. The count there fell to
83, and the figures below are those of the second build.

Effect on placement and timing
------------------------------

Setup slack is at the slow corner in func mode, from the flow's reports (clocks ideal up to placement, global-route
estimates at ``6_groute``, the flow's extraction from ``7_route`` on). A gcell edge over capacity is one over the
capacity that global routing allows itself, with free tracks left in every case, so neither build overflows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares (8ce67be)
     - With spares (S1)
   * - Setup WNS after global placement, before repair
     - -45.3 ps
     - -151.9 ps
   * - Setup WNS after placement repair
     - -3.4 ps
     - -33.2 ps
   * - Setup and hold WNS after the clock tree
     - 0.0 ps, 0.0 ps
     - 0.0 ps, 0.0 ps
   * - Setup WNS at global route
     - +28.7 ps
     - +30.5 ps
   * - Gcell edges over capacity, placement and final global route
     - 128, 107
     - 153, 130
   * - Congestion markers at global route
     - 105
     - 129
   * - Routed wire length
     - 786,572 um
     - 778,331 um
   * - Router markers after routing, at the final stage
     - 0, 0
     - 0, 0
   * - Setup WNS, final
     - +40.6 ps
     - +33.8 ps
   * - Hold WNS, final
     - +9.2 ps
     - +8.9 ps
   * - Design area, final (utilization)
     - 35,509 um2 (59%)
     - 35,577 um2 (59%)
   * - Die area
     - 62,818 um2
     - 62,818 um2

The spares cost the placement estimate most. The worst path after global placement runs through the deskew logic
of the middle zone, whose four groups stand in a zone 12 um wide. An OR5 and an OR4 there drive 27 fF each, and take
191 ps and 311 ps.
The repairs of placement and of the clock tree stage close it, and from the clock tree on the slack is the same
within 7 ps. The worst final path lies in the estimator in both builds, and its slack is set by the clock arrival at
its ends (291.4 ps at the launch against 246.8 ps at the capture with spares, 295.4 ps and 248.9 ps without). Global
routing marks about a fifth more gcells, most of them at the west pin edge of the peer-state macros, which is the one
hot spot in both builds. The design area grows by 68 um2, less than the 94.6 um2 of the spares, because the repairs
add fewer cells.

Sign-off
--------

On the final layout of S1, ``signoff run signoff/sl_resync.toml --only structure,crossings,constrained,equiv,placement
-j 4`` passed every check that it ran (18 minutes, most of it in constrained)::

    PASS  structure    7 of 7 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  crossings    5 of 5 items passed, 82 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  constrained  19 of 19 items passed, 1080 s
    figures: die_area_um2=62818 core_area_um2=60653 cell_area_um2=11721 timed_endpoints=63499

Structure found no constant output, unread input or undriven pin beyond the 17 listed DMRS tag bits, so the tied
spare inputs and the open spare outputs raise nothing. Constrained found no register clock pin without a clock and no
unconstrained endpoint in either mode, which a spare flop with its clock pin tied would have broken, and crossings
found no register whose clock pin takes no clock of the constraints. Equivalence with the synthesized netlist holds
with the 55 spare flops in the layout. The floorplan and scan check passed on the placed database with 55 groups,
990 cells and 94.6 um2 (1.03% of the synthesized cell area), no spare on a chain and the chains' lengths unchanged.

The project's own checks passed on the final layout of S1. The spare flops are among the clock tree's sinks (189 in
each lane, 188 before).

.. list-table::
   :header-rows: 1

   * - Check
     - Without spares (F1)
     - With spares (S1)
   * - Core clock insertion and skew, SS
     - 315.7 ps, 35.0 ps
     - 311.8 ps, 32.0 ps
   * - Lane clocks, worst insertion and skew, SS
     - 153.0 ps, 9.7 ps
     - 138.7 ps, 8.1 ps
   * - Gray pointer buses, worst delay and spread
     - 310 ps, 79 ps
     - 279 ps, 81 ps
   * - SLVT share of cells
     - 10.6%
     - 12.3%
   * - Scan shift, eight chains
     - pass
     - pass, chains of 3,431, 3,431, 3,431, 3,429 and 4 x 184 flops
   * - Control outputs after reset
     - pass
     - pass

The F1 figures are those of :doc:`03_signoff_pass`. Commit 2ce91be of F1 has the same layout scripts, settings and
constraints as the reference.

Not run on S1: the rest of the sign-off (slack, clocks, electrical, routing, antenna, power, IR drop, DRC, LVS and the
function checks). The slack, routing and structure checks ran on the trial ECO of this layout
(:doc:`05_eco_metal_trial`), which differs from it in one output path.
