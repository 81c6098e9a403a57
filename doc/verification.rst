Verification
============

The top-level testbench ``sl_resync_tb`` (``tb/sl_resync_tb.sv``) drives sl_resync at its ports only, as the PHY, the
L1 controller, the FFT and the RF transceiver would, and compares every output with a bit-accurate reference model
written from the unit specifications (:doc:`units/correction`, :doc:`units/estimator`, :doc:`units/agc`,
:doc:`units/packets`, :doc:`units/scheduler`, :doc:`units/deskew` and :doc:`units/lane_rx`). It never looks inside
the design, overrides no parameter and uses no DPI or file. The same sources run in the simulator (Verilator
``--binary --timing``, timescale 1 ns / 1 ps) and in the four-state simulator.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``tb/sl_resync_tb.sv``
     - clocks, resets, the design instance ``dut``, reset and link checks, STATUS expectations, the capture of
       PEER_REPORTs for the channel check, run selection and watchdog
   * - ``tb/sl_resync_runs.svh``
     - the runs and the channel check of PEER_REPORTs, included by the top
   * - ``tb/sl_resync_long.svh``
     - the long run and the overflow run, included by the top
   * - ``tb/sl_resync_agc.svh``
     - the measure-only run and its cycle check of the gain codes, included by the top
   * - ``tb/jesd_tx.sv``
     - JESD204B transmitter of the four lanes with its 8b/10b encoder, and the recovered lane clocks
   * - ``tb/l1_agent.sv``
     - L1 controller: packet driver on pkt_in and report checker on pkt_out
   * - ``tb/fft_agent.sv``
     - FFT: consumes fft_out and checks every sample, returns DMRS elements on dmrs_in
   * - ``tb/rf_checker.sv``
     - RF gain codes and strobe
   * - ``tb/resync_tb_pkg.sv``
     - scoreboard: schedules, expected passes, peer state, expected reports and the report-queue model
   * - ``tb/model/resync_model_pkg.sv``
     - reference model: antenna samples, correction pipe, NCO, DMRS sequence, estimator, AGC level and step, and
       the gain code loads cycle by cycle
   * - ``tb/sl_resync_tb.f``
     - file list for the four-state simulator (RTL, macro models, kit cell models and the bench)

CORE_CLK takes its period from the first ``+period_ns`` (0.941 ns by default), the lane clocks run at 8.138 ns and
SCAN_CLK at 10 ns. Every run must pass with CORE_CLK at 0.941 ns and at 0.800 ns (see Core clock periods). scan_en
is held low, and so is scan_mode except in the scan clock run. Random choices come from a generator of the bench's
own, seeded by ``+seed=N``, so a run is the same in both simulators. The bench drives every core-side input at the
falling edge of CORE_CLK and reads every output there, so a transfer is known one half cycle before the edge that
makes it. The channel check of PEER_REPORTs reads pkt_out a quarter cycle after that edge, once the L1 agent has set
pkt_out_ready.

Antenna samples
~~~~~~~~~~~~~~~

Every sample is a hash of its lane and its sample index since the transmitter's clock started, so the model knows the
sample behind any instant count once it knows the first data frame of the current link. A quarter of all four-frame
blocks repeat the last octet, which makes /F/ and /A/ replacement frequent. Antenna amplitudes differ by run so that
the AGC levels differ.

Transmitter
~~~~~~~~~~~

The transmitter sends K28.5 on a lane whose SYNC~ is low. When all four lanes are in CGS and all four SYNC~ have been
seen high (through a two-stage synchronizer on its own clock), it starts ILAS on every lane at the next multiframe
boundary at least four lane cycles ahead: four multiframes of /R/ at octet 0, /A/ at octet 127, /Q/ and the link
configuration octets in the second multiframe, and a ramp elsewhere. Data follows without scrambling, with the last
octet of a frame replaced by /F/, or /A/ at frame 31, when it equals the last octet of the frame before (not in the
first data frame). A lane whose SYNC~ falls for two samples returns to CGS alone. Lanes have random clock phases,
skews of 0 to 4 lane cycles and a random octet phase (an extra K28.5 code group before /R/). Faults are injected as an
invalid code group (all zeros) in code group 0 of chosen lane cycles, as K28.5 in place of a data octet, which the
receiver writes as 0x00 with the control error flag, and as K28.5 in the column of the wrong running disparity on
both code groups of every lane cycle in CGS. The last of these ends after a given number of lane clock edges have seen
the lane's SYNC~ high, and leaves the transmitter's own running disparity unchanged, so each faulty group is exactly
one disparity error. In data, a chosen octet can be sent in the column of the other running disparity, a data octet or
a /F/ whose two columns differ. The transmitter then ends on the disparity that the receiver's sub-block rule gives,
so this too is exactly one disparity error and the octet keeps its value. Octet 3 of a chosen frame can be sent as
/A/ in frames 0 to 30 or as /F/ in frame 31, which the receiver restores from the frame before with the control error
flag. A lane clock can be stopped and restarted, and every lane can be made to send K28.5 whatever its SYNC~, which
gives a constant pattern that any clock samples alike.

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - How the model predicts it
   * - fft_out samples
     - For each pass the bench takes the (peer, symbol) from the first sample's tag, checks it against the schedule's
       pass order, and computes every sample from the peer's model word A with the polyphase table (computed from the
       formula of :doc:`units/correction` for FILTER_TAPS of the design's package), the quarter-wave table, the NCO
       and the derotator, bit for bit
   * - fft_out tags
     - peer, symbol, antenna, first, last and DMRS flag of every sample
   * - DMRS elements
     - built by the FFT model for each DMRS pass from the PSSCH DMRS sequence of the entry's c_init, through one of
       two kinds of channel. The first has a per-peer amplitude, antenna gain and phase, timing slope across elements
       and rotation per symbol. The second is a path of fixed delay and frequency as the word A that the job's pass
       read sees it, and can give elements of I and Q 0 in one symbol (see Channel check of PEER_REPORTs). Stray
       elements with another peer or symbol, with or without the first and last flags, can be sent inside a job or
       while no job is due, and the model leaves them out of every sum
   * - PEER_REPORT
     - the estimator of :doc:`units/estimator` run on the elements the bench sent: correlation, sums, block
       normalisation, stored per-entry sums with the delay, frequency and phase offset of their pass, CORDIC,
       frequency angle corrected for the timing step and for the NCO phases of the two passes, zero sums, both loop
       filters, phase continuity and word B integrators. The new word A is then the peer's model state for its next
       pass. A job is late when the job ahead of it is still held in its cycle 4, judged from the cycles in which the
       FFT model sent the two last elements, and a late job is released two cycles after the job ahead
       (:doc:`units/estimator`, section Back end). A late job writes its DMRS record and is reported bad with the old
       word A
   * - PASS_EVENT
     - skipped passes are the ones missing from fft_out in the schedule's pass order, overtaken passes are the ones a
       run makes overtaken. Both are matched one to one at the end of the run. A missing pass is an error unless the
       run stalls the FFT beyond what a symbol absorbs, and then only as many as it allows
   * - AGC codes, strobe, AGC_REPORT
     - every strobe takes the next pending AGC_GAIN write or, if none, the measurement of the slot's AGC window
       (slot instants 176 to 1199), with level, step and clamping as in :doc:`units/agc`. Out of reset, codes must
       not change without a strobe, and the strobe is never high in two consecutive cycles. A measurement that a run
       takes with CTRL[2] set is reported with the model's codes and consumes no strobe. The measure-only run instead
       checks every cycle (see Cycle check of the gain codes)
   * - STATUS
     - link_up, aligned, slot_ok, drop flags, slot tag, frame, realign, packet, code and control error counters,
       report drops, skipped and overtaken counts exactly. The drop flags are 0 except in the skew run.
       written_count within 3 instants of the count that the transmitter's timing gives, where the link is up and
       steady
   * - rxN_sync_n
     - low from the second lane edge after a lane's synchronized reset acts, all four low within 2 us of a lane
       reset or a loss of sync, and never falling while the link is meant to be undisturbed
   * - handshake outputs in reset
     - fft_out_valid, pkt_out_valid, pkt_in_ready, dmrs_in_ready and agc_strobe low from the first edge at which the
       core's synchronized reset is low, judged with a copy of the reset synchronizer's three stages. dmrs_in_ready
       high at all other times. scan_out constant at 0

The report queue while pkt_out_ready is held low is modelled with its eight places and the report in the output
stage, the drop counter and the merging of STATUS requests (:doc:`units/packets`). Reports are checked per type in
order, and every expected report must have arrived by the end of the run.

A run passes when its last line is ``BENCH PASS``. Each mismatch prints ``ERROR`` with the time, the core cycle and
both values. A run stops after 20 errors, and a watchdog (``+limit_us``, 400 us by default) ends a run that hangs.

Design assertions
~~~~~~~~~~~~~~~~~

