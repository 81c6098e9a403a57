Release 2.0 at 800 ps: the measurement for the 1.25 GHz grade
==============================================================

Release 2.0 (run H2) was timed with CORE_CLK at 800 ps, the period of the modem's 1.25 GHz grade, with the lane and
scan clocks, the uncertainty, the derates and the port budgets in picoseconds as released. The layout, RTL and netlist
are release 2.0's, unchanged. ``make timing-800`` ran on commit 0897c36 on the database that ``make release-2.0``
rebuilt from the release commit. ``make handoff-compare`` finds it equal to release 2.0's manifest (database, GDS,
netlist and SPEF), and its 8_final.def is run H2's (SHA-256 5ab79ce1...). Release 1.1's database, rebuilt beside it
with 8_final.def equal to run E2's (fdaf7608...), serves for the comparison of the store read paths. The target
runs:

- the sign-off's timing checks, ``signoff run signoff/sl_resync_800ps.toml --only timing``, whose configuration
  includes the locked limits, names the rebuilt database and sets CORE_PERIOD_PS to 800 in func mode
  (``constraints/func.sdc`` keeps 941 ps otherwise);
- a session in OpenROAD for each mode and corner, func at 800 and at 941 ps, on the sign-off's database and parasitics
  (``scripts/period_timing.tcl``), and one on release 1.1 for its store read paths;
- the logic levels of the store's bank select in both releases' synthesized netlists (``scripts/select_levels.tcl``);
- the integration trial on release 2.0's hand-off views at 941 and 800 ps;
- the tables of ``build/timing_800/report.txt`` (``scripts/period_report.py``), from which the figures below come.

It took 43 minutes on four cores: 17 for the sign-off's timing, 7 for the extraction of release 1.1 and 19 for the
sessions, the counts and the trial. A session spends most of its 5 minutes reading the constraints. ``make
timing-800-faults`` then refused, as it must, a sign-off report with a failed sdc check and a session table with a
torn line.

A first run on the release's own build folder (run H2's database, not rebuilt) gave the same sign-off figures and
items, and the same parasitics byte for byte. The timing sessions first ran in the layout tool. Its timer gave
1,374 failing endpoints and -52.7 ns where the sign-off gave 1,313 and -49.5 ns, because it counted the output budgets
from the reference register's early arrival, 23 ps less at TT. The sessions therefore run in OpenROAD, which gives the
sign-off's figures to the endpoint.

Constraints
-----------

The func constraints take the core period from CORE_PERIOD_PS where a run sets it and keep 941 ps otherwise
(commit a9582d8), so the 941 ps result is unchanged. Synthesis of the release 2.0 RTL with the new constraints gives
the release's netlist byte for byte (SHA-256 bbc773f4...). The constraints as the sign-off read them at 800 ps
(``timing/func/SS/effective.sdc``) differ from run H2's in the CORE_CLK period line alone, at SS and at FF, and shift
mode's are equal. The sessions at 941 ps give run H2's sign-off figures: setup +46.6, +177.9 and +236.2 ps and hold
+23.0, +14.9 and +7.4 ps at SS, TT and FF.

Sign-off timing
---------------

The sign-off run fails on slack alone. Its other seven timing checks pass: corners, parasitics, clocks (insertion,
slew and port skew), electrical, sdc, constrained and exceptions. The lane clocks, SCAN_CLK and every hold check are
unchanged, and every setup figure of CORE_CLK moves by exactly 141.0 ps:

.. list-table:: Sign-off slack (ps), run H2 at 941 ps and the rebuilt database at 800 ps
   :header-rows: 1

   * - Mode, corner
     - Setup, 941 ps
     - Setup, 800 ps
     - Failing endpoints, 800 ps
     - TNS, 800 ps
     - Hold, 941 ps
     - Hold, 800 ps
   * - func, SS
     - +46.6
     - -94.4
     - 1,284 of 31,617 register endpoints, 29 of 154 outputs
     - -48,910 and -556
     - +23.0
     - +23.0
   * - func, TT
     - +177.9
     - +36.9
     - 0
     - 0
     - +14.9
     - +14.9
   * - func, FF
     - +236.2
     - +95.2
     - 0
     - 0
     - +7.4
     - +7.4
   * - shift, SS
     - +6,248.6
     - +6,248.6
     - 0
     - 0
     - +23.0
     - +23.0
   * - shift, TT
     - +6,425.9
     - +6,425.9
     - 0
     - 0
     - +14.9
     - +14.9
   * - shift, FF
     - +6,510.3
     - +6,510.3
     - 0
     - 0
     - +7.1
     - +7.1

