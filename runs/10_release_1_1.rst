Release 1.1: the measure-only AGC mode as a metal-only change
=============================================================

Run E2 is release 1.1. It is the database of release 1.0, rebuilt from the release commit by ``make release-1.0``
(:doc:`09_release_rebuild`), with one functional change made on its spare cells: CTRL[2] becomes agc_measure_only
(``doc/units/agc.rst``, section Measure-only mode). Every cell of release 1.0 keeps its master and its place, and only
metal masks change. ``make signoff`` builds it from an empty build folder: release 1.0 first, then synthesis of the new
RTL, the change (``eco/agc_measure_only.tcl``), the routing of the changed nets, the fill, the GDS and the views.

Change
------

Synthesis of the new RTL gave 61,363 cells by the sign-off's count, 550 more than release 1.0, because a flat synthesis maps the whole block
again. ``make eco-diff`` compares the two synthesized netlists in the equivalence checker and finds one new register
and two changed ones::

    point that differs: u_agc.strobe_q$_SDFF_PP0_:data
    point that differs: u_agc.u_gain_gate.u_icg:input
    point that differs: u_pkt_rx.cfg[28]$_SDFFE_PP0P_:data
    CHECK eco_diff PASS differing=3 unmatched=0

cfg[28] is the new bit (agc_measure_only leads config_t, so the older fields keep their register names). The two AGC
points are the strobe register's D and the gain clock gate's enable, both fed by the load of a measurement result. In
the release 1.0 netlist the CTRL write decode (``_055606_``) and its complement already exist beside CTRL's other
bits, the result load with reset (``_035940_``) already feeds report_valid_q, and each flop gives only QN. The new
cone therefore needs six spares:

.. list-table:: Patch (``build/sl_resync/reports/9_eco_patch.txt``)
   :header-rows: 1

   * - Spare
     - Cell, place (um)
     - Pins
   * - ``spare_packet01_sdfh_0``
     - SDFHx1_L, 92.1 181.0
     - D = eco_measure_only_next, QN = eco_measure_only_n; SE and SI stay tied low
   * - ``spare_packet01_ao22_0``
     - AO22x1_R, 91.7 181.3
     - A1 = _055606_, A2 = eco_config_bit2_n, B1 = _055607_, B2 = eco_measure_only_n, Y = eco_measure_only_hold_n
   * - ``spare_packet01_nor2_0``
     - NOR2x1_R, 93.5 181.3
     - A = eco_measure_only_hold_n, B = net3853 (reset, active high), Y = eco_measure_only_next
   * - ``spare_packet19_buf_0``
     - BUFx4_R, 92.5 275.3
     - A = _000150_ (QN of in_data_q[2]), Y = eco_config_bit2_n
   * - ``spare_packet01_buf_0``
     - BUFx4_R, 92.1 181.3
     - A = eco_measure_only_n, Y = eco_measure_only_agc_n
   * - ``spare_middle01_ao22_0``
     - AO22x1_R, 18.8 107.6
     - A1 = _035940_, A2 = eco_measure_only_agc_n, B1 and B2 tied low, Y = eco_result_load

The register holds the RTL's value (QN its complement), so the equivalence check pairs it with cfg[28] unaided, and the
synchronous reset of the RTL comes from the NOR2. Its D is (write ? bit 2 : bit held) and reset. The AGC's AO22 is an
AND of the result load and the bit's complement. It replaces the result load at pin B of strobe_q's AO21 and at pin
B2 of the clock gate's AO221, whose term B1 and B2 is then strobe low and a result load with the bit clear. The buffer
beside in_data_q[2] carries bit 2 to the register, because the first try tapped the flop's QN directly: 100 um of wire
on an SDFHx1 output gave 342 ps of slew and a setup miss of 16 ps into u_pkt_rx.sched_count[1], which that flop also
drives.

The spare flop was clocked by the core tree from the start (leaf ``clknet_leaf_115__016849_``, which also clocks CTRL's
other two bits), so the change adds no sink and no load to any clock net, and the frozen check holds the clock tree
unchanged without an exception. Pins that leave a net: ``_035940_`` at ``_095807_/B``, ``_029407_`` at
``_085568_/B2``, and the spares' inputs on the tie nets ``spare_packet01_low_0``, ``spare_packet01_low_1``,
``spare_packet19_low_1`` and ``spare_middle01_low_1``. After the change 874 spares are free, in all 55 groups. The new
flop is on no scan chain (``doc/integration.rst``, section Test).

Routing and masks
-----------------