The assertions that the unit documents list are checked in every run of both simulators, and a failed one ends
the run. Each module keeps them in one place between ``synthesis translate_off`` and ``synthesis translate_on``,
together with a flag ``reset_seen`` that enables them once the module's synchronized reset has been low in two
consecutive cycles. Every assertion is also disabled while that reset is low. One low cycle is not enough, because
the power-up state of a reset synchronizer can give a single one, after which the values that an assertion takes
from earlier cycles are still random. The disable sees the reset after the clock edge, so a reset of one cycle has
already risen at the edge that it acts on. A lane's reset lasts one lane cycle after a request shorter than a lane
cycle, so the lane_rx rules whose antecedent can hold in that cycle also take the sampled reset in their antecedent.
The core's assertions do not, and no run gives the core a reset request shorter than a core cycle. Synthesis skips
the region, and ``make synth`` gives the same netlist, byte for byte (60,835 cells), before and after the flag was
added (commits 8ce67be and 52371cd).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 40 14 10 10

   * - Plusargs
     - Stimulus
     - Covers
     - Simulated
     - Wall clock
   * - ``+test=workload +seed=1``
     - four peers started in one slot, DMRS in symbols 2 and 3 for entries 0 and 2 and in symbols 1 and 3 for
       entries 1 and 3, passes of symbols 1 to 3 with the FFT always ready, AGC, STATUS. Antenna 0 is at full scale
       and entry 0 starts at fraction 16, where the filter's taps overshoot, so the filter output saturates.
       Prints ``FIGURE pass_cycles``
     - S5, throughput
     - 182 us
     - 2.8 s
   * - ``+test=estimator +seed=2``
     - four peers: one with a frequency step between DMRS symbols 2 and 3 (DMRS in 1, 2, 3), one with antennas at 0,
       180, 0 and 180 degrees, one centred on subcarrier +500 with a one-instant timing step between its DMRS
       symbols, one with DMRS in 2 and 3. The first seven DMRS jobs are returned so that the estimator's update
       lands 26, 14, 1, 20, 8 and 3 cycles before the peer's next pass reads word A, and 4 cycles after it, and a
       40-cycle fft_out_ready stall falls in a DMRS pass. pkt_out_ready is held low until ten reports and a STATUS
       request have come, so one report is in the output stage, eight wait and two are dropped
     - R1, R3, S2, S6, report queue
     - 182 us
     - 2.9 s
   * - ``+test=stalls +seed=3``
     - four peers. The largest absorbed stall B is computed from the pass period seen in symbol 1 and the store
       window of :doc:`units/scheduler` at the simulated clock ratio. Symbol 2 stalls B + 3 cycles in its first pass,
       so its last pass is skipped (a DMRS pass, so the next job of that entry names an earlier symbol). Symbol 3
       stalls B - 1, so all four passes issue, and its last pass then stalls until the writer is eight instants from
       its read position, so it is overtaken, sent in full and reported, and its DMRS job is bad. Symbol 4 shows the
       overtaken peer's next pass issuing
     - R7, S4
     - 219 us
     - 2.9 s
   * - ``+test=link +seed=4``
     - two peers, FFT ready in 70% of cycles, DMRS elements with gaps, pkt_in with gaps and pkt_out ready in 60% of
       cycles. Three single code errors on lane 1 and a stray K28.5 in an instant that the passes read. Lane 2 reset in
       mid-traffic (all SYNC~ fall, CGS, ILAS, realignment), a new slot origin and a schedule whose first entry
       continues one peer and whose second restarts the other at offset +90, checked sample by sample. Then six
       cycles of code errors on lane 1 until it loses sync, realignment, a third slot origin and its AGC measurement
     - R2, R4, S1, S5
     - 226 us
     - 3.9 s
   * - ``+test=resets +seed=5``
     - all resets together at the minimum length, a slot, then a core reset during a 100-cycle FFT stall with a DMRS
       job half sent (R8), and a STATUS request and a gain write in the first cycle after each reset. Core resets
       whose synchronized edge falls one cycle before, on every word of, and one cycle after a CONFIG and a nine-word
       SCHEDULE on pkt_in, and on every word of a STATUS on pkt_out (the words taken before the cut are counted).
       Each lane reset alone in mid-traffic: lane 0 at the minimum length, lane 1 for 3 ns (shorter than a lane
       cycle), lane 2 with RXCLK2 stopped for about 400 ns around the reset, lane 3 at the minimum length. Lane 3 reset
       again at each of nine core-cycle offsets within one lane cycle. All resets together at the minimum length in
       mid-traffic, a slot whose samples must show the lanes in step, and a core reset on an edge that takes an
       fft_out sample
     - R5, R6, R8
     - 214 us
     - 3.4 s
   * - ``+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6``
     - the same from a random start of every variable, the bench's included, with all resets applied from the
       first instant. The four-state simulator runs it from a random two-state start of every register and memory
       of the design (``make bench-random``, in CI)
     - R6, random start
     - 214 us
     - 2.5 s
   * - ``+test=packets +seed=7``
     - every configuration register, STATUS requests, fifteen bad packets (unknown type, three wrong lengths, CONFIG
       address 0x05, SCHEDULE with five entries, DMRS mask with bit 0, bit 13 or five bits, n_re 0 and 3301, a
       repeated peer, a starting int_offset of 129, pkt_in_last early and late), then a good gain write and an empty
       SCHEDULE to show the parser is back in step. STATUS requests merged while a STATUS waits. pkt_in with 40%
       gaps and pkt_out ready 50%
     - packet errors
     - 0.9 us
     - 0.02 s
   * - ``+test=skew +seed=8``
     - fixed lane phases, lane 1 leading the other three by 68 lane cycles (34 frames, four more than the buffers
       absorb in simulation at 0.941 ns and three more at 0.800 ns). Lane 3 receives disparity errors on its commas
       until one lane clock edge has seen its SYNC~ high, which leaves its error level one short of the loss of sync,
       and every SYNC~ must stay high for 30 lane cycles. SLOT_START 0 is then written before alignment, and a STATUS
       must show slot_ok low. At the first alignment lane 1 has dropped frames, the frame check fails and all SYNC~
       fall. The STATUS that follows must show lane 1's drop flag, one frame error and one realignment. The run
       fails if SYNC~ has not risen and then fallen within 10 us of the reset
     - lane_rx, deskew, slot timer
     - 4 us
     - 0.1 s
   * - ``+test=overflow +seed=10``
     - fixed lane phases, lane 1 leading the other three by the largest lead that the buffers absorb in simulation
       at the run's period, from the arithmetic of :doc:`units/deskew` (section Buffer depth and lane skew): 30
       frames at 0.941 ns and 31 at 0.800 ns. The link aligns and stays up, and a STATUS shows no drop flag and a
       written_count within 3 instants of the transmitter's timing. A lane 0 reset takes the link down, and lane 1
       moves one frame further ahead while every lane sends /K/. Three alignments in a row fail on the frame check,
       and the STATUS shows lane 1's drop flag, three frame errors and four realignments. Lane 1 then returns to the
       absorbed lead before the next link start, and that alignment holds, with the same STATUS check. The run
       prints both leads with their margins, and fails at a period at which the larger lead would fail only at some
       core clock phases
     - lane_rx, deskew, buffer depth
     - 24 us
     - 0.3 s
   * - ``+test=long +seed=9`` (``make bench-long``)
     - three full slots of 30,720 instants and two more, four entries in each, so every symbol has four passes, with
       the FFT always ready. Peers are carried across slots, some to another entry, and every pass is compared with
       the model's state of its peer. A retired peer's index is given to a new peer in the next slot while the old
       peer's symbol 12 DMRS job is held until 200 instants into that slot, so the new peer's start must wait for the
       update, and a second index is reused a slot after its peer retired. In one symbol of each of three slots a
       DMRS job is held until the two DMRS jobs behind it are queued, and the three are sent back to back: 16 cycles
       (late) then 4 cycles after a late job (late), 18 cycles (late) then 12 cycles after a late job (not late), and
       19 cycles (not late) then 12 cycles (late). Later jobs of those entries take their frequency update from the
       late jobs' records. Stray elements inside a job (the tag of the next held job with the first flag, another
       symbol of the job's own peer with the last flag) and between jobs (the tags of coming jobs). Disparity errors
       on a data octet and on a /F/, and /A/ and /F/ in the wrong frame, in instants that the symbol 5 passes read.
       Slot 3 is measured with CTRL[2] set, so its AGC_REPORT must carry slot 2's codes and the codes must not move
       until slot 4's strobe. SLOT_START is written in slot 2 with the count of slot 3's first instant, which must
       change nothing, and in
       slot 4 during a pass, naming an instant 100 ahead. The slot then runs on to that instant, the pass ends in
       full, the 30 passes after it are abandoned without a PASS_EVENT, and slot 5 starts at the new origin with its
       own schedule, passes and AGC measurement. A STATUS after every slot start and after the rewrite must show the
       slot instant that its written_count gives
     - R2, S5, estimator back end, lane_rx, slot timer
     - 1,874 us
     - 33 s (four-state), 26 s
   * - ``+test=scan_clocks +seed=9``
     - scan_mode high and scan_en low, with CORE_CLK and the lane clocks running at their own rates and phases and
       every lane sending K28.5. After all resets at once, dmrs_in_ready (the synchronized core reset) must rise at
       the third SCAN_CLK edge, and every SYNC~ at edge 135, which is 3 edges of reset synchronizer, 128 cycles
       DOWN and 4 for link_go and the lane. Each lane is then reset alone. Its own SYNC~ must fall at the third
       SCAN_CLK edge, the other three at the sixth through the core, and all four rise again at edge 135. Every
       count is in SCAN_CLK edges, so a functional clock edge that reached any domain would move one of them
     - clock muxes in scan mode
     - 11 us
     - 0.1 s
   * - ``+test=frame_errors +seed=10 +limit_us=600``, in the ``[[extra_bench]]`` of the sign-off configuration
     - lanes as in the skew run, so that every alignment fails its frame check, 130 times over, but with lane 1's
       clock phase at 5.1 ns, so that below a core period of 813.8 ps each drain of lane 1's full buffer puts two
       read-pointer steps into one of its clocks. STATUS requested while the link is down after the 1st, 127th,
       128th and 130th failure must show frame_errors and realigns equal to the count of failures, and lane 1's drop
       flag
     - deskew status counters, lane_rx's read-pointer rule at two steps
     - 474 us
     - 5.0 s
   * - ``+test=measure_only +seed=11``
     - nine short slots, each started by a SLOT_START write 60 instants ahead, with no schedule and passes off.
       The first, with CTRL[2] clear, gives the cycle in which a result becomes ready, from which the run predicts
       it for later slots within 8 cycles. CTRL[2] set at slot instant 700, inside the window, then cleared there.
       A result behind a burst of gain writes that covers the predicted ready cycle, with the bit set and a further
       gain write pulsed in the take cycle. The bit cleared by a CTRL word whose register value starts in the take
       cycle, and set by one that starts a cycle after it. CTRL = 4 (AGC off, bit set) with a gain write in the
       window. A core reset with the bit set during a window, then a slot with the bit clear, whose result must
       load codes
     - C1 to C4
     - 186 us
     - 3.0 s
   * - ``+test=freq_tracking +seed=12 +limit_us=600``, in the second ``[[extra_bench]]``
     - three peers started in one slot at delay 0 and frequency 0, with 100 to 300 resource elements, LOOP_GAINS
       0x0101 (KPT = 1, KPF = 1, integrators off) and DMRS in symbols 3, 4, 5 and 6, in 1, 4, 7 and 10, and in 1, 6
       and 11. Their elements come from paths of fixed delay (13/32, -21/32 and 7/32 instant) and frequency (-318,890,
       -131,442 and -82,020 freq units). Besides the model, every PEER_REPORT is checked against the path:
       freq_updated 0 and F kept for each peer's first job and 1 after it, F within the noise bound of its symbol
       spacing from the second job on, and D within 4 (1/32 instant) of the path's delay throughout (see Channel
       check of PEER_REPORTs)
     - estimator frequency loop within a slot
     - 456 us
     - 21 s (four-state)
   * - ``+test=zero_sums +seed=13``, in the second ``[[extra_bench]]``
     - two peers whose word A matches their path (D = -49, F = 170), with LOOP_GAINS 0x0101. The first has one
       resource element and DMRS in symbol 1, so its four elements have no neighbour and S_t is zero. The second has
       DMRS in symbols 1 and 2, with elements of I and Q 0 in symbol 2, so S_t and S_f are zero there. Besides the
       model, a job with a zero S_t must report timing_angle 0 and timing_mag 0xbc00 and keep D, and one with a zero
       S_f must report freq_updated 0 and frequency fields 0 and keep F
     - estimator zero sums
     - 127 us
     - 8 s (four-state)
   * - ``+verbose``
     - added to any run, prints every report word, pass and DMRS job with its cycles
     -
     -
     -