From ``build/timing_800/signoff/report.json``::

    fail setup/func/SS: -0.094394 ns (at least 0), u_est.elem3_index[0]$_DFF_P_/QN to u_est.correction4[14]$_DFF_P_/D;
         1284 of 31617 endpoints miss, by 48.91 ns in all
    fail output_setup/func/SS: -0.049106 ns (at least 0), u_agc.gain_q[8]$_SDFF_PP0_/QN to agc_gain1[0];
         29 of 154 endpoints miss, by 0.5558 ns in all
    pass setup/func/TT: 0.036858 ns (at least 0), pkt_out_ready to u_report.out_data_q[20]$_DFFE_PP_/D

The pulse width slack at SS falls from 384 to 313 ps and the minimum period slack at the elastic buffers' read clock
from 784 to 643 ps. Only the slow corner fails. At TT the worst path is pkt_out_ready into the report transmitter, +36.9 ps.

Failing endpoints
-----------------

The sessions give the sign-off's count: 1,313 failing endpoints at func SS, -94.4 ps and -49,462.6 ps in all (the
sign-off's 48.91 and 0.556 ns), and none at TT, FF or in shift mode. By unit (the top-level instance of the endpoint, the ports apart):

.. list-table:: Failing setup endpoints at SS and 800 ps by unit (TNS in ps)
   :header-rows: 1

   * - Unit
     - Endpoints
     - Failing
     - WNS (ps)
     - TNS (ps)
   * - Estimator (u_est)
     - 7,798
     - 693
     - -94.4
     - -26,847.6
   * - Correction pipe (u_corr)
     - 5,219
     - 370
     - -89.3
     - -15,755.5
   * - AGC (u_agc)
     - 1,225
     - 28
     - -87.1
     - -1,274.0
   * - Report transmitter (u_report)
     - 3,605
     - 129
     - -77.7
     - -4,208.0
   * - Scheduler (u_sched)
     - 6,716
     - 59
     - -56.2
     - -671.9
   * - Packet parser (u_pkt_rx)
     - 916
     - 5
     - -49.3
     - -149.6
   * - Output ports
     - 154
     - 29
     - -49.1
     - -555.9
   * - Deskew (u_deskew)
     - 1,168
     - 0
     - +8.8
     - 0
   * - Symbol store (u_store)
     - 2,816
     - 0
     - +21.1
     - 0
   * - Peer state (u_peer)
     - 424
     - 0
     - +62.6
     - 0
   * - Every other unit (lanes, elastic buffers, reset synchronizers)
     - 1,739
     - 0
     - +174.4
     - 0

By path group (capture clock, then the kind of start and end):

.. list-table:: Failing setup endpoints at SS and 800 ps by path group
   :header-rows: 1

   * - Path group
     - Endpoints
     - Failing
     - WNS (ps)
     - TNS (ps)
   * - CORE_CLK, register to register
     - 27,025
     - 1,133
     - -94.4
     - -44,325.1
   * - CORE_CLK, input to register
     - 309
     - 147
     - -80.6
     - -4,493.9
   * - CORE_CLK, register to output
     - 150
     - 29
     - -49.1
     - -555.9
   * - CORE_CLK, register to clock gate enable
     - 90
     - 4
     - -29.1
     - -87.8
   * - CORE_CLK, macro to register
     - 109
     - 0
     - +24.4
     - 0
   * - CORE_CLK, register to macro
     - 2,392
     - 0
     - +84.8
     - 0
   * - Resets (recovery), lane clocks, delay bounds
     - 1,705
     - 0
     - +355.6
     - 0

The four clock gate enables that miss are the estimator's entry state gates (``u_est.g_entry[0..3].u_state_gate``), by
15.1 to 29.1 ps, each enabled from push_ptr[0] in the same cycle. No macro clock gate misses (section Macro clock
gates).

.. list-table:: Setup slack histogram, endpoints in each bin (ps). Shift mode has every endpoint above 6,200 ps.
   :header-rows: 1

   * - Session
     - < -100
     - -100 to -75
     - -75 to -50
     - -50 to -25
     - -25 to 0
     - 0 to 25
     - 25 to 50
     - 50 to 100
     - 100 to 200
     - 200 or more
   * - func, SS, 800 ps
     - 0
     - 89
     - 374
     - 347
     - 503
     - 473
     - 904
     - 1,341
     - 2,338
     - 25,411
   * - func, TT, 800 ps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 35
     - 134
     - 820
     - 30,791
   * - func, FF, 800 ps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 11
     - 257
     - 31,512
   * - func, SS, 941 ps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 7
     - 582
     - 2,354
     - 28,837

