First placements
================

The first synthesis of the whole design counted 63,186 cells at FILTER_TAPS = 6. Four taps came nearest the planned
50,000 and gave 60,662 cells, so FILTER_TAPS became 4 and the specification's planned size became about 61,000
cells (:doc:`../doc/specification`, section Size). The three runs below placed that netlist with ``make place``,
which swaps in scan flops, stitches the eight chains and repairs, on four threads. Slack is at the slow corner with
ideal clocks.

P1: the AGC report across the core
----------------------------------

Every failing path ran from the AGC's level register to the eight places of the report queue::

    Startpoint: u_agc.level_q[21]$_DFF_P_
    Endpoint: u_report.g_place[3].place_q[21]$_DFF_P_
       678.5 ^ load_slew7126/Y (BUFx3_ASAP7_75t_R)
       851.4 ^ _082658_/Y (AO32x1_ASAP7_75t_L)
                             -35.3   slack (VIOLATED)

The AGC lies in the south of the middle zone and the report queue under the north pins, so the wire took 680 ps
through eight buffers before the queue's input multiplexer. Every report source now enters a register at the report
unit first (commit 0baba3f), which costs one cycle of report latency and splits the wire from the multiplexer.

P2: fft_out_valid away from its pin
-----------------------------------

The next placement missed by 93 ps on the output port path of fft_out_valid::

    Startpoint: u_corr.u_output.fft_valid$_SDFFE_PP0P_
    Endpoint: fft_out_valid (output port clocked by CORE_CLK)
       657.2 ^ load_slew6787/Y (BUFx2_ASAP7_75t_R)
                             -93.1   slack (VIOLATED)

The same register drove the port and the output FIFO's read logic, so the placer put it between the FIFO and the east
edge, and its port wire needed eleven buffers. The port now has its own copy of the register (commit 33d6066). The
same run also missed by 5 ps from the configuration register in the packet unit to the estimator's loop filter, so
the estimator now registers the configuration on arrival.

P3
--

With both changes the placed design meets setup at the slow corner with ideal clocks (WNS 0, TNS 0). Hold is -10 ps
before the clock tree, which the repair after the tree closes.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - P1
     - -35.3
     - -87.0
     - u_agc.level_q to the report queue
   * - P2
     - -93.1
     - -97.6
     - u_corr.u_output.fft_valid to fft_out_valid
   * - P3
     - 0.0
     - 0.0
     - none failing

The utilization after placement is 57% (54% at the floorplan). Nothing in these runs was routed.