The sign-off's list of runs (``design.json``) holds the runs from workload to scan_clocks, with the random-start
resets run, the overflow run held at 0.941 ns and the measure-only run, twelve entries. The frame error run is run
only by the coverage and mutant checks, which take extra benches, because the gate-level check would repeat it eight
times on netlists. A bench holds twelve runs at most and the list is full, so the frequency tracking and zero sum
runs form a second extra bench, each at the first clock's period and held at 0.941 ns. The coverage and mutant
checks run them, the bench and gate-level checks do not, and a sign-off with ``--release`` takes no extra bench.
``make bench-estimator`` runs both at 0.800 and 0.941 ns in the four-state simulator and fails unless each ends with
BENCH PASS, no ERROR and at least one channel check. ``make signoff`` runs it as its step bench_estimator, and CI
runs it. ``make bench-estimator-fault`` applies ``tests/cases/estimator_no_nco_term.patch`` (the frequency start
angle without the NCO term) and ``tests/cases/estimator_zero_sum_angle.patch`` (the loops take a zero sum's angle),
each to its own copy of the RTL, and fails unless the frequency tracking run fails on its channel check of F and the
zero sum run on its check of a zero S_t. The times of both simulators at both periods are in the table of Core clock periods. The scan clock, frame error and
resets runs also pass on the netlist of ``make synth`` in the four-state simulator, started from unknown values. The
long run alone exceeds the list's 40 s, so ``make bench-long`` runs it in the four-state simulator with
``+limit_us=2500``, and ``make signoff`` runs that target as its step bench_long, which fails unless the run ends
with BENCH PASS and no ERROR. The sign-off's mutant and coverage checks do not count the long run.

Core clock periods
------------------

Release 3.0 runs CORE_CLK at 0.800 ns as well as 0.941 ns, and every run of the testbench must pass at both. The
sign-off adds ``+period_ns`` of the design's first clock as the last plusarg of every run of the list and of the extra
benches. The bench reads the period with ``$value$plusargs``, and both simulators return the first match: a module
that prints the value read from ``+period_ns=0.941 +period_ns=0.800`` prints 0.941 in each, and 0.800 when the two are
swapped. A run whose plusargs begin with ``+period_ns=0.941`` is therefore held at 0.941 ns whatever the sign-off
adds, and a run without it follows the first clock. The SUMMARY line gives the period that the run used, and the
sign-off reads only the BENCH lines.

With the first clock at 0.800 ns the sign-off then runs every run at both periods:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Where
     - Runs
     - Checks that run them
   * - ``design.json``, first clock
     - the eleven runs from workload to measure-only
     - bench, gate-level, coverage, mutants
   * - ``design.json``, held at 0.941 ns
     - overflow
     - bench, gate-level, coverage, mutants
   * - ``[[extra_bench]]``, held at 0.941 ns
     - the ten other runs of the list, and the frame error run
     - coverage, mutants
   * - ``[[extra_bench]]``, first clock
     - the frame error run
     - coverage, mutants
   * - second ``[[extra_bench]]``
     - the frequency tracking and zero sum runs, at the first clock and held at 0.941 ns
     - coverage, mutants
   * - ``make bench-long``
     - the long run, at the default 0.941 ns
     - ``make signoff``
   * - ``make bench-estimator``
     - the frequency tracking and zero sum runs, at 0.800 and 0.941 ns, in the four-state simulator
     - ``make signoff``, CI
   * - ``make bench-periods``
     - every run above and the long run, each at 0.941 ns and at 0.800 ns, in the four-state simulator
     - the project's own

The list takes at most twelve entries, so it holds one run at both periods: the overflow run, whose leads follow
the period. The other runs at 0.941 ns stand in the extra bench. The bench check and the gate-level check therefore
judge them at the first clock's period alone, and the gate-level check, which repeats the list eight times on the
netlists (about 19 minutes), would double with them. The coverage and mutant checks count every run at both periods,
and they add ``+period_ns`` to the extra benches' runs as to the list's.

The sign-off's design and bench checks on commit 56f3d19, in a copy whose first clock is 0.800 ns, show a held run.
The overflow run held at 0.941 ns was started with ``+period_ns=0.941 +test=overflow +seed=10 +period_ns=0.8`` and
printed ``lane 1 leads by 30 frames (15.004 ns to spare), then by 31 (0.331 ns short)`` and ``SUMMARY test overflow
at 0.941 ns``, while the same run without the hold printed ``lane 1 leads by 31 frames (0.138 ns to spare), then by
32 (15.338 ns short)`` and ``at 0.800 ns``. Its bench item read ``period_ns is 0.8; the runs applied 0.8, 0.941 ns``
for core_clk, and all 20 items passed. The twelve runs took 31.1 s of wall clock together at 0.800 ns, four at a time
on four cores, against the sign-off's 40 s, and 27.1 s in the working copy at 0.941 ns.

Results at both periods
~~~~~~~~~~~~~~~~~~~~~~~

Every run passes at both periods in both simulators on the release 2.0 RTL (commit 2f00856) with the lane_rx
read-pointer rule that takes two steps per lane clock (commit 6b8cf12). The four-state columns are ``make
bench-periods`` on commit 6b8cf12, with the design's assertions, and their times include the simulator's
compilation of each run. The first simulator's columns are the sign-off's Verilator build of the bench on the same
commit (its command line, without ``--assert``), run by hand with ``+period_ns`` last, as the sign-off runs it, and
their times are Verilator's own wall clock of the run. Both ran four runs at a time on four cores. The random-start
entry starts from a random two-state state in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Four-state, 0.941 ns
     - Four-state, 0.800 ns
     - First simulator, 0.941 ns
     - First simulator, 0.800 ns
   * - ``test=workload``
     - pass, 7.1 s
     - pass, 7.3 s
     - pass, 3.1 s
     - pass, 3.6 s
   * - ``test=estimator``
     - pass, 6.9 s
     - pass, 7.1 s
     - pass, 3.9 s
     - pass, 3.3 s
   * - ``test=stalls``
     - pass, 8.2 s
     - pass, 8.1 s
     - pass, 3.8 s
     - pass, 5.8 s
   * - ``test=link``
     - pass, 7.5 s
     - pass, 7.4 s
     - pass, 3.6 s
     - pass, 4.0 s
   * - ``test=resets +seed=5``
     - pass, 5.9 s
     - pass, 6.2 s
     - pass, 3.3 s
     - pass, 3.4 s
   * - ``test=resets +seed=6``, random start
     - pass, 30.6 s
     - pass, 33.6 s
     - pass, 3.2 s
     - pass, 3.9 s
   * - ``test=packets``
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.0 s
     - pass, 0.0 s
   * - ``test=skew``
     - pass, 0.5 s
     - pass, 0.5 s
     - pass, 0.1 s
     - pass, 0.1 s
   * - ``test=overflow``
     - pass, 1.1 s
     - pass, 1.1 s
     - pass, 0.6 s
     - pass, 0.3 s
   * - ``test=scan_clocks``
     - pass, 0.3 s
     - pass, 0.4 s
     - pass, 0.2 s
     - pass, 0.1 s
   * - ``test=measure_only``
     - pass, 5.3 s
     - pass, 5.4 s
     - pass, 3.4 s
     - pass, 3.1 s
   * - ``test=frame_errors``
     - pass, 7.0 s
     - pass, 8.5 s
     - pass, 7.5 s
     - pass, 7.7 s
   * - ``test=long``
     - pass, 52.2 s
     - pass, 54.5 s
     - pass, 30.3 s
     - pass, 36.3 s

The sign-off's bench check passed 20 of 20 items on commit 6b8cf12 at 0.941 ns (``build/so_941b``) and in the copy
at 0.800 ns (``build/so_800b``), and the frame error run passed there at 0.800 ns and held at 0.941 ns in the coverage
and mutant checks. No design assertion failed in these four-state runs at 0.800 ns, neither with the read-pointer
rule of release 2.0 (one step per lane clock, ``make bench-periods`` on commit 962cc71, 26 of 26 runs passed) nor with
the rule of commit 6b8cf12, because in every run all four lane clocks had the same phase and no lane saw two steps.

Commit b7b12e3 therefore sets lane 1's clock phase to 5.1 ns in the frame error run. At 0.800 ns each of its 130
drains then puts two read-pointer steps into one of lane 1's clocks: on the release 2.0 RTL, with the one-step rule,
the run failed that rule 130 times in the four-state simulator, and with the two-step rule it passes, as do both
rules at 0.941 ns. On that commit ``make bench-periods`` passed 26 of 26 runs again (the frame error run 7.4 s at
0.941 ns and 8.4 s at 0.800 ns, the others within 2 s of the table, the long run 66 and 71 s with eight further
simulations beside it), and the sign-off's design, bench, coverage and mutant checks passed in the copy at 0.800 ns
(``signoff run --only design,bench,coverage,mutants``: 97.0% lines, 96.6% branches, 29 of 30 and 20 of 20 mutants,
the same survivor).
``make signoff`` from an empty build folder on commit 0f69eab, with the same testbench and run lists at 0.941 ns,
gave SIGNOFF PASS: the bench check passed with 25.5 s of simulation (28.5 s in the copy at 0.800 ns, against 40 s),
the gate-level check passed every run of the list on both netlists, and coverage and mutants gave the same figures.

Overflow run at 0.800 ns
~~~~~~~~~~~~~~~~~~~~~~~~

On the testbench of release 2.0 every run passed at 0.800 ns except the overflow run, which held lane 1 at a fixed
30 frames and then 31. It failed in both simulators with ``ERROR 26.267 us, cycle 32835: SYNC~ is 1111 at the
deadline`` (cycle 32834 in the first simulator). Its STATUS at 30 frames had passed, with link_up and aligned set, drop
flags 0000, no frame error and one realignment. After lane 1 moved to 31 frames the link came up once and SYNC~ stayed
high until the deadline, 20 us later, with no further link start.

Three things show that the block is right at 31 frames and 0.800 ns:

* A probe added to a copy of the testbench (not kept, since the bench may not look inside the design) held lane 1 at
  31 frames for 3,000 lane cycles after alignment. Lane 1's buffer was full at none of its 1,567 write decisions, the
  deskew produced 1,535 instants with drop flags 0000 and no frame error, and a STATUS with written_count within 3
  instants of the transmitter's timing passed. Lane 1's read pointer moved 6.40 ns to 7.20 ns after the other
  lanes' write pointer in lockstep, and 7.60 ns after it at the first release after alignment. The least time
  between a read and the lane edge that sampled it was 0.54 ns, against 0.14 ns at the worst core clock phase by the
  arithmetic. The same probe gave 15.2 ns at 30 frames and 0.941 ns, and SYNC~ fell at every alignment at 31 frames
  and 0.941 ns and at 32 frames and 0.800 ns.
* The frame check passed on every instant, and the deskew's rule that a produced instant's frame numbers equal
  inst_count modulo 32 held in the four-state simulator, so every instant joined frames of one number and one
  multiframe from all four lanes.
* With its core-cycle steps at 0.800 ns, the arithmetic of :doc:`units/deskew` (section Buffer depth and lane skew)
  lets 31 frames through in simulation with 0.14 ns to spare, and fails 32 frames at every alignment.

The fixed 31 frames was thus the boundary at 0.941 ns and not a limit of the block, and the run now takes both leads
from the period. At 0.800 ns (commit 1a57974, four-state simulator, ``+verbose``) it prints ``lane 1 leads by 31
frames (0.138 ns to spare), then by 32 (15.338 ns short)``. Its first STATUS shows link_up and aligned, drop flags
0000, written_count 170 within 3 instants of the transmitter's timing, no frame error and one realignment. At 32
frames three alignments fail, and the STATUS shows drop flags 0010, three frame errors and four realignments. Back at
31 frames the link holds, with written_count 178. ``make bench-periods-fault`` applies release 2.0's overflow run to a
copy of the testbench, and the target then fails on it at 0.800 ns alone.

Cycle check of the gain codes
-----------------------------

The measure-only run judges agc_gain0 to agc_gain3, agc_strobe and every AGC_REPORT in every core cycle with the
model of the code loads (:doc:`units/agc`, sections Gain codes and the strobe, and Measure-only mode). The model
takes each AGC_GAIN pulse and each CTRL value from the cycle of its CONFIG word on pkt_in plus two, and sends each
report's first word three cycles after report_valid, since no other report is queued in this run
(:doc:`units/packets`, section Output timing). Only the cycle in which a result becomes ready is not seen at the
ports. Each check therefore tries every ready cycle in a window and passes when one of them explains every cycle of
the ports and every report, codes and levels included, exactly. The window is wide for the first slot and for the
slot after the reset, whose results load codes and so give their ready cycle by the strobe, and 17 cycles wide for
the other slots, centred on the ready cycle that the first slot and the instant period of 16.276 ns predict. After
each check the run also confirms that the take fell in the cycle that the slot was built for. A result that waits
behind a burst of writes is taken in the same cycle for every ready cycle in the window, which the burst covers
with about 20 cycles to spare on each side.

Channel check of PEER_REPORTs
-----------------------------

The frequency tracking and zero sum runs judge each PEER_REPORT of their peers against the channel as well as
against the model. Their FFT model returns element (m, a) of a DMRS job of symbol k as

``Y(m, a) = r(m) A exp(j (2 pi (-k_m (tau - D/32) / 2048 + f c / 2^32 - ((phase << 6) + F c) / 2^32) + phi_a))``

with tau the path's delay in instants, f its frequency in freq units, phi_a the antenna's phase, D, F and phase from
the word A that the job's pass read, c = sym_start(k) + 144 + 1023.5 the centre of the symbol's FFT window
(:doc:`units/scheduler`) and k_m = k_centre + 2m - (n_re - 1) the element's bin. A is 4,000 for every antenna, so
every element has a magnitude of 5,657. A word A that matches the path therefore sees the same elements in every
symbol, and each job measures the error of its own pass's word A. The paths' delays stay below 0.7 instant, so the
sums of a peer's first job, whose pass still has D = 0, lose at most 6% of their magnitude over 300 elements.

The top collects each PEER_REPORT from pkt_out, and the check keeps the last word A that each peer reported,
starting from the schedule's. A job has a zero S_t when its peer has one resource element or its symbol is the
path's silent one, and a zero S_f in the silent symbol. The report must then meet these rules:

* bad is 0.
* D lies within 4 of 32 tau. Where S_t is zero, D equals the last D, timing_angle is 0 and timing_mag is 0xbc00.
* freq_updated is 0 for the peer's first job of the slot and where S_f is zero, F equals the last F, and both
  frequency fields are 0. Otherwise freq_updated is 1 and F lies within B(delta) of f, with delta the symbol spacing.

With KPF = 1 and the integrators off, the new F is f plus the error of angle_f times R(delta) / 2^16, give or take
one unit for the rounding of the loop and of R, whatever F the pass used. The error of angle_f is bounded in
2^-16 turn (9.59e-5 rad) as follows.

====================  =====  ===================================================================================
Source                Bound  Reason
====================  =====  ===================================================================================
stored sums P         14.4   I and Q rounded down by less than 1 each, across a magnitude of at least 1,024,
                             since the antenna gains are equal
rounded elements      2.6    0.71 across 5,657, once in P and once in the job's own elements
normalised S_f        0.9    1.41 across a magnitude of at least 2^14
CORDIC                3.0    largest error over 10^6 inputs of the normalised range
rounded NCO term      0.1    half of 2^-18 turn
====================  =====  ===================================================================================

The sum is 21.0, and the check takes 22, which gives B(delta) = ceil(22 R(delta) / 2^16) + 1, that is 659 units
for delta = 1, 221 for delta = 3 and 133 for delta = 5. The timing angle's error is at most 6.5 in 1/64 instant (the
elements' rounding twice, the normalised S_t and the CORDIC). KPT = 1 halves it into D, so D lies within 4 of 32 tau,
which is a whole number in both runs. In the frequency tracking run the model's F lies 0 units from f for delta = 1,
9 to 21 for delta = 3 and 2 to 16 for delta = 5.

Comparison with release 1.0
---------------------------

``make bench-compare-1.0`` takes the RTL of release 1.0 from commit 46f6325 with ``git archive`` into the build
folder and runs every entry of the design's list of runs but the measure-only run in the four-state simulator, on
that RTL and on the current one. Each side is built from the RTL and macro models that its own design file lists,
the release's design file also taken from the release's commit. With ``+port_trace`` the testbench prints every output port once per core cycle,
at the falling edge, and the target compares the two traces of each run. It fails on any difference, on an empty
trace, on a run that does not reach its BENCH line and when no run is left to compare. None of these runs sets
CTRL[2].

In this comparison and in those with releases 1.1, 2.0 and 3.0, the release's side takes the current estimator and
CORDIC (``rtl/estimator.sv`` and ``rtl/cordic_vector.sv``, ``COMPARE_ESTIMATOR``) in place of its own. Up to release
3.0 the estimator measured the frequency error against the previous pass's word A and gave a zero sum an angle, and
the reference model follows the current :doc:`units/estimator`, which it checks on both sides in every run. The
figures of each comparison below name the commit that made them, with the release's own estimator where that commit
is older than the estimator's NCO term.

On commit 12fbfe7 with the release 1.1 RTL (commit 12eb826) applied, the ten traces were equal:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles compared
   * - workload
     - 193,816
   * - estimator
     - 193,800
   * - stalls
     - 232,869
   * - link
     - 240,299
   * - resets, seed 5
     - 227,455
   * - resets, seed 6
     - 227,324
   * - packets
     - 936
   * - skew
     - 4,286
   * - overflow
     - 25,004
   * - scan_clocks
     - 11,601

The four-state simulator does not take the first simulator's random-start options, so the seed 6 entry runs as
the resets run from unknown values there. A design assertion of lane_rx failed in it on both RTLs alike (see
Resolved misses). With the corrected assertion it fails on the release 1.0 RTL alone, and the target prints the
simulator's exit status for it as a note. ``make bench-compare-1.0-fault``
applies ``tests/cases/agc_strobe_late.patch``, a strobe one cycle late, to a copy of the RTL. The comparison then
failed on seven of the ten runs at the first gain write after reset, for example in the workload run:

.. code-block:: text

   test=workload,seed=1: output ports differ, first lines (release 1.0 <, current >):
   < PORTS 81 0 0 xxxxxxxxxxxx 1 1 0 0 0000000000000000 80 80 80 80 1 00

The skew, overflow and scan clock runs write no gain code and stayed equal. On the release 2.0 RTL (commit 2f00856)
the same ten traces were equal again, with the cycle counts of the table, and the fault target failed as above.

Comparison with release 1.1
---------------------------

``make bench-compare-1.1`` is the same comparison against the RTL of release 1.1, taken from commit b7dc77e, and runs
every entry of the design's list, the measure-only run included. Release 2.0 must give the same output ports as
release 1.1 in every core cycle. On the release 2.0 RTL (commit 2f00856) all eleven traces were equal, and the whole
target took one minute on four cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles compared
   * - workload
     - 193,816
   * - estimator
     - 193,800
   * - stalls
     - 232,869
   * - link
     - 240,299
   * - resets, seed 5
     - 227,455
   * - resets, seed 6
     - 227,324
   * - packets
     - 936
   * - skew
     - 4,286
   * - overflow
     - 25,004
   * - scan_clocks
     - 11,601
   * - measure_only
     - 197,449

The seed 6 entry exits with status 1 on the release 1.1 RTL, on the lane_rx assertion that was corrected since (see
Resolved misses), and the target prints that as a note. The run was made before the correction, when it exited so on
both RTLs. ``make bench-compare-1.1-fault`` applies ``tests/cases/store_gate_late.patch``, which enables each bank's clock
gate one cycle after the bank's access, so a bank misses the edge of its own read or write. The comparison failed on
the six runs that send passes, at the first sample of the first pass, for example in the workload run:

.. code-block:: text

   test=workload,seed=1: output ports differ, first lines (release 1.1 <, current >):
   < PORTS 81996 f 1 20847fffe43a 1 1 0 0 7e72668563595675 66 72 7e 8a 0 00

where the faulty RTL sends ``2084xxxxxxxx``, because the bank was never written. The testbench itself ended those six
runs with BENCH FAIL (``ERROR 77.158 us, cycle 81996: peer 4 symbol 1 instant 0 antenna 0: sample xxxxxxxx, model
7fffe43a``). The packets, skew, overflow, scan clock and measure-only runs send no pass and stayed equal.

Comparison with release 2.0
---------------------------

Release 3.0 must give the output ports of release 2.0 in every core cycle at both core periods. ``make
bench-compare-2.0`` takes the RTL of release 2.0 from commit a6959f8 and runs every entry of the design's list and of
the extra bench (``[[extra_bench]]`` in ``signoff/sl_resync.toml``) on that RTL and on the current one, each with
``+period_ns=0.800`` and with ``+period_ns=0.941`` appended. An entry with its own ``+period_ns`` is held at that
period (see Core clock periods) and is run once. It is the same simulation as the entry without the hold at that
period, so the two are run once, and the run's line names the list that holds it. The 24 entries of both lists come
to twelve runs at two periods, 24 simulations on each RTL.

The target prints one line per run and period, with the number of equal core cycles or the first core cycle that
differs, the ports that differ in it and the first differing lines of both traces. It fails on any difference, on a
run that does not reach its BENCH line within 900 s (``COMPARE_TIMEOUT``), on an empty trace and on an empty list.
An exit status other than 0 or a BENCH line other than BENCH PASS is printed as a note, since the comparison judges
the ports alone, and the note gives the number of ERROR lines in that run's log and the first of them. The simulations are spread over the CPUs of ``CPU_SET``, one at a time on each. The random-start
options of the seed 6 entry belong to the first simulator, so that entry starts from unknown values here, as in the
other comparisons.

On commit 744e28e, whose RTL differs from release 2.0's only in the lane_rx read-pointer assertion and a comment of
ebuf_read, all 48 traces were equal. The target took 229 s on one CPU.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles at 0.800 ns
     - Core cycles at 0.941 ns
     - Held at 0.941 ns in
   * - workload
     - 221,662
     - 193,816
     - extra bench
   * - estimator
     - 221,582
     - 193,800
     - extra bench
   * - stalls
     - 266,070
     - 232,869
     - extra bench
   * - link
     - 272,593
     - 240,299
     - extra bench
   * - resets, seed 5
     - 262,806
     - 227,455
     - extra bench
   * - resets, seed 6
     - 262,652
     - 227,324
     - extra bench
   * - packets
     - 947
     - 936
     - extra bench
   * - skew
     - 4,988
     - 4,286
     - extra bench
   * - overflow
     - 29,338
     - 25,004
     - design.json
   * - scan_clocks
     - 13,645
     - 11,601
     - extra bench
   * - measure_only
     - 232,218
     - 197,449
     - extra bench
   * - frame_errors
     - 592,877
     - 504,085
     - extra bench

The frame error run at 0.800 ns exits with status 1 on the release 2.0 RTL after BENCH PASS. The exit is set by
release 2.0's lane_rx read-pointer assertion (line 425 of its ``rtl/lane_rx.sv``), which allows one step per lane
clock. It failed 130 times on lane 1, once for each drain of the full buffer, which at 0.800 ns puts two steps into
one lane clock (review finding G2). The testbench's own checks pass, no assertion of the current RTL
fails, and the ports are equal. ``make bench-compare-2.0`` on commit 88f9eea prints the note as:

.. code-block:: text

   test=frame_errors,seed=10,limit_us=600@0.800: note, simulator exit 1 on the release RTL after BENCH PASS,
   130 ERROR lines, the first: ERROR: build/sl_resync/compare_2.0/release/rtl/lane_rx.sv:425: [ProcAssertFail]
   concurrent assertion failed

``make bench-compare-2.0-fault`` applies ``tests/cases/fft_valid_late.patch``, which registers fft_out_valid once
more, to a copy of the RTL and runs the same comparison. The target passes only when the comparison fails, no run
fails to finish or leaves an empty trace, and every run that differs does so first on fft_out_valid. On commit
744e28e the six runs that send passes differed at both periods at the first sample of the first pass, for example:

.. code-block:: text

   test=workload,seed=1@0.800: output ports differ from core cycle 96443 on fft_out_valid, first lines (release 2.0 <, current >):
   < PORTS 96443 f 1 20847fffe43a 1 1 0 0 7e72668563595675 66 72 7e 8a 0 00
   > PORTS 96443 f 0 20847fffe43a 1 1 0 0 7e72668563595675 66 72 7e 8a 0 00

The testbench ended those twelve runs with BENCH FAIL (``ERROR 77.155 us, cycle 96444: sample outside a pass``). The
packets, skew, overflow, scan clock, measure-only and frame error runs send no pass and stayed equal at both periods.
The fault target took 191 s on one CPU, since the failing runs stop after 20 errors.

The fault target's own conditions were seen to fail on commit 9885b4f, with other patches in place of the fault. A
patch that leaves an assignment of sl_resync.sv without its right operand kept the current RTL from compiling, so
no run on it finished, and the target failed with ``a run failed otherwise than on its output ports``. With
``tests/cases/agc_strobe_late.patch`` the comparison failed on agc_strobe alone, and the target failed with ``no run
differed on fft_out_valid``.

``make signoff`` runs both targets as its steps bench_compare_2_0 and bench_compare_2_0_fault, after the comparison
with release 1.1. CI runs none of the comparisons.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Finding
     - How the testbench covers it
   * - R1
     - estimator run: seven updates aimed from 26 cycles before to 4 cycles after the next pass of the peer (the pass
       waits for the pending flag in the last case), and a 40-cycle stall in a DMRS pass. Every sample of the next
       pass is compared with the updated word A, so a pass that read the old word fails
   * - R2
     - every run starts its peers from the schedule's initial word A. The link run restarts a peer index at another
       offset after its first slot and checks the first pass sample by sample. The long run gives a retired peer's
       index to a new peer while the old peer's last update is still pending, and reuses a second index
   * - R3
     - estimator run: a frequency update between DMRS symbols 2 and 3 moves the phase offset, and every sample of the
       symbol 3 pass is compared
   * - R4
     - link run: lane reset and loss of sync each take all four SYNC~ low, the transmitter restarts only on that
       request, and the link realigns
   * - R5
     - resets run: a lane reset with its clock stopped, one shorter than a lane cycle, and nine resets across a lane
       cycle, each followed by realignment and, at the end, a checked slot
   * - R6
     - resets run: resets on every cycle of a transfer on pkt_in, pkt_out and fft_out and during DMRS elements, with
       the handshake outputs checked low in reset and an access in the first cycle after
   * - R7
     - stalls run at B - 1 (no skip) and B + 3 (last pass skipped and reported)
   * - R8
     - resets run: core reset while fft_out_ready is low, and the four-state run of every entry
   * - R9, R10, R12
     - not a testbench matter (floorplan, Gray-bus and clock-tree reports)
   * - R11
     - dmrs_in_ready checked high in every cycle out of reset. The 26-cycle bound itself is the estimator's assertion
   * - S1
     - link run: the restarted lanes are checked sample by sample after realignment
   * - S2
     - estimator run: antennas in antiphase
   * - S3
     - reset runs use the synchronizers' own timing. The structure is a design matter
   * - S4
     - stalls run: overtaken pass sent in full, reported, bad PEER_REPORT, and the peer's next pass issued
   * - S5
     - link and workload runs: SLOT_START written after each link start, and AGC and passes checked against that
       origin. The long run runs five slots and rewrites SLOT_START twice while a slot runs
   * - S6
     - estimator run: k_centre +500 with a timing step between the two DMRS symbols
   * - C1
     - measure-only run: the bit set and cleared at slot instant 700, and CTRL words whose register value starts in
       the take cycle (counts, codes load) and one cycle after it (does not count, codes load)
   * - C2
     - measure-only run: a result behind a burst of gain writes with the bit set (no strobe, report with the last
       written codes) and with the bit clear at the take (strobe two cycles after the last write's strobe)
   * - C3
     - measure-only run: a gain write pulsed in the cycle of a measure-only take loads in the next cycle
   * - C4
     - measure-only run: CTRL = 4 with a gain write in the window, and a core reset with the bit set
   * - C5
     - ``make bench-compare-1.0``
   * - P1, P3
     - not a testbench matter (clock arrival at the port registers and hold into the macro pins)
   * - P2
     - every run of the design's list, unchanged from release 1.1, and ``make bench-compare-1.1``
   * - P4
     - ``make formal-peer-bypass`` on the release 2.0 RTL (Formal proof)
   * - G1
     - overflow run: its leads follow the period, and it runs at both periods in the design's list and in ``make
       bench-periods`` (Core clock periods)

Faults the testbench was seen to catch
--------------------------------------

Each fault below was made in a copy of the RTL and run once. The first five were built with the design's assertions
off so that the testbench alone judged them.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Fault
     - Run
     - First failure
   * - scheduler ignores the pending flag
     - estimator
     - samples of the pass whose update landed 4 cycles late
   * - phase offset not moved on a frequency update
     - estimator
     - samples of the symbol 3 pass after the update
   * - correction pipe never marks a pass overtaken
     - stalls
     - PEER_REPORT of the overtaken DMRS job
   * - fft_out_valid not gated by the core reset
     - resets
     - handshake output active in reset
   * - loss of sync on one lane does not take the link down
     - link
     - not every SYNC~ fell, then the watchdog
   * - slot timer ignores SLOT_START while the slot runs
     - long
     - 29 passes of slot 4 left at the new origin instead of 30, then samples of that pass and the STATUS slot tag
       and instant
   * - estimator accepts an element on its peer alone
     - long
     - unexpected PEER_REPORT, since a stray element of the job's peer with the last flag ended the job
   * - /A/ in frames 0 to 30 without the control error flag
     - long
     - STATUS control errors of lane 1
   * - disparity errors not counted as code-group errors
     - long
     - STATUS code errors of lanes 0 and 2
   * - misplaced /A/ or /F/ written as 0x00 instead of restored
     - long
     - samples of the symbol 5 passes

Each fault below was made in a copy of the release 1.1 RTL and run once in the first simulator, with the design's
assertions in place. The first three are the mutants that the change invites, the fourth reads the bit one cycle
late.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Fault
     - Run
     - First failure
   * - CTRL[2] ignored, every result loads codes
     - measure_only
     - the slot with the bit set in the window: the report carries new codes and a strobe follows
   * - CTRL[2] inverted
     - measure_only
     - the first slot: the report shows the codes before the result
   * - strobe raised on a measure-only take, codes unchanged
     - measure_only
     - the slot with the bit set in the window: no ready cycle explains the strobe
   * - CTRL[2] read through a register, one cycle late
     - measure_only
     - the slot whose CTRL word clears the bit for the take: the result loads nothing
   * - CTRL[2] ignored
     - long
     - slot 3's AGC_REPORT carries new codes, then slot 4's strobe has no measurement left

The faults of the long run were run in the four-state simulator with the design's assertions in place, and none of
them fired. The slot timer fault is kept as ``tests/cases/slot_timer_no_rearm.patch``, and ``make bench-long-fault``
applies it to a copy of the RTL and fails unless the long run ends with BENCH FAIL.

Decisions where the specification leaves room
---------------------------------------------

* The first SLOT_START is written once the transmitter has chosen its ILAS boundary (all SYNC~ high), with a value
  of 0 to 40, so the slot starts within the first 40 instants after alignment.
* The model moves the committed schedule to current when SLOT_START is written. The runs never commit a schedule
  between that write and slot instant 0.
* The long run takes every later swap itself. Once the last DMRS job of the old slot has been returned and the block
  has produced about 20 instants of the new slot, the model makes the committed schedule current and moves its slot
  origin. No pass starts and no STATUS is requested between the block's swap and the model's.
* The transmitter returns a lane to CGS only on that lane's SYNC~, and restarts ILAS only when all four lanes are in
  CGS with SYNC~ high. A design that restarts one lane alone therefore never realigns, and the run fails on its
  watchdog.
* The largest absorbed stall is checked 1 cycle inside and 3 cycles beyond the formula of :doc:`units/scheduler`,
  which allows a few cycles for the phase of the instants against the core clock. At 0.941 ns against 8.138 ns the
  window is 28,193 cycles for T = 6, a few cycles more than at 1062.5 MHz.
* After a code error the receiver's running disparity follows the invalid group, so the number of frames flagged
  depends on the code groups that follow. The link run checks lane 1's code error count between 3 and 12 instead of
  exactly.
* The report-queue model assumes the first held report has at least two words, so the output stage is full with one
  report and eight more wait.
* In the skew run, lane 1's drop flag is expected in the STATUS requested when SYNC~ falls. The first word written
  after a dropped frame carries bit 44, and it is the word whose frame number fails the check, so it has entered the
  head register before the link goes down.
* The long run puts a misplaced /A/ or /F/ only in a frame whose octet 3 differs from the frame before and whose next
  frame sends octet 3 as data. The model takes the restored octet from the frame before as transmitted, and does not
  follow a restore register that a fault has changed.
* The FFT model gives element m of a job the bin k_centre + 2m - (n_re - 1), so that the bins are centred on
  k_centre and the estimator's timing-step correction matches the elements exactly.
* The overflow run sets every lane clock to the same phase and moves lane 1 by whole lane cycles while every lane is
  in CGS, at least ten lane cycles after the last SYNC~ fell.

Not checked
-----------

* The reset value of CTRL[2] cannot be seen at the ports. A window opens only after a CTRL write sets agc_enable,
  and that write sets bit 2 too, so the reset run shows that a result after a reset loads codes but not which value
  the bit had before the CTRL write.

* The word B counters dmrs_count and drop_count are read by the estimator alone and never reach a port, so no run
  checks them. The long run checks only that dropped elements stay out of the sums.
* A late job behind an overtaken job is not produced.
* SLOT_START is rewritten while a slot runs only with the count of the next slot's first instant and during one pass
  of symbol 5. A new slot instant 0 inside the old slot's AGC window or before the old slot's starts have issued is
  not produced.
* Buffer overflow is checked at one set of lane phases. The 29 frames that :doc:`units/deskew` allows for a
  metastable synchronizer are not reached in simulation, which absorbs 30 frames at 0.941 ns and 31 at 0.800 ns. At
  0.800 ns the absorbed lead has 0.14 ns to spare at the worst core clock phase, so a core clock period above
  0.8138 ns moves the boundary back to 30 frames.
* The saturation of frame_errors and realigns at 255 is not reached. The frame error run ends at 130.
* The saturation of the packet error count at 255 is not reached.
* Scan shift is covered by the project's own scan simulation, not by this testbench.
* Capture (scan_mode high, scan_en low) is not a mode of its own, so neither sign-off nor the project's checks time it
  as one. The shift mode's checks at the data inputs (D pins and macro inputs), timed under SCAN_CLK with all domains
  on it, stand for it (:doc:`specification`, section Modes). No run of this testbench raises scan_mode, and the scan
  shift simulation only shifts, so no capture cycle is simulated either.

Formal proof
------------

``make formal-peer-bypass`` proves that no input sequence in func mode loads either read bypass of the peer state
(:doc:`units/peer_state`), and that each of its two macros returns the last word written, on its gated clocks. The
harness ``formal/peer_bypass.sv`` connects the packet parser, the scheduler, the correction pipe, the estimator and
the peer state as the block does, on one clock and one synchronized core reset. Every other input of theirs is free in
every cycle: the deskew's instant outputs, the store's read data, fft_out_ready, the DMRS elements, and the word A
that the correction pipe reads. The macros are ``models/fakeregfile_128x64.v``, the testbench's model, and take free
words at their write ports in place of the estimator's, at the estimator's enables and addresses. Both choices keep
the estimator's arithmetic out of the proof. scan_en is low, and the first cycle is in reset. Yosys reads the RTL, and
``formal/ungate.py`` turns every register behind a clock gate into a register with the gate's enable, and every macro
port behind one into a port on the gate's clock with the gate's enable ANDed into its own, which is what the gate's
latch gives while its test input is low. The target fails unless the four gates of the peer state's macros are among
those rewritten.

On release 1.1 and on the release 2.0 RTL the harness of commit c7a796c held no macro: the macros were empty boxes
that no assertion read, so the elaboration removed them, and on release 2.0 also their four clock gates, whose test
input that harness left open. Its proof of the bypasses stood, since a_meet and b_meet depend only on the enables and
addresses, but it said nothing about the macros or their clocks.

SymbiYosys runs the four jobs of ``formal/peer_bypass.sby`` side by side. On commit dc702f8 with the release 2.0 RTL
of commit 2f00856, on four cores, they ended after the times in the table, and the target took 3 minutes.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Job
     - Engine
     - Result
   * - schedule
     - abc pdr, traces by z3
     - proved that the entries of the current schedule name distinct peers and number at most four, 30 s
   * - bypass
     - smtbmc z3, induction of depth 4
     - proved, with the schedule job's result as an assumption, that a_meet and b_meet stay low and both bypass
       flags stay 0, together with the harness's invariants: a queued estimator job keeps its peer's pending flag
       set, queued jobs name distinct peers, the back end works on the oldest job, which is complete and not late,
       elements in the estimator's pipeline belong to open jobs, and the start and pass walks stay within the
       schedule with the started entries behind the start walk, and the estimator's registered entry gate decodes
       equal what they copy (push_onehot and push_free the push pointer and its held flag, prep_onehot the
       preparation pointer, remaining_zero the preparer's count while it is busy), 27 s on release 2.0's RTL (the
       job with the copies' invariants proved again on commit e088dd2 in 7 min 14 s for all four jobs)
   * - words
     - smtbmc z3, induction of depth 4
     - proved for a free peer index, fixed for the whole trace, that each macro holds the last word written there and
       that a read of it out of reset returns that word in the next cycle, 1 s
   * - reach
     - smtbmc z3, cover to depth 45
     - reached a checked read of word A (step 14), a read of word A in the cycle of a peer start's write (step 16) and
       an estimator update's write (step 33), so the constraints leave the design its traffic, 174 s

The words job keeps the macros as arrays, which the solver takes whole. With the memories mapped to registers its
induction did not end within 30 minutes. No cover shows a checked read of word B, which the estimator's back end
makes only after a whole DMRS job: a cover of it had not been reached at step 28 after 15 minutes and was taken out.

``make formal-peer-bypass-faults`` runs the harness ``tests/cases/peer_bypass_repeat.sv``, which gives the scheduler
its schedule without the packet parser, so two entries may name one peer, by bounded model checking to depth 16. Its
repeat job then finds a pass of one entry issued in the cycle of the other entry's peer start, and the read of word A
meets the start's write six cycles after reset (``failed assertion peer_bypass_repeat.never_meet ... step 6``). Its
words job passes on the same harness, so where a read does meet a write the bypass returns the written word. The
target then applies ``tests/cases/state_gate_late.patch``, which enables each peer-state macro's write clock gate one
cycle after the write, to a copy of the RTL, and the words job fails on both macros (``failed assertion
peer_bypass_repeat.a_last_word_held ... step 5`` and ``b_last_word_held ... step 5``). On commit dc702f8 the target
took 8 minutes, most of it the passing words job.

Shift mode, scan_en high in func mode, the lane domains, the store banks and the elastic buffers are outside the proof.

Store equivalence proof
-----------------------

``make formal-store-equal`` proves that the store of sl_resync_b8 (``rtl/b8``) gives release 3.0's rd_valid and
rd_data in every cycle, for every input sequence that keeps the rules of :doc:`units/symbol_store`, section Rules for
the requesters of the derivative (:doc:`design_review`, rows D1 to D3). The harness ``formal/store_equal.sv`` drives
release 3.0's store and the derivative's with the same clk, rst_n, wr_valid, wr_addr, wr_data, rd_req and rd_addr.
Both modules are named symbol_store, so the target writes a copy of ``rtl/symbol_store.sv`` with the module renamed
``symbol_store_r30`` into its job folder. The derivative's files are those of ``designs/sl_resync_b8.json`` that
``design.json`` lacks. test_en is held at 0, so scan shift, which opens every clock gate, is outside the proof. The
clock gates are rewritten by ``formal/ungate.py`` as in the peer bypass proof, and the target fails unless the 16
bank gates of release 3.0 and the 8 of the derivative are among those rewritten, each with a register behind it.

Assumptions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Assumed
   * - rst_n
     - low in the first cycle, free after it, so a reset of any length can come in any cycle
   * - wr_valid, wr_addr
     - writes at least 10 cycles apart, each of the next address (modulo 4,096) or of 0, and of 0 for the first
       write after a reset
   * - rd_req, rd_addr
     - a read in the cycle after a read is of the next address, and at most eight reads come in consecutive cycles
   * - all requests
     - none from the second cycle of a reset on, since a requester's request registers are cleared by then. A
       request in the first cycle of a reset is free
   * - wr_data
     - free

A reset makes the derivative drop its held even instant, which release 3.0 wrote to its bank long before, so the
proof allows resets anywhere and compares a read only when its address was written after the last reset ended.
rd_valid is compared in every cycle from the first reset edge on. rd_data is compared in every cycle from the second
reset edge on, also while rd_valid is low, except in the cycle of a result whose read was of an address outside the
tracked pair below or not written since the last reset.

Macro models
~~~~~~~~~~~~

The proof follows one pair of instants, 2w and 2w + 1, for a free word index w fixed for the whole trace. Both
instants lie in one derivative word, so the read-back and flush that keep the odd half of a restarted word are inside
the proof. The macros are the models ``formal/fakeram_256x128.sv`` and ``formal/fakeram7_256x256.sv``. Each keeps the
word of row w[10:3], which holds both instants in both stores, and returns a free word on a read of any other row,
drawn anew at every read from an empty cell (``formal/free_word.sv``) that the job turns into free inputs. Otherwise a
model behaves as ``models/fakeram_256x128.v``: a write leaves rd_out as it was, and rd_out holds without chip enable.
Since w is free, every address is the tracked one in some trace.

Record and invariants
~~~~~~~~~~~~~~~~~~~~~

The harness keeps a record of the tracked pair, written from release 3.0's outcome table: a write requested in cycle c
is returned by reads from cycle c + 2 on, and a reset empties the record. After the first reset the record may also
start full, with the words that both stores hold at that moment, as after earlier traffic, which keeps the covers
short. Each store is proved against the record, and the claim follows:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Task
     - Engine
     - Result
   * - release
     - smtbmc yices, induction of depth 1
     - proved that release 3.0's store returns the record's word and rd_valid, with invariants of its read pipe,
       its write buffer (the last write request, one cycle after it or two after a wait), and the tracked macro
       words, which hold the record except while their write waits, when no read can reach the bank
   * - control
     - abc pdr, traces by z3
     - proved 20 invariants of the derivative's control, which name no data: the pair buffer's flags against the
       last write request, the read-back pipe, the half select and bypass registers, and that every pair write and
       flush is made before the next write request can come (a pair within three cycles of its odd request, a
       flush within eight of its restart)
   * - derivative
     - smtbmc yices, induction of depth 1
     - proved, with the results of release and control as assumptions, that the derivative returns the record's
       word and rd_valid, that rd_valid and rd_data of both stores are equal, and the invariants of the
       derivative's data: the word a read of a tracked instant would return (bypass buffer or macro half) is the
       record's, the buffers hold the record's words until written, the read-back holds the word's odd half, and a
       read in flight carries the expected word
   * - reach
     - smtbmc yices, cover to depth 40
     - reached every cover below

The proof is complete: each task ended by induction or by pdr, and none is bounded only. On commit 6ea3299, with
three jobs on three cores, the tasks took 39 s (release), 84 s (control), 177 s (derivative) and 103 s (reach), and
the target took 3 minutes. The derivative met the claim with no change. Its own assertions (:doc:`units/symbol_store`,
section Assertions of the derivative) sit between translate pragmas and are not part of the proof.

Covers
~~~~~~

Every cover is of a compared read unless it names a write, and the target fails if one is not reached. The pair
write's waits are seen at the write enable of the tracked macro, the one place where they show outside the store's
ports.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cover
     - Reached at step
   * - read of 2w, and of 2w + 1, in the cycle of a write of 2w requested in cycle c, in c + 1 and in c + 2
     - 1, 2 and 3 (both halves)
   * - read of 2w, and of 2w + 1, in the cycle of a write of 2w + 1 requested in cycle c, in c + 1 and in c + 2
     - 11, 12 and 13 (both halves)
   * - pair write of word w after 0, 1 and 2 waits
     - 12, 13 and 14
   * - restart of the count (a write of 0 after the write of 2w) at word 0, with 2w read in cycle c, c + 1 or
       c + 2 of the restart and 2w + 1 in the next cycle
     - 12, 13 and 14
   * - the same restart at another word
     - 32, 33 and 34

Fault cases
~~~~~~~~~~~

``make formal-store-equal-faults`` applies each patch below to a copy of ``rtl/b8`` in the job folder and runs the
job's fault task, bounded model checking to depth 20 by abc's bmc3 with only the claim's two assertions. To find a
failing trace sooner, the fault task also takes word 0, a full record at the start, zero for every untracked row and
written words that differ only in their low byte. The target fails unless each patch fails ``data_equal``. On commit
6ea3299 it took 2 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Result
   * - ``tests/cases/store_bypass_early.patch``, the even bypass from cycle c + 1
     - ``failed assertion store_equal.data_equal ... step 4`` after 13 s: instant 0 written in cycle 1 and read in
       cycle 2 (c + 1), where release 3.0 returns the old word and the faulty store the new one. The solver also put
       a reset in cycle 3, so the result leaves in cycle 4 with rd_valid low, where it is still compared
   * - ``tests/cases/store_flush_odd_lost.patch``, a flush that writes the parked instant as the odd half
     - ``failed assertion store_equal.data_equal ... step 15`` after 97 s: instant 0 written in cycle 1, the count
       restarted with instant 0 in cycle 11, the flush in cycle 12, and instant 1 read in cycle 13, where release
       3.0 returns the old instant 1 and the faulty store the new instant 0

Not covered
~~~~~~~~~~~

test_en high, the macros' own timing and any behaviour of theirs beyond the models', and input sequences outside the
rules are outside the proof. A read of an address not written since the last reset is not compared, and may differ
for the two instants written last before that reset, as :doc:`units/symbol_store` states.

Mutant survivors
----------------

The mutant check on commit 8ce67be caught 28 of the 30 mutants drawn over all modules and 19 of the 20 drawn in
control logic. Each of its three survivors now has an answer.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Answer
   * - ``peer_state``, bit 11 of the word A bypass register stuck at 1
     - No input sequence loads the register (Formal proof), so no run can catch the mutant, and it stays a
       survivor. The review table lists the unused bypasses as finding V1
   * - ``clock_mux`` of lane 2, the select inverter's input stuck at 0
     - The scan clock run. Lane 2's clock becomes RXCLK2 or SCAN_CLK, and its SYNC~ falls and rises at other
       SCAN_CLK edges than the run expects. A copy of the RTL with this change failed at seeds 1, 2, 3 and 9
   * - ``deskew``, bit 7 of frame_errors stuck in the increment
     - The frame error run. A copy of the RTL with this change shows frame_errors 0x00 in the STATUS after the
       128th failure, where 0x80 is expected

The mutant check on commit c7a796c, with the frame error run as an extra bench, caught 29 of 30 mutants over all
modules (96.7%, two more proved equivalent) and 20 of 20 in control logic (100%). The scan clock run caught the
clock mux mutant and the frame error run the deskew mutant, both drawn again. The design's own list of runs alone,
which is what binds at a release, catches 96.7% and 95%. The one survivor is the word A bypass data register
(``u_peer.a_bypass_data_q[11]`` stuck at 1). The coverage check on the same commit measured 97.0% of lines (2,084 of
2,149) and 96.6% of branches (1,018 of 1,054).

Release 1.1 figures
-------------------

The sign-off's design, bench, coverage and mutant checks ran on commit 07385d4 with the release 1.1 RTL (commit
12eb826) applied, against the release sign-off of release 1.0. Bench passed 19 of 19 items, with the measure-only
run among them. The mutant draw comes from each expression's text, so it is the same as at release 1.0, and it
drew no mutant in the changed lines (``load_codes`` in agc, the CTRL[2] write in packet_rx). The four faults of the
measure-only run above stand in for them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (release sign-off)
     - Release 1.1 RTL, commit 07385d4
   * - agc mutants caught
     - 1 of 1
     - 1 of 1
   * - packet_rx mutants caught
     - 3 of 3
     - 3 of 3
   * - agc and packet_rx lines and branches not reached
     - none
     - none
   * - all mutants
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - control mutants
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - lines
     - 2,084 of 2,149 (97.0%)
     - 2,085 of 2,150 (97.0%)
   * - branches
     - 1,018 of 1,054 (96.6%)
     - 1,018 of 1,054 (96.6%)

The new line of packet_rx (the CTRL[2] write) is reached, and the new ``load_codes`` term of agc is a continuous
assignment, which the line and branch counts do not hold. The control figure of release 1.0 counts the design's
own runs alone, and the one of release 1.1 includes the frame error run, which catches the deskew mutant. With the
design's runs alone it is 95% in both. The one survivor of both is the word A bypass data register. The
sign-off's gate-level check ran the measure-only run with the others on the synthesized netlist of the new RTL and on
the netlist of the changed layout, from four start states each, and passed (``runs/10_release_1_1.rst``).

Release 2.0 figures
-------------------

The testbench of release 2.0 is that of release 1.1, unchanged. The sign-off's design, bench, coverage and mutant
checks (``signoff run signoff/sl_resync.toml --only lock,design,bench,mutants,coverage``) ran on the RTL of commit
2f00856, which gates every macro clock pin. Design passed 14 of 14 items and bench 19 of 19, with all eleven runs of
the design's list. The lock check was not applicable in that working copy, which has no locked files beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 RTL, commit 07385d4
     - Release 2.0 RTL, commit 2f00856
   * - all mutants
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%), two more proved equivalent
   * - control mutants
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - lines
     - 2,085 of 2,150 (97.0%)
     - 2,085 of 2,150 (97.0%)
   * - branches
     - 1,018 of 1,054 (96.6%)
     - 1,018 of 1,054 (96.6%)

With the design's runs alone, which is what binds at a release, the mutant figures are 96.7% and 95% and the coverage
figures 97.0% and 96.6%, as at release 1.1. The one survivor is again the word A bypass data register
(``u_peer.a_bypass_data_q[11]`` stuck at 1), so no mutant survives that release 1.1 caught. The draw put no mutant
in the changed lines, which are the enables and clocks of the macro wrappers' gate instances. The gates' own module
drew two, both in the correction pipe's output gates: the reset term stuck at 0, proved equivalent, and an enable
stuck at 0, caught by the estimator run. The comparison with release 1.1 and the fault cases of the proof stand for
the macro gates (see Comparison with release 1.1 and Formal proof). ``make bench-random`` (the resets run from a
random two-state start, seed 6) and ``make bench-long`` (1,874 us, 170 passes) passed in the four-state simulator on
the same RTL.

Figures at both core periods
----------------------------

The sign-off's design, bench, coverage and mutant checks (``signoff run signoff/sl_resync.toml --only
design,bench,coverage,mutants``) ran on commit 6b8cf12, the release 2.0 RTL with the lane_rx read-pointer rule of
two steps, once in the working copy with the first clock at 0.941 ns (``--out build/so_941b``) and once in a copy
whose first clock was 0.800 ns (``--out build/so_800b``). With the arrangement of Core clock periods the second
counts every run at both periods, and the first counts every run at 0.941 ns and the frame error run at both. Design
passed 14 of 14 items and bench 20 of 20 in each. The same pair on commit 56f3d19, with the release 2.0 RTL
unchanged (``build/so_941`` and ``build/so_800``), gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 RTL, commit 2f00856
     - First clock 0.941 ns
     - First clock 0.800 ns
   * - all mutants
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%), two more proved equivalent
     - 29 of 30 (96.7%), two more proved equivalent
   * - control mutants
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - lines
     - 2,085 of 2,150 (97.0%)
     - 2,085 of 2,150 (97.0%)
     - 2,085 of 2,150 (97.0%)
   * - branches
     - 1,018 of 1,054 (96.6%)
     - 1,018 of 1,054 (96.6%)
     - 1,018 of 1,054 (96.6%)

