Integration trial
=================

``make integration-trial`` ran at commit 5f7dd8a on the hand-off views of layout run F1 (commit 2ce91be), in the
layout tool on one thread. The floorplan session and the four timing sessions took 0.44 s together. It read the
abstract ``sl_resync.lef``, the timing models ``sl_resync_func_slow.lib``, ``sl_resync_func_fast.lib``,
``sl_resync_shift_slow.lib`` and ``sl_resync_shift_fast.lib``, the constraints ``sl_resync_func.sdc`` and
``sl_resync_shift.sdc``, and the PHY view ``phy_lanes_late.lib`` and ``phy_lanes_early.lib``, with the kit's technology
and cell LEF and its RVT buffer library of each corner. The views in ``build/sl_resync/views`` and their committed
copies in ``handoff/`` gave the same figures. The closing layout run will renew the views, and these figures with
them. The result was a pass:

::

    ok    abstract: class BLOCK, 220.32 x 285.12 um
    ok    pins: 396 signal pins on their edges, on M4 M5
    ok    top: 88 lane pins face the PHY across the west edge
    ok    derates of sl_resync_func.sdc are the specification's, 0.95 early and 1.05 late
    ok    budgets of sl_resync_func.sdc are the specification's
    clock CORE_CLK at the block's registers 267.1 ps, midway between 243.6 and 290.7 ps, derated 253.8 to 280.5 ps
    ok    lane data reach the block 3700 ps and 150 ps after the PHY's clock, the specification's window
    ok    derates of sl_resync_shift.sdc are the specification's, 0.95 early and 1.05 late
    ok    budgets of sl_resync_shift.sdc are the specification's
    clock SCAN_CLK at the block's registers 494.7 ps, midway between 454.0 and 535.4 ps, derated 470.0 to 519.4 ps
    CHECK integration_trial PASS

Derates
-------

The first trial, at commit c42fdcf, applied none of the block's derates and left up to 38 ps more slack than the block's
flat timing at the ports that were compared. The view checks then showed how the models carry the derates
(:doc:`../doc/integration`, section Views): the setup and hold arcs include them, and the clock-to-output and clock tree
arcs carry none.

The trial now sets the derates of the block's constraints, 0.95 early and 1.05 late, on the delay arcs of the block's
instance, which leaves the setup and hold arcs as they are. The register arrival that the core and scan budgets count
from is the midpoint of the model's clock tree arcs, and it is derated too: 1.05 times the midpoint where a far register
launches into the block and 0.95 times where one captures from it. The trial also fails now when the constraints'
derates differ from the specification's. With the derates the late arc of agc_strobe gives 564.1 ps after the clock edge
at SS in the trial, against 564.0 ps in flat timing with the derates and an ideal clock at the pin.

Worst slack
-----------

Each figure is the worst over the ports of its row, in ps, with the derates. Setup slack in shift mode is 6,291 ps or
more on every row and is left out.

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
     - 110.8
     - 118.5
     - 332.8
     - 50.7
     - 106.4
     - 34.2
   * - FFT outputs (50)
     - 123.2
     - 107.8
     - 318.6
     - 36.5
     - 68.4
     - 24.8
   * - L1 inputs (67)
     - 64.7
     - 103.3
     - 234.2
     - 45.4
     - 91.1
     - 28.8
   * - L1 outputs (67)
     - 131.6
     - 121.4
     - 267.5
     - 41.5
     - 82.4
     - 30.1
   * - Gain outputs (33)
     - 78.4
     - 149.7
     - 222.2
     - 78.8
     - 110.7
     - 67.4
   * - Lane data (80)
     - 4102.1
     - 163.3
     - 4190.1
     - 135.6
     - 73.9
     - 44.8
   * - SYNC~ (4)
     - not timed
     - not timed
     - not timed
     - not timed
     - 75.9
     - 11.0
   * - scan_in (8)
     - not timed
     - not timed
     - not timed
     - not timed
     - 53.7
     - 31.6
   * - scan_out (8)
     - not timed
     - not timed
     - not timed
     - not timed
     - 136.9
     - 40.8

The worst setup slack is at pkt_out_ready (func, SS) and the worst hold slack at rx2_sync_n (shift, FF), as before.
Every core and scan row lost slack to the derates: 13 to 47 ps of setup at SS and 9 to 60 ps of hold, most at the
outputs in shift mode. The lane rows in func mode did not change, because their budgets count from the lane clock edge
and not from a register arrival. The 17 DMRS tag bits that no logic reads (dmrs_in_data[63:47]) have no arcs in the
models and were counted apart, as the trial's port table lists them.

Against the block's own timing
------------------------------

A sample of ports was timed flat in sessions of the layout tool outside the trial, on the routed netlist of run F1 with
its SPEF, at SS and FF in both modes. The first session of each took the block's constraints as they are
(``constraints/func.sdc`` and ``constraints/shift.sdc``). The second took the trial's drivers instead: no driver on the
clock ports, whose clocks reach the block's pins ideal in the trial, and a transition of 50 ps on the lane data, as the
PHY view gives. Both read the parasitics before the constraints, so that each budget counts from the register that is
nearest the mean arrival on the extracted layout. At SS that is the register that the hand-off constraints name
(``u_sched.g_staging[2].place_q[138]`` in func mode). The first record of this trial had read the constraints first, so
its flat figures counted from a register picked on unannotated wires (``u_report.g_place[2].place_q[100]``), and
agc_strobe, for example, had 82.9 ps of setup slack there instead of 91.8 ps.

