Sign-off closure of the routed layout
=====================================

The first whole sign-off run on the routed layout of bb9abfa met setup and hold in func mode at SS, TT and FF, and
failed three items of the layout flow: port buffers, slew on the scan_mode net, and hold in shift mode. This record
covers the changes to placement, routing, ECO and final stages that close them, and the layout that was judged after
them: the commit 1a90dfe with the changed scripts, built from synthesis to GDS by ``make final gds`` in a private
build folder, on four threads. Sign-off ran the placement, grid, electrical, slack and routing checks on that layout.

Failures
--------

The sign-off report of bb9abfa gave::

    electrical  port_buffers   17 ports meet logic with no buffer or pad between: agc_strobe, dmrs_in_valid,
                               fft_out_ready, fft_out_valid, pkt_in_valid and 12 more
    electrical  slew/func/SS   2 pins over; worst u_core_clk_mux.u_sel_inv/A 0.3251 ns (at most 0.32),
                               u_core_clk_mux.u_mux/B2 0.3251 ns
    slack       hold/shift/SS  -0.37476 ns, u_lane3.wr_gray_q[4]$_SDFF_PP0_/QN to
                               u_deskew.u_rd3.u_wr_gray_sync.stage1_q[4]$_DFF_P_/D; 39 of 31587 endpoints miss
    slack       hold/shift/FF  -0.22238 ns, 106 of 31587 endpoints miss
    slack       output_hold/shift/SS  -0.22387 ns, u_lane3.sync_n_q$_SDFF_PP0_/QN to rx3_sync_n; 8 of 162 miss

The same slew failure stood in shift mode, and hold in shift mode failed at TT as well.

Cause
-----

Port buffers. The flow had no step for them, so only the ports whose nets repair had buffered for slew had one.
``buffer_ports`` also passes by the
ports that case analysis holds constant in func mode: scan_mode, scan_en and the eight scan outputs, which the scan
stitch gates with scan_mode. All of them switch in shift mode.

Scan select. Global placement put the five clock muxes beside scan_mode's pin in the south-west corner and buffered
the net there. The clock tree stage then moved each mux beside its clock pin, the core mux 210 um east, so one BUFx3
drove the core mux select over the width of the die. Case analysis holds scan_mode in both modes, so the repairs
after the tree neither saw nor mended the net: the flow's timer gives a constant pin no slew.

Shift hold. scan_clk had the same history. In func mode it is an untimed net, and repair buffered it for slew alone,
with BUFx3 cells 80 to 120 um apart. In shift mode that path took SCAN_CLK to the core mux 295 ps after the lane
muxes (0.336 ns against 0.041 ns at SS), and the core tree below the mux is 150 ps deeper than a lane tree. The lane
registers thus launched 450 ps before the core registers captured. The flow repaired hold in func mode only, where
these crossings carry no hold check. With scan_clk left as it was, a trial of hold repair in both modes on a routed
database of a71cf0b needed 814 buffers and took func setup from 27 to 8 ps.

Fix
---

``flow/place.tcl`` puts a buffer on every switching port before the repairs of placement: ``buffer_ports`` on
the data ports (205 inputs, 154 outputs), and ``insert_buffer`` at the pin for the ten that it passes by. Those ten
are marked dont_touch, so that later repairs keep them.

``flow/route.tcl`` begins, after the tree, by laying out scan_mode and scan_clk anew. The buffers and inverter pairs
that repair left between each port buffer and the loads are taken out, and buffers are put back in chains of at
most 60 um, each group of loads fed from the nearest buffer already placed. scan_mode gets 16 BUFx4 cells. scan_clk
gets 9 BUFx12f cells on M6 and M7, the trunk layers, since on the lower layers the estimate put the core mux 55 ps
later than routing did. Delay buffers (BUFx2, LVT) in front of each lane mux then bring the lane registers to the
mean shift-mode arrival of the core registers, averaged over SS and FF: 12, 13, 15 and 18 of them for lanes 0 to 3.
The clock muxes keep their fixed places beside the clock pins, and the select inverter of each stays in the design.