Worst paths of each unit
------------------------

The worst endpoint of each of the five worst register groups of a unit (a register name without its bit indices) is
in ``sessions/unit_paths_func_SS_800.tsv`` and its full report in ``unit_paths_func_SS_800.rpt``. The failing units,
at SS and 800 ps (launch is the late clock arrival at the launching register, cells and wires the data path after it,
levels the cells on the path, fanout the widest net on it):

.. list-table:: Worst setup paths of the failing units, SS, 800 ps (ps, um)
   :header-rows: 1
   :widths: 24 24 7 7 7 7 6 7 6

   * - From
     - To
     - Slack
     - Launch
     - Cells
     - Wires
     - Levels
     - Reach
     - Fanout
   * - ``u_est.elem3_index[0]``
     - ``u_est.correction4[14]``
     - -94.4
     - 294.3
     - 739.0
     - 6.2
     - 21
     - 25.6
     - 15
   * - ``u_est.record2_q[2]``
     - ``u_est.u_freq.real_low_q[13]``
     - -94.1
     - 292.3
     - 751.7
     - 2.4
     - 18
     - 12.7
     - 12
   * - ``u_est.u_cordic.stage_second[1]``
     - ``u_est.u_cordic.stage_y[2][17]``
     - -93.9
     - 292.0
     - 764.6
     - 4.2
     - 26
     - 16.7
     - 22
   * - ``u_est.error_low15[11]``
     - ``u_est.freq_error16[36]``
     - -92.6
     - 291.3
     - 749.1
     - 2.3
     - 32
     - 21.5
     - 3
   * - ``u_corr.u_window.select_q[7]``
     - ``u_corr.u_filter.high_i_q[1][22]``
     - -89.3
     - 291.2
     - 750.6
     - 3.7
     - 21
     - 20.8
     - 18
   * - ``u_corr.u_nco.cosine[9]``
     - ``u_corr.u_derotator.i_cos_high_q[22]``
     - -86.5
     - 296.3
     - 745.8
     - 3.8
     - 20
     - 19.7
     - 31
   * - ``u_corr.u_filter.low_i_q[0][1]``
     - ``u_corr.u_filter.pair_i_q[0][28]``
     - -85.9
     - 289.6
     - 706.0
     - 3.2
     - 28
     - 26.4
     - 4
   * - ``u_agc.s0_antenna_q[0]``
     - ``u_agc.s1_i_hl_q[14]``
     - -87.1
     - 293.3
     - 749.4
     - 6.4
     - 23
     - 30.9
     - 31
   * - ``u_agc.s1_q_ll_q[0]``
     - ``u_agc.s2_power_q[31]``
     - -70.6
     - 297.7
     - 707.6
     - 2.8
     - 24
     - 21.4
     - 4
   * - ``pkt_out_ready``
     - ``u_report.out_data_q[20]``
     - -77.7
     - port
     - 285.3
     - 16.7
     - 8
     - 49.2
     - 42
   * - ``u_deskew.next_count_q[1]``
     - ``u_sched.late_q``
     - -56.2
     - 304.4
     - 684.1
     - 7.3
     - 21
     - 56.2
     - 5
   * - ``u_deskew.next_count_q[2]``
     - ``u_sched.due_q``
     - -56.1
     - 304.2
     - 683.4
     - 13.2
     - 20
     - 68.4
     - 11
   * - ``u_pkt_rx.in_data_q[45]``
     - ``u_pkt_rx.pkt_errors[6]``
     - -49.3
     - 302.0
     - 649.7
     - 3.8
     - 23
     - 33.2
     - 5

Every failing path between registers of a unit runs 18 to 32 cells, of which the wires take 2 to 14 ps, so none of
them is a placement problem.
The estimator's CORDIC add-subtract stage (``u_est.u_cordic``) is among the three worst: stage_second[1] drives an
inverter and one BUFx3 that fans out to 22 loads (42.1 ps), then the shift select, the add-subtract sign and about 20
cells of carry logic ending in an FAx1 and an XOR reach stage_y[2][17] at 1,120.6 ps, -93.9 ps. The worst estimator
path, elem3_index to correction4, is a ripple of eight FAx1 carry outputs and three MAJx2 after eight cells of
operand select. About half the cells on the failing paths are LVT, the rest SLVT, with a few RVT.

Ports
-----

Port budgets count from the mean clock arrival at the port registers and stay in picoseconds, so every port path
keeps its budget and loses 141 ps of period. In flat timing at SS:

.. list-table:: Worst setup slack of each interface (ps), and the ports that miss
   :header-rows: 1

   * - Interface
     - SS, 941 ps
     - SS, 800 ps
     - TT, 800 ps
     - FF, 800 ps
     - Port
   * - FFT inputs (49 timed)
     - +60.4
     - -80.6 (1 port)
     - +85.0
     - +165.4
     - fft_out_ready
   * - FFT outputs (50)
     - +145.9
     - +4.9
     - +140.2
     - +210.6
     - dmrs_in_ready
   * - L1 inputs (67)
     - +63.3
     - -77.7 (1 port)
     - +36.9
     - +96.6
     - pkt_out_ready
   * - L1 outputs (67)
     - +164.5
     - +23.5
     - +106.9
     - +154.2
     - pkt_out_valid
   * - Gain outputs (33)
     - +91.9
     - -49.1 (29 ports)
     - +45.6
     - +95.2
     - agc_gain1[0]
   * - Lane data (80)
     - +4,073.7
     - +4,073.7
     - +4,145.8
     - +4,185.2
     - rx3_data[12]
   * - SYNC~ (4, delay bound)
     - +470.6
     - +470.6
     - +550.1
     - +594.3
     - rx3_sync_n
   * - Resets (5, delay bound)
     - +355.6
     - +355.6
     - +462.8
     - +522.8
     - core_rst_n
   * - scan_in (8, delay bound)
     - +440.0
     - +440.0
     - +533.0
     - +578.1
     - scan_in[7]

Hold at the ports does not move (+87.4 ps at SS and +28.1 ps at FF at worst). The 17 reserved DMRS tag bits, the
scan outputs, scan_clk and the two test pins held by case analysis have no path in func mode.

.. list-table:: Setup paths of the handshake and gain ports at SS (ps, um)
   :header-rows: 1

   * - Port
     - 941 ps
     - 800 ps
     - Arrival
     - Required
     - Cells
     - Wires
     - Levels
     - Fanout
     - Register
   * - agc_gain0 to 3 (32)
     - +91.9 to +162.8
     - -49.1 to +21.8
     - 525.2 to 596.1
     - 547.0
     - 133.6 to 213.4
     - 11.6 to 30.1
     - 3 to 8
     - 2 to 4
     - ``u_agc.gain_q``
   * - agc_strobe
     - +132.4
     - -8.6
     - 555.6
     - 547.0
     - 162.8
     - 20.2
     - 3
     - 6
     - ``u_agc.strobe_q``
   * - dmrs_in_ready
     - +145.9
     - +4.9
     - 732.1
     - 737.0
     - 329.6
     - 38.8
     - 7
     - 14
     - ``u_core_rst.stage2_q``
   * - fft_out_valid
     - +211.1
     - +70.1
     - 666.9
     - 737.0
     - 251.6
     - 51.6
     - 7
     - 20
     - ``u_core_rst.stage2_q``
   * - pkt_in_ready
     - +178.4
     - +37.4
     - 559.6
     - 597.0
     - 176.1
     - 19.8
     - 4
     - 10
     - ``u_core_rst.stage2_q``
   * - pkt_out_valid
     - +164.5
     - +23.5
     - 573.5
     - 597.0
     - 196.6
     - 13.0
     - 5
     - 5
     - ``u_core_rst.stage2_q``
   * - pkt_out_last
     - +228.0
     - +87.0
     - 510.0
     - 597.0
     - 85.1
     - 4.4
     - 2
     - 3
     - ``u_report.out_last_q``
   * - fft_out_ready
     - +60.4
     - -80.6
     - 1,066.6
     - 986.0
     - 432.7
     - 6.9
     - 10
     - 54
     - ``u_corr.u_output.count_q[3]``
   * - pkt_out_ready
     - +63.3
     - -77.7
     - 1,069.0
     - 991.3
     - 285.3
     - 16.7
     - 8
     - 42
     - ``u_report.out_data_q[20]``
   * - dmrs_in_valid
     - +342.2
     - +201.2
     - 794.8
     - 996.0
     - 162.4
     - 5.4
     - 3
     - 1
     - ``u_est.in_valid_q``
   * - pkt_in_valid
     - +196.0
     - +55.0
     - 952.5
     - 1,007.5
     - 169.7
     - 15.9
     - 3
     - 1
     - ``u_pkt_rx.in_valid_q``
   * - pkt_in_last
     - +191.0
     - +50.0
     - 952.1
     - 1,002.1
     - 168.8
     - 16.3
     - 2
     - 1
     - ``u_pkt_rx.in_last_q``