The draw is the same in all four runs, mutant for mutant, and so are the verdicts. The one survivor is again the
word A bypass data register (``u_peer.a_bypass_data_q[11]`` stuck at 1), which no input sequence loads (Formal
proof). The control mutant in bit 7 of the frame_errors increment (number 92), which only the frame error run
reaches, was caught in each by one of that run's entries at 0.941 ns, whichever came first. With the design's runs
alone the figures are 96.7% and 95% for the mutants and 97.0% and 96.6% for coverage, as at release 2.0. The
gate-level check was not run, since it needs the synthesized and final netlists, which neither copy had built.

The extra bench's eleven added runs lengthen the two checks that take it. On four cores the coverage check took 228 s
and the mutant check 537 s at 0.941 ns (``build/so_941b``), and 214 s and 509 s at 0.800 ns (``build/so_800b``),
against 194 s and 459 s with release 2.0's arrangement on commit 1fa533a.

Release 3.0 figures
-------------------

The testbench of release 3.0 is that of the first step (commit 7fba1b9), locked. ``make signoff`` on commit 017bc0b
ran the sign-off's function checks on release 3.0's RTL with the first clock at 0.800 ns and the arrangement above, so
every run counts at both periods: bench 20 of 20 items, gate-level 24 of 24 on the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0 RTL
     - Release 3.0 RTL, commit 017bc0b
   * - all mutants
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%), one more proved equivalent
   * - control mutants
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - lines
     - 2,085 of 2,150 (97.0%)
     - 2,208 of 2,273 (97.1%)
   * - branches
     - 1,018 of 1,054 (96.6%)
     - 1,060 of 1,098 (96.5%)

