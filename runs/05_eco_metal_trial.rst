Metal-only ECO trial
====================

The metal-only ECO stage was tried once on the final layout of run S1 (commit 0e569e4), with a change made for the
trial alone: ``tests/cases/eco_metal_invert_gain.tcl`` inverts bit 0 of the lane 1 gain code (``agc_gain1[0]``) in
front of its port buffer. The design itself has no ECO. The run is
``make eco-metal ECO_CHANGE=tests/cases/eco_metal_invert_gain.tcl CPU_SET=4-7 PNR_THREADS=4``, about 30 s, followed
by ``signoff run signoff/sl_resync_eco_trial.toml --only frozen,routing,structure,slack -j 4`` (10 minutes).

Change
------

The logic net of the output, ``net6212``, runs from ``rebuffer3059`` in the AGC to the port buffer ``output6212`` at
the south edge. The free inverter with the least distance from the driver plus the distance to the port buffer was
``spare_middle00_inv_3`` (INVx2_ASAP7_75t_R at 21.5, 37.1 um, in the AGC half of the middle zone). Its input came off
its group's tie net and went onto ``net6212``, and its output drives the port buffer through the new net
``eco_spare_middle00_inv_3``.

.. list-table:: Nets rerouted
   :header-rows: 1

   * - Net
     - Change
     - Layers after
   * - ``net6212``
     - the port buffer's input leaves it, the spare's input joins it
     - M2 to M5
   * - ``eco_spare_middle00_inv_3``
     - new, from the spare's output to the port buffer
     - M2 to M5
   * - ``spare_middle00_low_0``
     - the spare's input leaves the tie net
     - M2 to M4

The router routed these three nets with every other net held as special wiring, 61 um of wire and 33 vias. Its first
pass left one violation, which the next iteration cleared. A scratch route of the same patched DEF without the held
nets, in a session outside the flow, also changed these three nets alone, so on this change the holding was not needed,
though the stage keeps it for changes near crowded pins. The merge found that no other net and no component differs from
``8_final.def``. The router's rule check of the result found 0 markers and the antenna check 0 violations.

Sign-off
--------

::

    PASS  structure    7 of 7 items passed, 66 s
    PASS  frozen       11 of 11 items passed, 210 s
    PASS  slack        39 of 39 items passed, 466 s
    PASS  routing      5 of 5 items passed, 622 s
    SIGNOFF PARTIAL sl_resync_eco_trial (not signed off): 4 passed

The frozen check's items and figures in the run's ``report.json``, with the start ``build/sl_resync/8_final.def``::

    ports        pass  0 changes
    clock_tree   pass  0 changes
    placement    pass  0 changes
    base_layers  pass  0 changes
    pins         pass  0 changes
    pin_order    pass  0 changes
    outline      pass  0 changes
    layer/V7     pass  0 changes
    layer/M8     pass  0 changes
    layer/V8     pass  0 changes
    layer/M9     pass  0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

A second frozen run, with a copy of the configuration that also held V0 and M1, passed V0 and failed on M1::

    fail layer/M1: 3 changes: eco_spare_middle00_inv_3 (VIA12 new at 21.519 37.035), net6212 (VIA12 new at
    21.411 37.143), spare_middle00_low_0 (VIA12 new at 20.223 37.143)

Each rerouted net reaches its cell pins from M2 through V1, and the new VIA12 landings count as M1 shapes, so a change
of connection at a cell pin changes M1. The trial configuration holds V7 to M9 only.

Timing
------

.. list-table:: agc_gain1[0], flow extraction, before and after the change
   :header-rows: 1

   * - Check
     - Before (8_final)
     - After (9_eco_metal)
   * - Setup, SS
     - +96.1 ps
     - +85.5 ps
   * - Hold, FF
     - +94.0 ps
     - +96.6 ps

The inverter adds 22.9 ps at SS. The buffer ahead of it now drives only the short net to the spare (37.0 ps against
44.0 ps), and the port buffer switches the other edge (64.2 ps against 69.5 ps), so the output comes 10.6 ps later.
In sign-off the changed output became the worst output setup path at SS, at +103.5 ps, against a 520 ps output
delay. The worst setup slack of the layout, +40.1 ps (func, SS, in the estimator), and the worst hold slack, +8.6 ps
(FF), lie on paths that the change does not touch.

Not checked
-----------

The trial's function was not checked: the testbench, the gate-level runs and the equivalence proof were not run on
the changed netlist, which differs from both the RTL and the synthesized netlist by design. Antennas were checked by
the layout tool only, and the sign-off's antenna, DRC, LVS, IR drop and electrical checks, and the project's own
checks, were not run on the trial layout. The gain code's four-state value after reset was not simulated.