An output's required time is the period plus the reference register's late clock arrival (297 ps at SS), less the
budget and the 30 ps uncertainty, and its arrival counts from the edge at core_clk.

The gain registers (``u_agc.gain_q``) sit at about x = 23 um, y = 123 to 135 um, in the deskew and AGC zone, 125 to
137 um of wire from their south pins, which three to eight inverters and buffers cross. Their clock comes through the
AGC's gain clock gate and a buffer, 12 ps after the reference register, so each path starts at 309 ps. dmrs_in_ready
is the synchronized core reset (``u_core_rst.stage2_q``) itself: it passes seven cells over 181 um and a net of 14
loads to the east pin and keeps 4.9 ps. pkt_out_valid and pkt_in_ready start from the same register. fft_out_ready and
pkt_out_ready enter ten and eight cells of next-state logic with fanouts of 54 and 42, which the review did not name
for pkt_out_ready.

The integration trial (``make integration-trial`` with TRIAL_CORE_PERIOD) times the same views in a trial top level,
with the block's clock arrival derated as the trial documents it (:doc:`../doc/integration`, section Integration
trial). At 941 ps it passes. At 800 ps it fails at SS on five of the six interfaces and passes at FF and in shift
mode:

.. list-table:: Integration trial, worst setup slack of each interface in func mode (ps)
   :header-rows: 1

   * - Interface
     - Slow, 941 ps
     - Slow, 800 ps
     - Fast, 800 ps
     - Worst port at 800 ps
   * - FFT inputs
     - +67.1
     - -73.9
     - +165.8
     - fft_out_ready
   * - FFT outputs
     - +103.5
     - -37.5
     - +188.7
     - dmrs_in_ready
   * - Gain outputs
     - +63.2
     - -77.8
     - +79.2
     - agc_gain1[0]
   * - L1 inputs
     - +71.4
     - -69.6
     - +97.4
     - pkt_out_ready
   * - L1 outputs
     - +129.8
     - -11.2
     - +135.9
     - pkt_out_valid
   * - Lane data
     - +4,054.2
     - +4,054.2
     - +4,168.7
     - rx3_data[12]

Hold in the trial does not move (+101.7 ps slow and +33.6 ps fast at worst), and shift mode keeps over 6.2 ns of
setup and 11.5 ps of hold, as at 941 ps::

    CHECK integration_trial FAIL func/slow

The trial is the stricter of the two on outputs, since it derates the block's register arrival late where the block
launches: dmrs_in_ready keeps 4.9 ps flat and misses by 37.5 ps in the trial.

Store read path
---------------

Each bank's read path runs from the bank's clock, through its clock gate, the macro's clock-to-output and the 16-way
select to the read register ``u_store.rd_data_q``, which captures one cycle after the macro clock. The sessions time
every bank to every one of the 128 bits, at 941 and 800 ps, and release 1.1's database the same way at 941 ps on
parasitics that the sign-off extracted from it:

.. list-table:: Store read path of each bank at SS (ps, um): the worst bit of each release, and release 2.0's worst bit against the same bit of release 1.1 at 941 ps (d: release 2.0 less release 1.1)
   :header-rows: 1

   * - Bank
     - 1.1, 941 ps
     - 2.0, 941 ps
     - 2.0, 800 ps
     - Bit
     - Bit in 1.1
     - d launch
     - d cells
     - d wires
     - d capture
     - Cells
     - Register channel
     - Wire (um)
   * - 0
     - +320.9
     - +257.7
     - +116.7
     - 104
     - +379.9
     - -1.4
     - +157.3
     - -19.2
     - -9.3
     - 2 to 4
     - middle to middle
     - 194.5 to 190.7
   * - 1
     - +307.1
     - +252.3
     - +111.3
     - 104
     - +402.0
     - +19.8
     - +155.4
     - -11.0
     - -9.3
     - 2 to 4
     - middle to middle
     - 168.9 to 167.0
   * - 2
     - +269.1
     - +165.4
     - +24.4
     - 65
     - +350.8
     - -0.4
     - +111.8
     - +60.6
     - -11.7
     - 2 to 4
     - middle to east
     - 238.0 to 292.8
   * - 3
     - +301.8
     - +205.9
     - +64.9
     - 79
     - +459.4
     - -1.4
     - +170.3
     - +73.7
     - -9.6
     - 2 to 5
     - middle to middle
     - 64.7 to 403.5
   * - 4
     - +284.6
     - +221.1
     - +80.1
     - 53
     - +335.3
     - -3.1
     - +26.6
     - +67.6
     - -9.9
     - 4 to 6
     - middle to middle
     - 151.9 to 397.8
   * - 5
     - +255.2
     - +197.2
     - +56.2
     - 53
     - +299.7
     - -2.8
     - +21.4
     - +60.8
     - -9.9
     - 4 to 6
     - middle to middle
     - 238.2 to 481.6
   * - 6
     - +301.4
     - +363.9
     - +222.9
     - 118
     - +455.8
     - -3.5
     - +67.7
     - +9.9
     - +6.3
     - 2 to 3
     - middle to middle
     - 98.8 to 145.8
   * - 7
     - +347.6
     - +342.8
     - +201.8
     - 53
     - +486.0
     - +3.0
     - +65.0
     - +52.0
     - -9.9
     - 2 to 4
     - middle to middle
     - 111.1 to 352.2
   * - 8
     - +322.3
     - +312.8
     - +171.8
     - 53
     - +466.0
     - -7.0
     - +69.8
     - +50.2
     - -9.9
     - 3 to 5
     - middle to middle
     - 26.5 to 276.5
   * - 9
     - +289.5
     - +285.8
     - +144.8
     - 119
     - +481.7
     - +3.3
     - +120.1
     - +57.0
     - -14.7
     - 2 to 4
     - middle to east
     - 51.1 to 179.5
   * - 10
     - +309.3
     - +326.7
     - +185.7
     - 124
     - +466.3
     - -10.6
     - +88.0
     - +28.6
     - -10.9
     - 2 to 4
     - middle to middle
     - 91.3 to 255.6
   * - 11
     - +302.4
     - +278.0
     - +137.0
     - 53
     - +441.7
     - +17.4
     - +87.9
     - +35.2
     - -9.9
     - 2 to 4
     - middle to middle
     - 152.9 to 385.9
   * - 12
     - +211.1
     - +239.7
     - +98.7
     - 74
     - +250.8
     - -9.2
     - -107.3
     - +106.1
     - -8.2
     - 4 to 3
     - middle to middle
     - 223.3 to 377.6
   * - 13
     - +233.3
     - +284.1
     - +143.1
     - 97
     - +338.7
     - -3.8
     - -10.4
     - +82.3
     - +10.1
     - 3 to 5
     - middle to middle
     - 152.9 to 330.7
   * - 14
     - +238.5
     - +185.8
     - +44.8
     - 67
     - +480.5
     - +17.3
     - +289.1
     - +6.6
     - +9.8
     - 2 to 6
     - middle to middle
     - 152.7 to 158.6
   * - 15
     - +222.0
     - +175.7
     - +34.7
     - 34
     - +434.3
     - -8.8
     - +221.2
     - +37.4
     - -6.0
     - 2 to 6
     - east to middle
     - 195.0 to 306.2

At 800 ps every bank keeps positive slack, the worst, bank 2, 24.4 ps. At 941 ps bank 2's worst bit has 103.7 ps
less than release 1.1's worst bit of that bank on the sign-off's extraction (92 ps on the flow's extraction in
:doc:`12_release_2_0`).

Cause. The loss is in the select's cells and wires, not in the clock. The launch at each bank's macro pin moved by -11
to +20 ps between the releases, averaged over its 128 bits, and the capture at the read register by +4 ps, which
helps. The new macro clock gate adds about 62 ps at SS between its CLK and GCLK, but it took the place of the leaf
buffer, so the bank's clock arrives at the macro as before. What changed is the select:

.. list-table:: Store read paths of each bank, mean over the 128 bits, release 2.0 less release 1.1 at 941 ps (ps)
   :header-rows: 1

   * - Bank
     - d slack
     - d launch
     - d cells
     - d wires
     - d capture
     - d cells a path
   * - 0
     - -26.2
     - -1.4
     - +29.0
     - +4.0
     - +4.0
     - +0.16
   * - 1
     - -52.8
     - +19.8
     - +26.6
     - +11.0
     - +4.0
     - +0.16
   * - 2
     - -31.4
     - -0.4
     - +28.2
     - +8.8
     - +4.0
     - +0.40
   * - 3
     - -30.7
     - -1.4
     - +27.3
     - +9.7
     - +4.0
     - +0.39
   * - 4
     - -57.3
     - -3.1
     - +60.1
     - +6.2
     - +4.0
     - +0.77
   * - 5
     - -70.4
     - -2.8
     - +72.6
     - +5.7
     - +4.0
     - +0.71
   * - 6
     - +0.7
     - -3.5
     - -3.7
     - -4.5
     - +4.0
     - +0.06
   * - 7
     - -3.8
     - +3.0
     - -0.7
     - +6.7
     - +4.0
     - +0.06
   * - 8
     - -36.9
     - -7.0
     - +39.8
     - +3.3
     - +4.0
     - +0.74
   * - 9
     - -41.6
     - +3.3
     - +44.2
     - -0.3
     - +4.0
     - +0.74
   * - 10
     - -5.7
     - -10.6
     - +27.9
     - +3.5
     - +4.0
     - +0.37
   * - 11
     - -43.7
     - +17.4
     - +28.7
     - +7.0
     - +4.0
     - +0.37
   * - 12
     - +33.1
     - -9.2
     - -43.6
     - +24.5
     - +4.0
     - -0.53
   * - 13
     - +52.8
     - -3.8
     - -45.1
     - +2.9
     - +4.0
     - -0.54
   * - 14
     - -123.3
     - +17.3
     - +108.0
     - +7.5
     - +4.0
     - +1.34
   * - 15
     - -84.0
     - -8.8
     - +97.7
     - +0.3
     - +4.0
     - +1.38

- Synthesis. The RTL of the select is unchanged, but the release 2.0 netlist maps it without the three-bank AND-OR
  (AO222x2), which release 1.0's netlist used on 675 of the 2,048 bank-to-bit paths. Counted on the synthesized
  netlists without wires, 1,552 of release 1.0's paths pass two cells and 496 three, against 1,276 and 772 in
  release 2.0 (``scripts/select_levels.tcl``).
- Layout. The repairs then put buffers on the longer paths: in the layout, paths of two cells fell from 1,458 to 980,
  and some carry six cells. 24 of the 128 read registers stand in another channel than in release 1.1, 17 of them in
  the east channel against 11, so 102 bank-to-bit paths run from the west column pair to the east channel against 66.
  Bank 2's worst bit, 65, is one of them: its final OR5 and register moved from the middle channel (94.4, 8.8 um) to
  the east one (138.9, 11.2 um), its path grew from two cells to four and from 238 to 293 um of wire, and it lost
  185 ps.
- Cell sizes. Release 2.0 uses SDFHx1 for 65 of the read registers against 47, and x1 AND-ORs at the first level.

The RTL groups the banks into pairs of six by index (banks 0 to 5, 6 to 11 and 12 to 15), while the floorplan's column
pairs are banks 0 to 5, 6 to 9 and 10 to 15 (:doc:`../doc/floorplan`, section Symbol store). Banks 10 and 11 therefore
join the middle pair's AND-OR from the east channel in both releases.

Macro clock gates
-----------------

Each of the 28 macro clock gates (ICGx4, LVT) takes its enable at its latch in the cycle before the edge that it lets
through. At 800 ps every enable meets its latch:

.. list-table:: Enable of each macro clock gate at its latch (ps)
   :header-rows: 1

   * - Gates
     - Setup, SS, 941 ps
     - Setup, SS, 800 ps
     - Worst at 800 ps
     - Enable from
     - Hold, FF, 800 ps
   * - Banks (16)
     - +174.7 to +350.0
     - +33.7 to +209.0
     - bank 10
     - ``u_corr.u_sequencer.store_rd_addr``
     - +105.9 to +162.8
   * - Peer-state read and write clocks (4)
     - +288.6 to +411.6
     - +147.6 to +270.6
     - ``u_peer.u_word_b.u_rd_gate``
     - ``u_core_rst.stage2_q``, which opens the gates in reset
     - +117.2 to +151.7
   * - Elastic buffer read clocks (4)
     - +315.4 to +570.5
     - +174.4 to +429.5
     - ``u_ebuf3.u_rd_gate``
     - ``u_deskew.u_rdN.ren_q``, ``u_rd_rstN.stage2_q``
     - +108.5 to +175.4
   * - Elastic buffer write clocks (4, lane clocks)
     - +7,444.0 to +7,567.7
     - +7,444.0 to +7,567.7
     - ``u_ebuf3.u_wr_gate``
     - ``u_laneN.wen_q``, ``u_rx_rstN.stage2_q``
     - +106.8 to +127.8

The worst, bank 10's gate, keeps 33.7 ps at SS: its enable is decoded from the correction pipe's read address
(``u_corr.u_sequencer.store_rd_addr``) in the same cycle. The elastic buffers' write gates are on the lane clocks and
keep over 7.4 ns. No decode has to move a cycle earlier at release 2.0's placement.

Hold
----