The draw follows the RTL's text, so it changed with the RTL. Release 2.0's survivor is again a survivor (the word A
bypass data register, which no input sequence loads). The second survivor is new: the reset term of the output FIFO's
entry 7 clock gate stuck at 0 (``rtl/clock_gate.sv`` line 12, ``u_corr.u_output.g_entry[7].u_entry_gate``). The gate is
held open in reset so that gated registers see their reset edge, but the entry's word register has no reset: with the
mutant it keeps its word through reset instead of loading the FIFO input, and after reset the count starts at zero,
so the entry is written before it is read and the ports see no difference. No run at the ports can kill it. A proof
that every entry is written after reset before it is read, of the kind that settles the peer bypass survivor (Formal
proof), would set it aside as equivalent; it was not run. The sign-off proved the same mutant equivalent in release
2.0's draw; on the new output stage, whose next states are formed for both values of fft_out_ready, its proof did not
close. The testbench is locked, so the survivor is listed here and nothing in the design changed for it.

Branch coverage is 0.1 point below release 2.0's. Two of the 38 branch points not reached are new, both made by the
equal-latency rewrites: the then-branch of ``count_wait`` in ``rtl/output_fifo.sv`` (the FIFO's count with
fft_out_ready low, whose read of an empty output register never meets a stored sample, since a stored sample implies
a full output register), and ``errors_next`` at 255 in ``rtl/packet_rx.sv`` (the packet error count's saturation, which no
run reaches; release 2.0 saturated the same count in a chain that had no branch point of its own). The lines not reached are those of
release 2.0 and the new lines of the same two places.

