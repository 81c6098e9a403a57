First whole sign-off
====================

The layout of commit bb9abfa was built from a clean build folder by ``make gds`` on four threads (floorplan to GDS in
about eight minutes) and judged by one whole sign-off run in both modes at the SS, TT and FF corners. The run took
26 minutes.

Result
------

Twenty-two checks passed, among them placement, macros, grid, routing, drc, lvs, parasitics, corners, clocks, sdc,
constrained, exceptions, crossings, equiv, rtl, gatesim, bench and coverage. In func mode setup and hold were met at
every corner (worst setup slack +31.5 ps at SS). These failed::

    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]]: dmrs_in_data[47] ...
    ERROR power        error run: power.workload is plusargs, or one of the bench's runs
    ERROR ir           (the same)
    FAIL  electrical   fail slew/func/SS: u_core_clk_mux.u_sel_inv/A 0.3251 ns (at most 0.32)
                       fail port_buffers: 17 ports meet logic with no buffer or pad between
    FAIL  slack        fail hold/shift/SS: -0.37476 ns, u_lane3.wr_gray_q[4] to u_deskew.u_rd3.u_wr_gray_sync.stage1_q[4]
                       fail output_hold/shift/SS: -0.22387 ns, u_lane3.sync_n_q to rx3_sync_n
    FAIL  mutants      fail pending/all: nothing fails under the pending row: remove the row
    ERROR record       runs/signoff.csv has no row for sl_resync

Causes and fixes
----------------

The unread inputs are bits 15 to 31 of the DMRS element tag, which the interface reserves and the estimator ignores,
so they are listed under ``[[allow]]`` with that reason. The power run named ``test=workload``, while the bench's run
is named ``test=workload,seed=1``. The mutant score had risen to the bar with the testbench's new checks, so its
pending row went.

The slew miss is the scan_mode net, a long unbuffered wire from its south pin to the clock muxes at the east centre
and the west edge: it stands under case analysis in both modes, so the flow's electrical repair left it. The ports
without a buffer are those where a port meets a gate directly, such as the reset gating of the valid and ready
outputs. Both belong to the placement stage, which now buffers every port that switches and gives scan_mode a buffer
tree.

In shift mode every domain runs on SCAN_CLK, so the lane-to-core crossings become paths of one clock, and the lane
trees arrive about 170 ps before the core tree. The flow repaired hold in func mode alone. It now also repairs hold
under the shift constraints after the func repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup slack, func, SS
     - +31.5 ps
   * - Hold slack, func, FF
     - met
   * - Hold slack, shift, SS
     - -374.8 ps, 39 endpoints
   * - Core insertion and skew (clocks check)
     - passed
   * - Router markers, routing check
     - 0
   * - DRC (markers outside the stock rules)
     - 0, on 134 of 667 windows
   * - Synthesized cells
     - 60,813
   * - Core area
     - 60,653 um2

The deck checked a fifth of the die's windows, as it does by default for a die of this size. Power and IR drop were
not computed in this run.