The 16 changed nets (6 new, 6 tapped or cut logic nets, 4 tie nets) were routed with every other net held as special
wiring, on M2 to M5: 339 um of wire (M2 27, M3 32, M4 95, M5 184 um) and 193 vias, with the one violation of the
router's first pass cleared by the next. Every tapped net is wired below M6 in release 1.0, because a tapped net is routed again in
full. The merge lays the routed wires into the patched release database, so that the database keeps every mark and
property of release 1.0. It finds no other net and no component changed, and the filler step adds no cell.

``make eco-masks``, a hierarchical XOR of the release 1.0 and 1.1 streams::

    layer    gds       status     xor
    V0       18/0      unchanged  0
    M1       19/0      unchanged  0
    M2       20/0      changed    101
    V1       21/0      changed    26
    V2       25/0      changed    49
    M3       30/0      changed    117
    V3       35/0      changed    27
    M4       40/0      changed    109
    V4       45/0      changed    44
    M5       50/0      changed    64
    V5       55/0      unchanged  0
    M6       60/0      unchanged  0
    V6       65/0      unchanged  0
    M7       70/0      unchanged  0
    CHECK masks PASS changed=M2,M3,M4,M5,V1,V2,V3,V4

Every base layer (well, fin, gate, active, implants, LIG, LISD, V0, SDT and the Vt layers) and V7 to M9 are unchanged
as well. Eight masks are remade: V1 to V4 and M2 to M5. The frozen check holds V5, M6, V6, M7 and V7 to M9. It does
not hold M1: the 13 new V1 landings each add an M1 enclosure, which the check counts as a change of M1, although each
lies inside the cell pin's M1 shape and the M1 mask is unchanged by the XOR. A copy of the configuration with M1 in
the list failed so::

    fail layer/M1: 13 changes: _000150_ (VIA12 new at 92.367 275.247), _055606_ (VIA12 new at 91.449 181.251), ...

M1 is held by ``make eco-masks`` alone.

Timing of the changed nets
--------------------------

``make eco-paths``, worst slack through each changed net in ps, the flow's extraction, release 1.0 against 1.1:

.. list-table::
   :header-rows: 1

   * - Net
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
     - Worst setup endpoint in 1.1
   * - ``_000150_``
     - 201.6 / 177.8
     - 19.2 / 26.3
     - 9,090.6 / 9,066.8
     - 19.2 / 26.3
     - u_pkt_rx.sched_count[1] D
   * - ``_029407_``
     - 640.6 / 527.4
     - 41.6 / 43.8
     - 9,529.6 / 9,416.4
     - 41.6 / 43.8
     - gain clock gate enable
   * - ``_035940_``
     - 255.0 / 131.1
     - 41.6 / 43.8
     - 9,144.0 / 9,020.1
     - 41.6 / 43.8
     - gain clock gate enable
   * - ``_055606_``, ``_055607_``
     - 363.6 / 303.5
     - 92.2 / 100.4, 109.4 / 123.2
     - 9,252.6 / 9,192.5
     - as func
     - the new register's D
   * - ``net3853``
     - 114.7 / 98.5
     - 90.4 / 65.7
     - 6,476.6 / 6,460.4
     - 90.4 / 65.7
     - pkt_in_ready
   * - ``eco_config_bit2_n``
     - new / 589.1
     - new / 96.4
     - new / 9,478.1
     - new / 96.4
     - the new register's D
   * - ``eco_measure_only_n``, ``_agc_n``
     - new / 494.3
     - new / 40.4, 102.2
     - new / 9,383.3
     - new / 40.4, 102.2
     - gain clock gate enable
   * - ``eco_measure_only_hold_n``, ``_next``
     - new / 303.5
     - new / 40.4
     - new / 9,192.5
     - new / 40.4
     - the new register's D
   * - ``eco_result_load``
     - new / 131.1
     - new / 75.9
     - new / 9,020.1
     - new / 75.9
     - gain clock gate enable

The result load now reaches the clock gate's enable through one more gate, from the spare flop 150 um away, which
leaves 131 ps at SS. The hold slack on ``_000150_`` rose by 7 ps with the buffer's load. The worst slacks of the whole
layout lie on the paths of release 1.0, which the change does not touch. They moved by 0.1 ps at most (table below).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder on commit 72b91bc: release 1.0 rebuilt and
compared with its manifest (``CHECK handoff_compare PASS files=6``), the change made, the GDS and views written in
about 9 minutes on four threads, then the sign-off, which wrote ``runs/signoff.csv``::

    PASS  frozen       15 of 15 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  rtl          7 of 7 items passed, 844 s
    PASS  gatesim      22 of 22 items passed, 1670 s
    PASS  rebuilt      12 of 12 items passed, 2 s
    SIGNOFF PASS sl_resync: 30 passed; not applicable: antenna, levels, faults, record
    figures: synth_cells=61363 die_area_um2=62818 wire_length_um=7.8425e+05 power_mw=142.14 period_ns=0.941
             setup_slack_ns=0.047366 hold_slack_ns=0.006043 timed_endpoints=63501