The comparison with release 2.0 at both periods (Comparison with release 2.0) and ``make bench-periods`` (26 of 26 on
commit e088dd2, the final RTL) passed, and the peer bypass proof proves every job on the final RTL with the estimator's
registered gate decodes.

The derivative sl_resync_b8
---------------------------

sl_resync_b8 is release 3.0 with the symbol store in eight 256x256 macros (``rtl/b8/symbol_store.sv`` and
``rtl/b8/store_pair_bank.sv``, :doc:`units/symbol_store`). Its design file ``designs/sl_resync_b8.json`` lists release
3.0's RTL for every other unit, and the testbench and its lists of runs are release 3.0's. Its output ports must equal
release 3.0's in every core cycle at 0.800 and 0.941 ns. ``LEVEL=sl_resync_b8`` selects the level in every target
below. The figures of this section were made on commit 21134ee, whose store is that of commit e1fc4a9.

Comparison with release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-compare-3.0`` compares the level with the RTL of release 3.0, taken from commit 8a1355f, as the comparison
with release 2.0 does: every entry of the level's list and of its extra bench (``signoff/sl_resync_b8.toml``) at
0.800 and 0.941 ns, 24 simulations on each side. Each side is built from its own design file. The release side takes
release 3.0's ``design.json``, RTL and macro models from its commit, and the current side takes the level's file list,
which names the store of ``rtl/b8/``, and the macro models of the level's bench, so the derivative runs with
``models/fakeram7_256x256.v`` and release 3.0 with ``models/fakeram_256x128.v``. Against release 3.0 a simulator exit
other than 0 or a BENCH line other than BENCH PASS fails the comparison on either side, with the number of ERROR lines
in that run's log and the first of them. With ``LEVEL=sl_resync`` the target holds release 3.0's own level to its
release.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level, commit
     - Traces equal
     - Exits other than 0
     - Time
   * - sl_resync_b8, 21134ee
     - 24 of 24
     - none
     - 65 s on four CPUs
   * - sl_resync_b8, 95eecbf (store of 5a03a7c)
     - 24 of 24
     - none
     - 286 s on one CPU
   * - sl_resync, 88f9eea
     - 24 of 24
     - none
     - 275 s on one CPU

