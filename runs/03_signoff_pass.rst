Passing sign-off
================

With the fixes of :doc:`signoff_closure` (port buffers, the scan_mode and scan_clk trees, hold repair in shift mode)
and :doc:`ir_drop` (the register-file power grid), ``make signoff`` was run from an empty build folder. It rebuilt the
design from synthesis to the GDS and the hand-off views on four threads in about 15 minutes, then ran the whole
sign-off with ``--record`` on ten cores in 28 minutes, then the project's own checks. The inputs are those of commit
2ce91be, which also holds the recorded figures in ``runs/signoff.csv``.

Result
------

::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    SIGNOFF PASS sl_resync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK gray_bus PASS
    CHECK clock_tree PASS
    CHECK slvt_share PASS
    CHECK scan_shift PASS
    CHECK post_reset_x PASS
    signoff: 7 passed, 0 failed, 0 open

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (R1, bb9abfa)
     - This run (F1)
   * - Setup slack, func, SS
     - +31.5 ps
     - +48.6 ps
   * - Hold slack, worst mode and corner
     - -374.8 ps (shift, SS)
     - +8.5 ps (FF)
   * - Ports without a buffer
     - 17
     - 0
   * - Worst slew against its limit
     - 325 ps against 320 ps (scan_mode)
     - within limits
   * - IR drop, worst rail
     - 3.03% (VDD)
     - 1.20% (VSS)
   * - Core insertion and skew, SS
     - 333 ps and 25 ps
     - 315.7 ps and 35.0 ps
   * - Gray buses, worst delay and spread
     - 130 ps and 18 ps
     - 310 ps and 79 ps
   * - SLVT share
     - 6.1%
     - 10.6%
   * - Power at the workload
     - 142 mW
     - 142.2 mW

The Gray buses became longer and wider spread than in R1 while staying within 700 ps and 150 ps. The hold repair in
shift mode put delay on the lane-to-core crossings, which in func mode are bounded only by their 700 ps maximum, so
the report of every bus at every corner is worth keeping in view when the layout changes. The SLVT share grew with
the port buffers and the shift-mode repair.

What was not checked: the SRAM macros' timing and power rest on typical-only views and on the locked power
estimates, and the DRC deck ran on 134 of 667 windows.