The frozen check, against ``build/release_1.0/sl_resync/8_final.def``::

    ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes each
    layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16

equiv proved the changed layout equal to the synthesized new RTL (154 outputs, 14,486 registers, 2,940 macro inputs),
rtl proved it against the RTL, and gatesim ran all eleven runs, the new measure_only run with them, on the synthesized
and on the changed netlist from four start states each. The GDS, netlist, SPEF and every view of the build equal those
of the development build from which ``handoff/`` was written, so ``rebuilt`` and ``make handoff-compare`` pass.

.. list-table:: Worst slacks, sign-off, release 1.0 (run F2) against 1.1 (run E2)
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Setup, func, SS
     - +47.4 ps
     - +47.4 ps
   * - Setup, shift, SS
     - +6.29 ns
     - +6.29 ns
   * - Hold, func, FF
     - +7.8 ps
     - +7.9 ps
   * - Hold, shift, FF
     - +6.0 ps
     - +6.0 ps
   * - Output setup, func, SS (agc_gain3[6])
     - +110.7 ps
     - +110.7 ps
   * - Power at the workload, IR drop
     - 142.1 mW, 1.25%
     - 142.1 mW, 1.25%

``signoff run signoff/sl_resync.toml --release`` on the same build, commit b7dc77e holding the recorded figures::

    SIGNOFF PASS sl_resync: 31 passed; not applicable: antenna, levels, faults

The project's own checks of the same layout (``scripts/signoff_steps.sh``) ended ``signoff: 24 passed, 0 failed, 0
open``: the Gray buses, clock trees, SLVT share, scan shift, post-reset state, long run, floorplan (on the release
placement), the release base and the build against their manifests with the fault cases, eco-diff, eco-paths, spares,
masks, hold cells, the integration trial, the views and the unchanged LEF, with their fault cases. A clean clone of
b7dc77e passed ``.ci/run`` (8 steps).

Views
-----

The views were written from the changed database, one session for each mode and corner. The abstract is byte-identical
to release 1.0's (``make eco-lef``, SHA-256 494ef84497aa...). The first merge wrote the changed layout through DEF,
and its abstract gained VDD and VSS pins on M9 that release 1.0's lacks, because the database read back from DEF had
lost its own marks. The merge now lays the wires into the patched release database instead. The six timing models
carry the new AGC paths and the tapped port loads, and both SDC files name a new reference register for the port
budgets, the one nearest the mean clock arrival. check-views, the integration trial and their fault cases pass, and
``handoff/manifest.txt`` names the GDS, netlist and SPEF of release 1.1.

DRC of the changed windows
--------------------------

The sign-off's drc check runs the deck on 134 of the die's 667 windows of 10 um, and each ``--seed`` draws others. The
16 changed nets cross 31 windows (``make drc-coverage``, which now lists them). The release run and eight further
draws (seeds 1 to 8, each in its own folder, all passing with no marker outside the stock rules) checked 363 windows,
23 of the 31 among them::

    build/signoff/drc_seed8: 134 clips, 134 windows, 10 new, union 363
    windows crossed by the 16 nets: 31, checked 23
    net _000150_: 2 windows, not checked: 9,28
    net eco_config_bit2_n: 10 windows, not checked: 9,25 9,26
    net eco_measure_only_agc_n: 17 windows, not checked: 1,13 1,15 1,16 3,17 6,17

The draws reach the same windows as those of release 1.0 at the same seeds. The eight changed windows left lie on
the two long new nets and at the far end of ``_000150_``; the router's own rule check of the whole layout found no
marker in them.

Rebuild from the release commit
-------------------------------

``make release-1.1`` rebuilds release 1.1 from b7dc77e alone, release 1.0 included, and compares the build with
``handoff/release_1.1/manifest.txt``. On commit e06d254 it took 9 minutes on four cores from an empty build folder.
Release 1.0 inside it and release 1.1 each matched their manifests in all six files (the database, the GDS, the
netlist and the three SPEF files), and the rebuild's abstract and timing models are byte-identical to the copies in
``handoff/release_1.1``, which the comparisons of release 2.0 read (``doc/checks.rst``, section Releases)::

    CHECK handoff_compare PASS files=6

Not checked
-----------

The new flop is on no chain, so the scan shift check does not pass through it, and no ATPG has run. The reset value of
CTRL[2] cannot be seen at the ports (``doc/verification.rst``). Eight of the 31 windows that the changed nets cross,
and 304 of the die's 667, were not drawn by the sign-off's DRC deck.