Every run compared as many core cycles as in the table of Comparison with release 2.0, from 936 in the packets run
at 0.941 ns to 592,877 in the frame error run at 0.800 ns.

``make bench-compare-3.0-fault`` applies two faults, each to its own copy of the RTL. The first,
``tests/cases/read_pointer_one_step.patch``, restores release 2.0's read-pointer rule of one step per lane clock. The
comparison of the frame error run alone (``COMPARE_ONLY=frame_errors``) must then fail at 0.800 ns on the simulator's
exit and on nothing else, with the rule's message, since the ports stay equal. The second is a one-cycle fault that
must differ first at one port in every run that differs. On the derivative it is ``tests/cases/store_half_late.patch``,
which takes the store's half select from the address of the cycle before the read. Because it changes only
``rtl/b8/``, its failure also shows that the current side runs the derivative's store. On release 3.0's level it is
``tests/cases/fft_valid_late.patch``, as for release 2.0. On commit 21134ee with ``LEVEL=sl_resync_b8`` the target
passed in 63 s on four CPUs. The frame error run failed as intended:

.. code-block:: text

   test=frame_errors,seed=10,limit_us=600@0.800: simulator exit 1 on the current RTL after BENCH PASS, 130 ERROR lines,
   the first: ERROR: build/sl_resync_b8/compare_fault_3.0/exit/rtl/lane_rx.sv:425: [ProcAssertFail] concurrent
   assertion failed
   test=frame_errors,seed=10,limit_us=600@0.800: 592877 core cycles equal

The twelve runs that send passes then differed on fft_out_data at both periods, at the first sample of the first pass:

.. code-block:: text

   test=workload,seed=1@0.800: output ports differ from core cycle 96443 on fft_out_data, first lines (release 3.0 <, current >):
   < PORTS 96443 f 1 20847fffe43a 1 1 0 0 7e72668563595675 66 72 7e 8a 0 00
   > PORTS 96443 f 1 2084xxxxxxxx 1 1 0 0 7e72668563595675 66 72 7e 8a 0 00

The testbench ended those runs with BENCH FAIL and the simulator with exit 0, which the comparison also reports. The
packets, skew, overflow, scan clock, measure-only and frame error runs send no pass and stayed equal. With
``LEVEL=sl_resync`` (commit b0fc233) the frame error run failed in the same way and the twelve runs differed first on
fft_out_valid.

Runs at both periods
~~~~~~~~~~~~~~~~~~~~

``make bench-periods LEVEL=sl_resync_b8`` on commit 21134ee passed 26 of 26 runs in the four-state simulator, four at a
time on four CPUs in 104 s: the level's list, its extra bench and the long run, each at 0.941 and 0.800 ns. The store
of commit 5a03a7c had passed the same 26 (commit 95eecbf, one CPU, 322 s). Times include compilation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 0.941 ns
     - 0.800 ns
   * - ``test=workload``
     - pass, 9.2 s
     - pass, 10.1 s
   * - ``test=estimator``
     - pass, 9.2 s
     - pass, 10.9 s
   * - ``test=stalls``
     - pass, 11.2 s
     - pass, 11.3 s
   * - ``test=link``
     - pass, 9.3 s
     - pass, 8.8 s
   * - ``test=resets +seed=5``
     - pass, 6.3 s
     - pass, 6.8 s
   * - ``test=resets +seed=6``, random start
     - pass, 38.3 s
     - pass, 44.4 s
   * - ``test=packets``
     - pass, 0.4 s
     - pass, 0.3 s
   * - ``test=skew``
     - pass, 0.6 s
     - pass, 0.6 s
   * - ``test=overflow``
     - pass, 1.1 s
     - pass, 1.3 s
   * - ``test=scan_clocks``
     - pass, 0.4 s
     - pass, 0.4 s
   * - ``test=measure_only``
     - pass, 6.4 s
     - pass, 6.6 s
   * - ``test=frame_errors``
     - pass, 8.9 s
     - pass, 10.4 s
   * - ``test=long``
     - pass, 64.1 s
     - pass, 65.8 s

