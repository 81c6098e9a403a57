Integration trial
=================

``make integration-trial`` ran at commit c42fdcf on the hand-off views of layout run F1 (commit 2ce91be), in the
layout tool on one thread. The floorplan session and the four timing sessions took 0.35 s together. It read the
abstract ``sl_resync.lef``, the timing models ``sl_resync_func_slow.lib``, ``sl_resync_func_fast.lib``,
``sl_resync_shift_slow.lib`` and ``sl_resync_shift_fast.lib``, the constraints ``sl_resync_func.sdc`` and
``sl_resync_shift.sdc``, and the PHY view ``phy_lanes_late.lib`` and ``phy_lanes_early.lib``, with the kit's technology
and cell LEF and its RVT buffer library of each corner. The result was a pass:

::

    ok    abstract: class BLOCK, 220.32 x 285.12 um
    ok    pins: 396 signal pins on their edges, on M4 M5
    ok    top: 88 lane pins face the PHY across the west edge
    ok    budgets of sl_resync_func.sdc are the specification's
    clock CORE_CLK at the block's registers 267.1 ps, midway between 243.6 and 290.7 ps
    ok    lane data reach the block 3700 ps and 150 ps after the PHY's clock, the specification's window
    ok    budgets of sl_resync_shift.sdc are the specification's
    clock SCAN_CLK at the block's registers 494.7 ps, midway between 454.0 and 535.4 ps
    CHECK integration_trial PASS

Worst slack
-----------

Each figure is the worst over the ports of its row, in ps. Setup slack in shift mode is 6,315 ps or more on every
row and is left out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, func, SS
     - Hold, func, SS
     - Setup, func, FF
     - Hold, func, FF
     - Hold, shift, SS
     - Hold, shift, FF
   * - FFT inputs (49)
     - 124.2
     - 131.9
     - 341.5
     - 59.4
     - 131.1
     - 49.0
   * - FFT outputs (50)
     - 170.4
     - 142.1
     - 347.7
     - 57.3
     - 124.6
     - 57.9
   * - L1 inputs (67)
     - 78.0
     - 116.6
     - 242.9
     - 54.1
     - 115.8
     - 43.6
   * - L1 outputs (67)
     - 171.7
     - 156.4
     - 292.4
     - 62.6
     - 139.3
     - 63.4
   * - Gain outputs (33)
     - 118.8
     - 186.2
     - 246.8
     - 101.8
     - 169.1
     - 102.6
   * - Lane data (80)
     - 4102.1
     - 163.3
     - 4190.1
     - 135.6
     - 98.6
     - 59.6
   * - SYNC~ (4)
     - not timed
     - not timed
     - not timed
     - not timed
     - 132.5
     - 43.3
   * - scan_in (8)
     - not timed
     - not timed
     - not timed
     - not timed
     - 78.5
     - 46.4
   * - scan_out (8)
     - not timed
     - not timed
     - not timed
     - not timed
     - 196.7
     - 74.7

The worst setup slack is at pkt_out_ready (func, SS) and the worst hold slack at rx2_sync_n (shift, FF). The 17
DMRS tag bits that no logic reads (dmrs_in_data[63:47]) have no arcs in the models and were counted apart, as the
trial's port table lists them.

Against the block's own timing
------------------------------

To see how far the views can be trusted, seven ports were timed flat at SS in the layout tool, on the final database
of run F1 with its SPEF and ``constraints/func.sdc`` as the block is constrained, once with the constraints' 5%
derates and once with them set to 1.0. The ports are the worst of their rows above, except agc_strobe, which
sign-off names.

.. list-table:: Slack at SS in ps
   :header-rows: 1

   * - Check
     - Port
     - Flat, derated
     - Flat, no derate
     - Trial
   * - input setup
     - pkt_out_ready
     - 57.6
     - 99.1
     - 78.0
   * - input setup
     - fft_out_ready
     - 103.7
     - 150.1
     - 124.2
   * - output setup
     - agc_strobe
     - 82.9
     - 113.1
     - 120.9
   * - input hold
     - pkt_in_data[38]
     - 88.5
     - 122.0
     - 116.6
   * - output hold
     - fft_out_valid
     - 117.4
     - 142.5
     - 142.1
   * - lane setup
     - rx1_data[7]
     - 4122.4
     - 4139.9
     - 4102.1
   * - lane hold
     - rx0_data[10]
     - 141.4
     - 154.4
     - 163.3

The trial is up to 38 ps more generous than the block's derated timing, and close to its timing without derates. The
timing models hold the block's nominal delays: the late clock-to-output arc of agc_strobe in
``sl_resync_func_slow.lib`` is 537.3 ps at 0 ps of clock slew and 542.0 ps at 20 ps, and flat timing without derates
gives 541.8 ps from the core_clk pin at 20 ps of slew, against 568.9 ps with them. The trial cannot add the derates
itself, because a derate on the model scales each check arc whole, the clock path inside it included. Sign-off of run
F1 reported 107.9 ps at agc_strobe and 141.6 ps at fft_out_valid, between the two flat figures.

Two smaller differences remain. The trial counts a budget from the midway point of the model's clock tree arcs
(267.1 ps at SS), where the block's constraints take one reference register near the mean port-register arrival
(273.8 ps in sign-off's clock report). The trial's clocks also reach the block's pins with no slew, while the block's
constraints drive them through a buffer.

Faults
------

``make integration-trial-faults`` ran the floorplan and the func session at SS on a copy of the views with four
faults (``tests/cases/integration_faults.tcl``). The trial failed with exit code 1 and named each:

::

    FAIL  pin pkt_in_valid on the south edge, not the north
    FAIL  budget of pkt_in_data[0] in the block's constraints is CORE_CLK 400.0000 0.0000 mean, the specification's is CORE_CLK 470 0 mean
    FAIL  60 more budgets differ from the specification's
    FAIL  lane data rx0_data[0] arrive at 7900.0 ps after the PHY's clock, the specification's window has 3700 ps
    FAIL  setup slack of lanes in -97.9 ps at rx1_data[7]
    FAIL  fft out: 1 ports not timed (fft_out_valid)
    CHECK integration_trial FAIL floorplan func/slow

What it does not cover
----------------------

- No top-level wire was drawn or extracted, so every figure is at zero wire delay. The top level's routes to the pins
  through the abstract, whose obstructions cover the whole die on M1 to M9, were not tried.
- The PHY has no abstract here, and its stand-in is placed only to link the netlist. ``phy_lanes.v`` was not read.
- The typical models, the netlist, the SPEF and the GDS were not read, and no flat timing of the top level was run.
- Reset inputs, SYNC~ in func mode and the test ports in func mode are asynchronous or constant and were not timed.
- The models carry no on-chip variation derate, so every figure above is nominal (see the comparison).
- The models carry the estimates of the SRAM timing, so paths through the macros are estimates here too.