Hold does not depend on the core period here, since every hold check is between edges of one clock or against a
bound. The sign-off's hold items are equal at both periods (table above), and the sessions give every endpoint the
same hold slack, within 0.005 ps, at 941 and 800 ps:

.. list-table:: Hold of every endpoint in func mode, 941 against 800 ps (ps)
   :header-rows: 1

   * - Corner
     - Worst, 941 ps
     - Worst, 800 ps
     - Endpoints
     - Endpoints whose slack moved
   * - SS
     - +23.03
     - +23.03
     - 31,695
     - 0
   * - TT
     - +14.88
     - +14.88
     - 31,695
     - 0
   * - FF
     - +7.42
     - +7.42
     - 31,695
     - 0

Changes for the second step
---------------------------

Every change keeps the number of cycles of every result and every output cycle. The figures are at SS and 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Paths
     - Figures
   * - Retiming inside a unit
     - Estimator: elem3_index into correction4, record2 into u_freq.real_low, error_low15 into freq_error16. Correction
       pipe: the window select into the filter's products, the NCO's cosine into the derotator. AGC: the antenna
       select into s1 and s1_q_ll into s2_power. Scheduler: the deskew's instant counts into due_q and late_q.
       Packet parser: in_data into pkt_errors
     - -94.4 to -49.3 ps, with 18 to 32 cells and 650 to 770 ps of cell delay in one stage. The endpoint tables give
       the slack of the stages around each
   * - Register copies
     - stage_second[1] of the CORDIC (22 loads behind one BUFx3), the AGC's s0_antenna_q (31 loads), the NCO's cosine
       (31), the window select (18). At the ports: a copy of the reset synchronizer's last stage for dmrs_in_ready,
       fft_out_valid, pkt_in_ready and pkt_out_valid
     - The CORDIC's buffer takes 42.1 ps. dmrs_in_ready keeps 4.9 ps flat after seven cells and 181 um, and misses in
       the trial
   * - Last select on the ready inputs
     - fft_out_ready (54 loads, ten cells) and pkt_out_ready (42 loads, eight cells) as the last select over next
       states computed without them, with the output stage at the pins
     - -80.6 and -77.7 ps
   * - Adder structure
     - The CORDIC add-subtract (about 20 cells of carry logic), the FAx1 and MAJx2 ripples of correction4,
       freq_error16 and u_freq, the filter's pair sums and the AGC's power sum
     - Each FAx1 carry stage takes 37 to 48 ps at SS, eight of them on the worst path. A parallel-prefix adder
       takes a carry to a depth of log2 of the width
   * - Decodes registered where they are computed
     - The enables of the estimator's four entry state gates, decoded from push_ptr[0] in the cycle that they gate
     - -15.1 to -29.1 ps at the gates' latches
   * - Placement of the read select
     - The 2,048 bank-to-bit paths. Group the AND-OR by the floorplan's column pairs (banks 0 to 5, 6 to 9 and 10 to
       15), place each pair's AND-OR in its channel, and the final OR and the 128 read registers in one fixed region
     - Worst bank 24.4 ps at 800 ps, with 24 read registers in another channel than in release 1.1 and up to six
       cells a path. Release 1.1's placement of the same select kept 211.1 ps at 941 ps
   * - Output registers at the pins
     - The gain outputs and agc_strobe: registers at the south pins, clocked ahead of the AGC's gain clock gate
     - 29 of 33 miss by up to 49.1 ps, with 125 to 137 um of wire and a clock 12 ps after the reference register
   * - Threshold voltage
     - The LVT and RVT cells on the failing paths of u_est, u_corr, u_agc, u_sched and u_pkt_rx, a third to two
       thirds of their cells
     - SLVT is 9.6% of the cells against 35% allowed. Hold at FF (+7.4 ps) and the clock tree's trunk and leaves
       stay as they are, and leakage at SS is reported with the swap

On this layout the CORDIC's stage flag drives 22 loads behind its buffer and five on the inverter ahead of it. The nets
of 31 loads are the AGC's antenna select and the NCO's cosine.

Not checked or open
-------------------

- Setup at SS fails at 800 ps, as expected: release 2.0 is not a 1.25 GHz layout. The changes above are the second
  step's, and none was tried here.
- The macros have typical-only views, derated 10%, so the store read path and the macro gates' figures are estimates.
- The integration trial's fault cases were not rerun at 800 ps. The trial at 800 ps uses release 2.0's views, whose
  constraints carry 941 ps, with the top level's clock at 800 ps.
- Power at 800 ps was not measured here.
- Crosstalk is not timed, as in every run of this project.