Coverage and mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sl_resync_b8.toml --only mutants,coverage -j 4`` on commit 21134ee passed both checks, with the
first clock at 0.800 ns and the extra bench as for release 3.0. Coverage took 190 s and mutants 672 s on four CPUs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 3.0 RTL, commit 017bc0b
     - sl_resync_b8, commit 21134ee
   * - all mutants
     - 28 of 30 (93.3%), one more proved equivalent
     - 28 of 30 (93.3%), two more proved equivalent
   * - control mutants
     - 20 of 20 (100%)
     - 19 of 20 (95%)
   * - lines
     - 2,208 of 2,273 (97.1%)
     - 2,302 of 2,367 (97.3%)
   * - branches
     - 1,060 of 1,098 (96.5%)
     - 1,078 of 1,116 (96.6%)

With the design's runs alone, which is what binds at a release, the derivative's figures are 93.3% and 90% for the
mutants and 97.3% and 96.6% for coverage, against bars of 85% and 70% for the mutants. The level counts 94 more lines
and 18 more branch points than release 3.0, all in the store, and the lines and branch points not reached are release
3.0's, the same list, so every line and branch of the derivative's store is reached. Reaching is not comparing, however.
No run of the locked testbench compares a sample that passes through the pair buffer, the bypass or the read-back
(review finding D2).

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Mutant
     - Site
     - Answer
   * - 10 (all)
     - ``rtl/b8/symbol_store.sv`` line 233, the term ``!rd_req`` in the bank enable ``u_store.bank_ce`` stuck at 0
       (reported as ``store_rd_req`` stuck at 1 in that term)
     - The read-back of the odd half never enables its macro, so the word written after a restart carries a stale odd
       half. The testbench never compares that instant. ``make bench-store-pairs`` on a copy of the RTL with this
       change failed at seed 1 with 1,852 differences at rd_data, the first in cycle 388
   * - 97 (control)
     - ``rtl/b8/symbol_store.sv`` line 144, ``u_store.read_ready_q`` stuck at 1
     - The read-back starts in every cycle without a read. ``make bench-store-pairs`` on a copy of the RTL with this
       change failed at seed 1 with 20 differences at rd_data, the first in cycle 62,644
   * - 13 (all)
     - ``rtl/peer_state.sv`` line 48, ``u_peer.a_bypass_data_q[11]`` stuck at 1
     - release 3.0's survivor: no input sequence loads the register (Formal proof)
   * - 93 (control)
     - ``rtl/deskew.sv`` line 284, bit 7 of ``u_deskew.frame_errors_q`` stuck at 0 at the adder's input
     - drawn with the estimator of the layouts L11 and C9 (the draw follows the RTL's text). It shows only from the
       129th failed frame check, which the frame error run reaches and no run of the design's list does. The frame
       error run on the sign-off's mutant bench of sl_resync_b8 (commit 4caaedb) fails on it at 0.800 ns with the
       STATUS counting 2 frame errors against the model's 130; a sign-off with ``--release`` takes no extra bench, so
       its figure counts the mutant as a survivor

The reset term of the output FIFO's entry 7 clock gate stuck at 0 (number 24), release 3.0's second survivor, is
drawn again and was proved equivalent this time. The store proof ``make formal-store-equal`` is the answer that the
review gives for a store survivor (finding D2). ``make formal-store-equal-mutants`` applies each store survivor as a
patch (``tests/cases/store_mutant_readback_enable_stuck.patch`` and ``store_mutant_read_ready_stuck.patch``) and runs
the proof's fault search on it (run on the commit that adds the target, three jobs). The read-back's bank enable term stuck at 0 fails
``data_equal`` at step 15 in 98 s: the flush writes an odd half that was never read. ``read_ready_q`` stuck at 1 is not
found by the search, which is bounded at 20 steps and restricted as for the fault cases, in 459 s. The same search,
run alone on that mutant on commit cc0a7f1, fails ``data_equal`` at step 25 with a bound of 26 steps (1,932 s) and of
30 steps (1,828 s), and finds no failure at an earlier step. The failing trace needs three writes of address 0 (the
first write and two restarts), which the write rules place ten cycles apart. Because the read-back starts in every
cycle without a read, the first restart's flush also reads its macro in the cycle that writes it, and the read-back
register takes the output of an earlier read of another row of that macro. Reads in every following cycle keep that
value until the second restart, whose flush writes it as the odd half of word 0, and a read of address 1 then returns
it instead of release 3.0's instant. The target's search for the two survivors is therefore bounded at 26 steps
(the task ``mutant`` of ``formal/store_equal.sby``, which is the task ``fault`` with a deeper bound; the fault cases
keep 20). Run on the commit that adds that task, it found the read-back enable mutant at step 15 and ``read_ready_q``
stuck at 1 at step 25, and passed in 35 min 40 s on two CPUs (section Resolved misses). The side-by-side bench finds the second as well, with 20
differences of rd_data from cycle 62,644. Nothing in the testbench changed for them.

Proofs from the RTL to the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step below is proved by equivalence or checked by simulation. The proofs hold scan_en and scan_mode at 0, so the
scan side is covered by the scan shift simulation alone.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Step
     - Check
     - Release 3.0
     - sl_resync_b8
   * - Release 3.0's RTL to the derivative's, every unit but the store
     - the design file lists release 3.0's files, unchanged since commit 8a1355f
     - not applicable
     - same source text
   * - Release 3.0's store to the derivative's
     - ``make formal-store-equal``, rd_valid and rd_data in every cycle with one requester free within the
       requesters' rules; ``make bench-store-pairs``
     - not applicable
     - complete proof by induction, 21 covers reached (``make signoff`` on commit e47f43f); side by side, 3 seeds of
       300,000 cycles passed
   * - The requesters keep the store's rules
     - the store's assertions, in every run
     - not applicable
     - simulation, every run above
   * - Release 3.0's ports to the derivative's
     - ``make bench-compare-3.0``
     - not applicable
     - simulation, 24 runs equal
   * - RTL to the synthesized netlist
     - the sign-off's rtl check
     - proof of 46,567 of 47,636 compare points, the other 1,069 on 64 random runs of 20,000 cycles
     - proof of 47,703 of 48,410 compare points, the other 707 on random runs of 20,000 cycles (``u_agc`` squarers
       first among them)
   * - RTL to the placed netlist
     - ``make equiv``
     - complete proof (CI on commit 3e00f19)
     - complete proof (commit e47f43f's layout, rebuilt in the main checkout)
   * - Synthesized netlist to the final netlist
     - the sign-off's equiv check
     - complete proof: 154 outputs, 14,866 registers, 2,940 macro inputs
     - complete proof (6 of 6 items, ``make signoff`` on commit e47f43f)
   * - RTL to the final netlist
     - ``make equiv-final``
     - complete proof (``make signoff`` on commit bdfaa1b)
     - complete proof (``make signoff`` on commit e47f43f)
   * - Both netlists
     - the sign-off's gate-level check
     - simulation, every run of the list from four start states
     - simulation, 24 of 24 items

The 1,069 compare points that release 3.0's rtl check left to random simulation (``make signoff`` on commit 017bc0b)
are mostly products and sums, of which the AGC's squarers are only 46: the correction filter 388, the derotator 186,
the estimator's frequency and slope multipliers, loop filter and CORDIC 333, the pass sequencer's start phase and its
partial products 90, the scheduler's job word 20 and the packet error count 6. The sign-off's own chain therefore leaves those points to simulation, and ``make equiv-final`` closes it with one
complete proof of the RTL against the final netlist of each level, with scan_en and scan_mode held at 0 and the
macros compared at their pins. What rests on simulation is the scan side (``make check-scan-shift``), the
derivative's equality with release 3.0 outside the store (the same source text, and ``make bench-compare-3.0``), and
the requesters' rules that the store proof assumes, which the store's assertions check in every run.

Misses
------

No run or check is a listed miss. The last one, the store survivor ``read_ready_q`` stuck at 1, is resolved below.

Resolved misses
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or check
     - Failure and resolution
   * - ``make formal-store-equal-mutants LEVEL=sl_resync_b8``
     - The proof's fault search, bounded at 20 steps, did not find the store survivor ``read_ready_q`` stuck at 1
       (release 4.0). Run alone on that mutant it fails ``data_equal`` at step 25 with a bound of 26 steps (1,932 s)
       and of 30 steps (1,828 s). The target now searches to 26 steps and passes, finding both survivors (section
       Coverage and mutants of the derivative)
   * - ``+test=overflow +seed=10`` at ``+period_ns=0.800``, both simulators
     - On the release 2.0 testbench the run failed on its deadline (``SYNC~ is 1111 at the deadline``), because its
       fixed 31-frame lead, the first that fails at 0.941 ns, is absorbed at 0.800 ns. The block dropped nothing
       there, and the run now takes its leads from the period (see Overflow run at 0.800 ns).
       ``make bench-periods-fault`` keeps the old run as its fault case
   * - ``make bench BENCH_ARGS="+test=resets +seed=6"`` in the four-state simulator, without a random start
     - The lane_rx rule that no word is written while the buffer is full failed on lane 1 at 93.55 us, and the
       simulator exited with status 1 after BENCH PASS, on the release 1.0 and 1.1 RTL alike. The reset behind it
       was the 3 ns reset of lane 1, shorter than a lane cycle, from 93.534 us, and not the core reset during the
       FFT stall at 87.10 us. The read side of lane 1 was in reset from the core edge at 93.536 us and cleared its
       pointer (31) at the next one. At the lane edge at 93.545 us the lane decided a write against the old read
       pointer (write pointer 32), its synchronized reset fell, and the cleared read pointer reached the lane, all at
       the same edge. In the one reset cycle that followed, ``ram_wen`` was high and the full condition held (32
       against 0). At 93.553 us the word was written at address 0, the write side was cleared, and the lane's reset
       rose again. The assertion's disable reads ``rst_n`` after that edge and found it high, while the antecedent
       took the sampled ``ram_wen`` and ``sync_ok_q`` of the reset cycle, so the rule was checked in a cycle in which
       the lane was in reset. The design does not promise it there. The word is never read, since both pointers
       restart at 0 and the read side left reset through the handshake at 93.557 us, and a lane out of reset never
       sees the cleared read pointer (Lane receiver, Elastic buffer in a reset). The assertion now takes the sampled
       ``rst_n`` in its antecedent, as the read-pointer rule beside it already did. The run then passes with exit 0,
       and fails as before with the old line. A copy of the RTL whose lane writes into a full buffer still fails the
       rule in the skew run (``make bench-full-fault``, ``tests/cases/lane_write_when_full.patch``). The random-start
       runs had passed because lane 1 was still in ILAS at its short reset there and wrote nothing. With the change,
       ``make bench-compare-1.0`` against the release 1.1 RTL (commit b7dc77e) gave port traces equal to those of
       release 1.1 in every core cycle of its ten runs, with the cycle counts of the table above, and every entry of
       the design's list passed in the four-state simulator with exit 0
   * - resets from a random start in the first simulator
     - The design's own assertions were evaluated before any reset had acted, while the synchronized resets still
       held random values, and the first one failed at the first lane edges (lane_rx, the write-pointer rule) before
       any traffic. Every assertion is now disabled until its domain's synchronized reset has been seen low in two
       consecutive cycles (see Design assertions). The run passes in the first simulator from random starts 1 to 16
       and from all ones, and in the four-state simulator (``make bench-random``), so it joined the sign-off's list
   * - gate-level runs of the final netlist (sign-off's gatesim), resets and scan_clocks
     - The first sign-off of layout run F2 failed three items. In the resets run the STATUS packet case cut one
       word fewer than it expected on the final netlist, though a trace of the first 200 ns of the packets run showed
       every L1 and FFT port switching at the same times as on the synthesized netlist. The testbench moved its cycle
       count on the falling edge in a process of its own, and the L1 agent read it on the same edge, so the order of
       the two processes, which differs between netlists, set the cycle of the reset. The count now moves after the
       edge's processes, and the agent records the cycle that the edge ends. In the scan_clocks run the check that
       scan_out stays low applied in every mode, while the specification has the scan outputs show the chains when
       scan_mode is high. It now applies in func mode only. The whole sign-off of F2 then passed gatesim, 20 of 20
       items (``runs/07_closing_signoff.rst``)