From the start of routing, every stage times both modes. ``read_shift_mode`` in ``flow/settings.tcl`` reads
``constraints/func.sdc`` and ``constraints/shift.sdc`` into modes of their own, with shift scenes at the slow and fast
corners, so each ``repair_timing -hold`` of routing and ECO mends hold in both modes at once while keeping the func
setup checks, the 700 ps crossing bound among them. No constraint was changed.

The router left three markers at one pin of a register file, ``u_peer.u_word_a.u_macro/wdata_in[59]``, whose wire
reached into the macro's VDD stripe on M4::

    violation type: Short
        srcs: net:VDD net:net2529
        bbox = (170.9040, 159.6960) - (170.9400, 159.7200) on Layer M4

Routing that net again, alone, first among the nets, or with another seed left the same markers: its neighbours'
wires held the tracks at the macro edge. ``route_around_markers`` now takes the wires off every net of the macro
pins within 1.5 um of a marker (21 nets here) and routes them again, and widens the reach to 3 and 6 um if markers
remain. The routing and ECO stages both call it. On the routed layout of a71cf0b, whose detailed route left three
such markers at ``u_peer.u_word_b.u_macro`` and whose ECO route left none, sign-off's routing check found no rule
violation, short or open either.

Results
-------

.. list-table:: Sign-off before and after (ns for shift setup, ps otherwise)
   :header-rows: 1

   * - Item
     - bb9abfa
     - After
   * - setup, func, SS / TT / FF
     - 31.5 / 170.2 / 227.1
     - 48.6 / 172.4 / 231.7
   * - hold, func, SS / TT / FF
     - 26.1 / 16.3 / 8.3
     - 26.2 / 16.1 / 8.5
   * - setup, shift, SS / TT / FF (ns)
     - 6.17 / 6.37 / 6.47
     - 6.29 / 6.46 / 6.53
   * - hold, shift, SS / TT / FF
     - -374.8 / -276.0 / -222.4
     - 26.2 / 16.1 / 8.5
   * - output hold, shift, SS / TT / FF
     - -223.9 / -165.0 / -136.8
     - 140.8 / 90.4 / 51.6
   * - worst slew, SS (limit 320)
     - 325.1, u_core_clk_mux.u_sel_inv/A
     - 233.2, rebuffer6699/A
   * - ports without a buffer
     - 17
     - 0
   * - router markers, shorts, opens
     - 0, 0, 0
     - 0, 0, 0
   * - placed cells, cell area (um2)
     - 75,604, 11,586.7
     - 76,091, 11,653.3
   * - utilization
     - 58.45%
     - 58.55%
   * - hold buffers
     - 8,383
     - 8,585

The worst hold in both modes is now on scan paths into SI pins, which func mode times too. After extraction SCAN_CLK
reaches the core registers at 489.8 ps on average at SS and the lane registers at 501.9 to 529.9 ps; at FF at 300.4
and 285.3 to 296.8 ps.

The project's own checks pass on this layout. The Gray pointer buses take at most 310 ps with a spread of 79 ps, against
120 ps and 7 ps on the routed layout of a71cf0b, within 700 ps and 150 ps: the hold buffers of shift mode lengthen the crossings
unevenly, most on the write pointers of lanes 0 and 1. The core clock has 316 ps of insertion and 35 ps of skew.

.. list-table:: Run times, four threads
   :header-rows: 1

   * - Step
     - Time
   * - floorplan to clock tree (six stages)
     - 1 min 20 s
   * - route (detailed route 31 s)
     - 2 min 18 s
   * - ECO
     - 47 s
   * - final
     - 15 s
   * - whole flow, synthesis reused
     - 4 min 58 s
   * - sign-off, five checks
     - 11 min 49 s

Two builds from the same scripts gave the same DEF, netlist and GDS.

Unchecked and open
------------------

- The other sign-off checks (DRC, LVS, IR drop, power, crossings, constraints and the rest) were not run on this
  layout.
- The balance of the scan clock is set on placement estimates. After extraction the lane registers of lane 3 arrive
  40 ps after the core registers at SS, and shift-mode hold repair covers the rest.
- The register file pins lie 24 nm from the macro's supply stripes on M4, and 52 of the 210 pins share a stripe's
  height. The rip-up mends the markers of this layout, but a grid or macro placement that gives those pins more room
  would remove the cause.
- The stage stamps of make do not yet count ``constraints/shift.sdc`` among the inputs of routing, ECO and final.