.. list-table:: Slack at SS in func mode, in ps
   :header-rows: 1

   * - Check
     - Port
     - Flat, block's constraints
     - Flat, trial's drivers
     - Trial before
     - Trial
   * - input setup
     - pkt_out_ready
     - 56.8
     - 59.4
     - 78.0
     - 64.7
   * - input setup
     - fft_out_ready
     - 102.9
     - 105.5
     - 124.2
     - 110.8
   * - output setup
     - agc_strobe
     - 91.8
     - 91.8
     - 120.9
     - 80.7
   * - input hold
     - pkt_in_data[38]
     - 91.9
     - 94.5
     - 116.6
     - 103.3
   * - output hold
     - fft_out_valid
     - 116.6
     - 116.6
     - 142.1
     - 107.8
   * - lane setup
     - rx1_data[7]
     - 4122.4
     - 4102.0
     - 4102.1
     - 4102.1
   * - lane hold
     - rx0_data[10]
     - 141.4
     - 163.3
     - 163.3
     - 163.3

.. list-table:: Hold slack at FF in both modes and in shift mode at SS, in ps
   :header-rows: 1

   * - Mode and corner
     - Check
     - Port
     - Flat, block's constraints
     - Flat, trial's drivers
     - Trial
   * - func, FF
     - input hold
     - pkt_in_data[38]
     - 36.4
     - 37.5
     - 45.4
   * - func, FF
     - input hold
     - dmrs_in_data[36]
     - 41.7
     - 42.8
     - 50.7
   * - func, FF
     - output hold
     - fft_out_valid
     - 43.7
     - 43.7
     - 36.5
   * - func, FF
     - output hold
     - pkt_out_data[45]
     - 51.8
     - 51.8
     - 41.5
   * - func, FF
     - lane hold
     - rx0_data[5]
     - 118.5
     - 135.6
     - 135.6
   * - shift, FF
     - input hold
     - pkt_in_data[38]
     - 21.0
     - 21.6
     - 28.8
   * - shift, FF
     - input hold
     - scan_in[2]
     - 23.7
     - 24.2
     - 31.6
   * - shift, FF
     - output hold
     - fft_out_valid
     - 44.3
     - 44.3
     - 24.8
   * - shift, FF
     - output hold
     - rx2_sync_n
     - 22.2
     - 22.2
     - 11.0
   * - shift, FF
     - output hold
     - scan_out[7]
     - 40.4
     - 40.4
     - 40.8
   * - shift, FF
     - lane hold
     - rx0_data[5]
     - 24.9
     - 37.7
     - 44.8
   * - shift, SS
     - input hold
     - pkt_in_data[38]
     - 65.4
     - 66.8
     - 91.1
   * - shift, SS
     - input hold
     - scan_in[6]
     - 27.8
     - 29.3
     - 53.7
   * - shift, SS
     - output hold
     - agc_strobe
     - 178.5
     - 178.5
     - 128.2

With the derates the trial is within 15 ps of the block's flat timing at the 13 core ports compared in func mode (setup
and hold at SS and FF, of which the tables show a selection). The first trial was up to 29 ps above these flat figures
at the seven ports of the first table. In func mode the lane data agree to 0.1 ps once the flat timing takes the trial's
drivers. The lane differences against the block's own constraints come from the buffer that these put on the lane
inputs, whose edge is sharper than the PHY view's 50 ps, and from the driver on the clock ports.

At the core and scan ports two differences remain, and neither is in the derates. The first is the register arrival that
the budgets count from. The flat timing takes the reference register's own early and late arrival, 245.4 and 285.8 ps at
SS in func mode without the clock port's driver, and 446.0 and 516.5 ps in shift mode. The trial takes the derated
midpoint of the model's clock tree arcs, 253.8 and 280.5 ps, and 470.0 and 519.4 ps. The register's two arrivals lie
further apart than the derates alone would put them, because they differ even without derates (258.3 and 272.2 ps at SS
in func mode), from the clock mux at the root of the domain on, where the late slew is the larger. Input setup in the
trial gains the difference of the late arrivals (5.3 ps at SS in func mode) and input hold that of the early ones
(8.4 ps, and 24.0 ps in shift mode at SS). The driver on the clock ports adds up to 2.6 ps to both.

The second is the clock path that a launching register shares with the reference register inside the block. The flat
timing removes its pessimism at the outputs, by 16.6 to 22.1 ps at SS and 10.1 to 17.9 ps at FF in func mode, and by
43.9 to 48.5 ps at SS and 25.4 to 36.5 ps at FF in shift mode at the core outputs compared (less at rx2_sync_n and
scan_out, whose lane registers share less of the scan clock path with that register). The far register of a top level
shares no clock path inside the block, so the trial takes no such credit and leaves less output slack. The exception is
setup in shift mode at SS at rx2_sync_n and scan_out, where the difference of the early arrivals outweighs the credit
and the trial leaves up to 24 ps more than the flat timing, against more than 6 ns of slack. The integration notes
(:doc:`../doc/integration`, section Top-level wire and skew budgets) give what the top level must keep unspent because
of these differences.

Faults
------

``make integration-trial-faults`` ran the floorplan and the func session at SS on a copy of the views with five
faults (``tests/cases/integration_faults.tcl``). The trial failed with exit code 1 and named each:

::

    FAIL  pin pkt_in_valid on the south edge, not the north
    FAIL  late derate of the block's constraints is 1.0000, the specification's is 1.05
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
- The views give no early and late arrival of the register that the budgets count from, so the differences of that
  arrival and of the shared clock path stay. Only the ports in the two tables above were timed flat.
- The models carry the estimates of the SRAM timing, so paths through the macros are estimates here too.
