Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Each
row gives the failing case, its severity, the fix that the specification now carries, and the testbench run, assertion
or flow check that covers it. Run names are those of :doc:`verification`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A peer's state is written 26 cycles after its last DMRS element, but its next pass read word A earlier, or an
       FFT stall in the DMRS pass delays the update past the next pass's start, so the pass runs on old state.
     - high
     - Update-pending flag per peer, a pass of a pending peer waits, a read that meets the write of its address takes
       the written word, and the window fills at one read per cycle.
     - Scheduler assertion that no pass issues for a pending peer. Run ``test=estimator``: updates aimed from 26 cycles
       before to 4 cycles after the peer's next pass, and a 40-cycle stall in a DMRS pass.
   * - R2
     - No path writes a peer's first state, so a new peer's first pass reads unknown data, and a reused peer index
       inherits another sender's state.
     - high
     - The schedule entry that starts a peer carries an initial word A, and the estimator writes it and clears word B
       before the peer's first pass.
     - Every run starts its peers from the schedule's initial word A. Run ``test=link`` reuses an index at another
       offset. The four-state post-reset run of the final netlist.
   * - R3
     - A frequency change after symbol 10 shifts the NCO phase of symbols 11 and 12 by the change times the instant
       index, which biases the next estimate.
     - medium
     - Word A carries a phase offset, moved by (F - F') n at the first instant of the peer's next pass.
     - Run ``test=estimator`` with a frequency step inside a slot, the model checking the phase at the symbol boundary.
   * - R4
     - After a lane reset or loss of sync nothing requests a resync, the transmitter keeps sending data, and the
       deskew never releases.
     - high
     - rxN_sync_n outputs, asserted during lane reset and after loss of sync, and one link request for all four lanes.
     - Run ``test=link`` (a lane reset in mid-traffic, code errors until sync is lost, resync and realignment).
   * - R5
     - A lane reset with its clock stopped or shorter than a lane cycle releases the read side before the write
       pointer is cleared, and the reader sees stale words and a pointer jump.
     - high
     - Read side of lane n leaves reset only after the write side's own synchronized reset has been seen.
     - Deskew assertion on the release order. Run ``test=resets`` with a stopped lane clock and a short reset.
   * - R6
     - A reset asserted just before a clock edge lets a port accept a word that the reset then drops.
     - medium
     - A domain is in reset from the edge at which its synchronized reset is seen, and every ready and valid output is
       gated by it.
     - Run ``test=resets`` asserting resets in every cycle of a transfer on pkt_in, pkt_out and fft_out and during DMRS
       elements, with an access in the first cycle after each reset.
   * - R7
     - An FFT stall longer than the store margin sends overwritten instants to the FFT, unflagged.
     - high
     - The specification states the largest stall that a symbol absorbs, and beyond it passes are skipped or reported
       overtaken.
     - Run ``test=stalls`` one cycle inside the largest absorbed stall and three cycles beyond it. Correction assertion
       that every read of an overwritten instant is flagged.
   * - R8
     - Registers behind a clock gate that is closed during reset keep their power-up value, so fft_out_valid is
       unknown after reset.
     - medium
     - The clock gate wrapper forces its enable on while its domain is in reset.
     - The four-state post-reset simulation of the final netlist, and a reset during an FFT stall in ``test=resets``.
   * - R9
     - The zones add up to more than the core width, and a core under 266 um breaks the gap rule beside a column of
       three banks.
     - high
     - Store width fixed from the LEF, the rest shared by synthesized area, core at least 266 um tall.
     - The floorplan script and the floorplan check in CI.
   * - R10
     - A 700 ps bound on each Gray bus still allows 650 ps of bit-to-bit spread.
     - medium
     - Source and synchronizer flops of each bus in one placement group, and a report of every bus's delay and spread.
     - The Gray-bus report in ``make signoff``, seen to fail once on a bad input.
   * - R11
     - Counting the 26 cycles from acceptance lets the estimator stretch the update by holding dmrs_in_ready low.
     - medium
     - The 26 cycles count from the first cycle the last element is valid, and dmrs_in_ready stays high out of reset.
     - Estimator assertion on every update, and the testbench checks dmrs_in_ready high in every cycle out of reset.
   * - R12
     - The farthest core sink is about 310 um from the clock pin, and mux, buffers and ICG exceed the 350 ps insertion
       limit with LVT buffers.
     - medium
     - SLVT trunk buffers, LVT leaves, non-default rule on M6 and M7, and the read-path budget restated.
     - The insertion and skew report at every corner after the clock tree, and the placed timing of the store read
       path.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a SYNC~ per lane, a lane restarted alone can be released a whole multiframe out of step, because frame
       numbers repeat every multiframe.
     - high
     - One link request: a loss of sync or reset of any lane restarts all four, ILAS starts on all lanes at one
       boundary, and the deskew aligns on the first multiframe after ILAS (frame 0, multiframe count 0).
     - Run ``test=link`` (restarted antenna checked against the model sample by sample).
   * - S2
     - One stored DMRS sum per peer cancels across antennas in antiphase, so the frequency estimate is noise.
     - high
     - Per-antenna sums of the slot's four entries are kept in the estimator and multiplied antenna by antenna.
     - Run ``test=estimator`` with antennas at 0, 180, 0 and 180 degrees.
   * - S3
     - A raw cross-domain reset asserted near a clock edge reaches many synchronous-reset flops at different edges.
     - high
     - A raw reset clears only the first stage of a reset synchronizer, and two plain flops pass it to the logic.
     - Structure of ``reset_sync`` and the reset scheme of the sign-off's crossing check. Run ``test=resets`` uses the
       synchronizers' own timing.
   * - S4
     - A pass overtaken by the writer sends the next symbol's samples or stops short, and its peer stays pending.
     - high
     - An overtaken pass is sent in full and reported, and the estimator consumes its DMRS without changing state and
       clears the pending flag.
     - Run ``test=stalls`` with an overtaken pass.
   * - S5
     - Nothing gives the slot origin, so the AGC and the passes can work on the wrong window.
     - high
     - The STATUS packet reports the instant count, the SLOT_START register sets the origin, and the AGC and passes are
       held off until it is set and after each realignment.
     - Runs ``test=link`` and ``test=workload``.
   * - S6
     - A timing step between two DMRS symbols rotates the later coherent sum and is read as a frequency error.
     - medium
     - The frequency angle is corrected by the allocation's centre subcarrier times the timing change between the two
       passes.
     - Run ``test=estimator`` with a one-instant step and the allocation centred on subcarrier +500.

Findings after RTL freeze
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The read bypass of peer_state is never used. A pass of a peer issues only after the pending flag has cleared
       at the end of the cycle of the estimator's word A write (the fix of R1), so its read comes at least two
       cycles after the write, and the estimator's own read and write of word B never meet either. Both bypass
       flags stay 0, and their 130 flops with their select logic serve no function, against the requirement that
       every cell serves the function. A mutant of the word A data register survives every run.
     - low
     - None in the RTL, which is frozen. The specification of the peer state says that neither bypass is reachable
       in this design and why the logic stays.
     - ``make formal-peer-bypass`` proves that no input sequence in func mode loads either bypass flag. Its fault
       case, a schedule that repeats a peer, reaches a read that meets a write of word A six cycles after reset.

Changes for release 1.1
-----------------------

Release 1.1 adds the AGC measure-only mode, CTRL bit 2 (:doc:`units/agc`, section Measure-only mode), as a requested
change made by a metal-only ECO on the release 1.0 layout. The change was worked through the same way before its
specification was written. Each row is a case that the request left open, with the decision that the specification
now carries.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The bit is written while a window is open, or while a finished result waits behind a gain write, and the
       request does not say whether the value at the window's start, its end or the load decides.
     - medium
     - The bit is read in the load cycle alone. A CTRL word transferred in cycle d - 2 or earlier decides a take in
       cycle d, one transferred in cycle d - 1 does not.
     - Run ``test=measure_only``: the bit set and cleared inside a window, and a CTRL word placed so that the register
       changes in the take cycle and one cycle after it.
   * - C2
     - A result waits behind a pending gain write with the bit set, so the write's codes and the report's codes could
       disagree.
     - medium
     - The write loads first and the result is taken in the second cycle after the write's load, as in release 1.0.
       It loads nothing, raises no strobe, and its report carries the written codes.
     - Run ``test=measure_only``: a result behind a burst of gain writes, with the bit set and with it clear.
   * - C3
     - A measure-only take raises no strobe, so a write that becomes pending in the take cycle meets a load cycle one
       cycle earlier than in release 1.0.
     - low
     - The write is loaded in the cycle after the take, and its strobe follows one cycle later. The report of the take
       shows the codes from before the write.
     - Run ``test=measure_only``, whose cycle model of the code loads predicts the cycle of every strobe.
   * - C4
     - The bit set with agc_enable at 0, and a core reset with the bit set.
     - low
     - No window opens at agc_enable 0, so nothing is reported, and writes load as usual. Reset clears the bit with
       the rest of CTRL.
     - Run ``test=measure_only``: a slot with CTRL = 4, and a core reset with the bit set followed by a slot whose
       result loads codes.
   * - C5
     - With the bit at 0 the block must behave exactly as release 1.0.
     - high
     - The bit only masks the load of a result, and resets to 0.
     - ``make bench-compare-1.0``: every run of the design's list on both releases, output ports compared in every
       core cycle.

Changes for release 2.0
-----------------------

Release 2.0 lowers the power at the workload to the specification's goal of at most 95 mW with a new layout of the
same block at the same outline and pins. Its RTL gates the clock pin of every macro with the block's clock gate,
enabled by that port's own access (:doc:`units/symbol_store`, :doc:`units/peer_state`, :doc:`units/lane_rx`). The plan
of the change was worked through the same way before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The modem top level has balanced the FFT and L1 controller clocks to the clock arrival at the port registers
       of release 1.1. Shift-mode hold at pkt_in has about 10 ps to spare at FF, and builds of release 1.0 ranged
       from 203 to 219 ps in that arrival, so a new clock tree that lands 10 ps later breaks pkt_in hold at the top
       level.
     - high
     - The clock arrival at the port registers stays within 5 ps of release 1.1 at SS and FF, for CORE_CLK and
       SCAN_CLK, as the timing models give it. The scan chains are stitched again, so the top level makes its test
       patterns again.
     - The ECO stage's scan clock trials against release 1.1's arrival, and ``make check-clock-arrival`` against the
       timing models of release 1.1 at SS and FF in both modes (``runs/12_release_2_0.rst``, run H2: core_clk +2.3
       and +2.2 ps, scan_clk +3.8 and -4.75 ps).
   * - P2
     - Gating the estimator outside DMRS symbols loses every element, because a symbol's DMRS elements return during
       the next symbol, and the peer's pending flag then stays set, so its passes are skipped until a core reset.
       Gating the output FIFO once the sequencer is idle repeats a sample on every ready cycle while the FFT stalls.
     - high
     - Logic is gated only where the measured power breakdown shows an idle unit clocked, with an enable taken from
       the unit's own occupancy (jobs held, pipe or FIFO not empty) and never from slot timing. Port registers stay
       on ungated clocks. The RTL of commit 2f00856 gates the macro clock pins alone.
     - Every run of the testbench, which is unchanged from release 1.1, and ``make bench-compare-1.1``: all eleven
       runs of the design's list give the same output ports as release 1.1 in every core cycle
       (:doc:`verification`, Comparison with release 1.1).
   * - P3
     - A macro clock gate hung below a leaf buffer delays the bank clock by 10 to 20 ps at FF. The worst func hold of
       release 1.1 (+7.8 ps at FF) is from wr_bank_q[4] into bank 4, so hold fails at ce, we and the write-data pins
       of the banks, and the store read path loses the same delay at SS.
     - medium
     - Each gate takes its macro's leaf position, is fed from the branch net that fed the macro and is sized for the
       25 fF clock pin, so that the macro pin stays matched to the registers that launch into it.
     - ``make macro-clock-report`` at the first clock tree and on the routed layout, against release 1.1: arrival
       against the launching registers, hold at FF into every macro pin and the store read path at SS
       (``runs/12_release_2_0.rst``, section Layout).
   * - P4
     - Removing the peer-state read bypass rests on a proof whose harness no longer holds once the macros take gated
       clocks. On release 1.1 and on the release 2.0 RTL alike, its elaboration removed both macros, which nothing it
       asserted read, and on release 2.0 their four clock gates with them. Without the bypass a read that meets a
       write returns the old word A, and a whole pass runs on a stale offset and phase, to save two 64-bit registers.
     - medium
     - The bypass stays. The proof runs on the release 2.0 RTL with the macros' simulation models on their gated
       clocks, turned into port enables, and it also proves that each macro returns the last word written.
     - ``make formal-peer-bypass`` on the release 2.0 RTL (:doc:`verification`, Formal proof), and its fault cases in
       ``make formal-peer-bypass-faults``.

Changes for release 3.0
-----------------------

Release 3.0 is the modem's 1.25 GHz speed grade: the same block with CORE_CLK at 800 ps, a new layout at release 2.0's
outline, pins and pin order, and the function of release 2.0 cycle for cycle at 800 ps and at 941 ps, at which the
block still runs. It is made in two steps. The first measures release 2.0 at 800 ps and makes the testbench right at
both periods, and the second changes the RTL and makes the layout. The plan of the change was worked through the same
way before the first step.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The sign-off adds the first clock's ``+period_ns`` to every run. At 0.800 ns the part of the deskew release
       path that is counted in core cycles is 1.4 ns shorter, so lane 1's 31-frame lead in the overflow run, the
       first that fails at 0.941 ns, no longer overflows. SYNC~ stays 1111 and the run fails on its deadline
       (``ERROR 26.267 us, cycle 32835`` on the release 2.0 RTL). Once the testbench is locked with the function held
       cycle for cycle, no design could pass it.
     - high
     - The run takes its leads from the period by the buffer-depth arithmetic of :doc:`units/deskew`: the largest
       lead that simulation absorbs and one frame more, 30 and 31 frames at 0.941 ns, 31 and 32 at 0.800 ns. At 31
       frames and 0.800 ns the release 2.0 RTL drops nothing and delivers every instant, so the fixed lead was the
       boundary at 0.941 ns and not a fault of the block. The guaranteed skew stays at 29 frames at both periods, and
       no synchronizer stage is added.
     - The overflow run at both periods in both simulators: in the design's list at the first clock and held at
       0.941 ns, and in ``make bench-periods``, whose fault case (release 2.0's fixed leads) fails at 0.800 ns alone
       (:doc:`verification`, Core clock periods).
   * - G2
     - The deskew read side spaces its reads by 10 core cycles, 9.41 ns at 941 ps but 8.0 ns at 800 ps, shorter than
       the 8.138 ns lane period. A buffer that drains back to back then puts two read-pointer steps between two RXCLK
       edges once in 58 reads, and lane_rx's rule that the synchronized pointer changes in at most one bit per lane
       clock fails. The lane and deskew documents claimed that the lane never sees two steps.
     - high
     - Two Gray steps 8.0 ns apart are safe with the bus's bit-to-bit spread under 150 ps, because at any lane edge at
       most one bit is changing, so the synchronized pointer is always one that the read side has held. The spacing
       stays 10 cycles. The unit documents give the rule as at most two forward steps per lane clock, and the
       assertion ``read_pointer_steps`` compares binary positions modulo 64 (commit d303094). Synthesis gives the
       netlist of release 2.0 byte for byte.
     - The frame-errors, skew and overflow runs at 800 and 941 ps in the four-state simulator. With every lane at the
       same clock phase no lane saw two steps, because each drain started at the same point of the lane period. The
       frame-errors run therefore sets lane 1's clock phase to 5.1 ns. At 800 ps it then puts one double step into
       each of its 130 drains: on the release 2.0 RTL the old rule failed 130 times, and the new rule passes, as do
       both rules at 941 ps. ``make bench-step-fault`` (:doc:`checks`, Lane read-pointer rule): three steps per lane
       clock fail the rule and two pass, at both periods. The frame-errors run is an extra bench, so the design's
       own list of runs still gives the design no double step.
   * - G3
     - At 800 ps the port budgets, which stay in picoseconds, leave 141 ps less to the logic behind each port. By
       release 2.0's slow func timing model the gain outputs leave 546 to 558 ps after the edge against 518 ps
       required, dmrs_in_ready, the core's synchronized reset net itself, leaves at 693 ps against 708 ps and misses
       with the late derate, and fft_out_ready's input arc leaves about -42 ps. The integration trial of release 1.0
       had 57 to 103 ps on the five core interfaces, less than the 141 ps.
     - medium
     - At equal latency: a copy of the reset synchronizer's last stage for the handshake outputs, the AGC output
       registers at the south pins, and fft_out_ready as the last select over next states computed without it, with
       the output stage at the east pins. The fixes come with the second step.
     - ``make timing-800`` on release 2.0 (``runs/13_release_2_0_at_800ps.rst``, section Ports): every port at SS, TT
       and FF, and the integration trial at 800 ps. At SS the gain outputs miss by up to 49.1 ps (29 of 33 outputs),
       fft_out_ready by 80.6 ps and pkt_out_ready, which the plan did not name, by 77.7 ps. dmrs_in_ready keeps
       4.9 ps in flat timing and misses by 37.5 ps in the trial. Second step: each interface's port gating takes
       its own copy of the reset synchronizer's last stage (``rst_fft_side_n``, ``rst_l1_side_n``,
       ``rst_rf_side_n``), the gain and strobe outputs come from registers on the ungated clock, and both ready
       inputs are the last select of their output stage; the layout places 154 output registers and the reset
       copies at their pins. Release 3.0 (run L10) passes the sign-off at SS, TT and FF, and the integration trial
       at 800 ps passes every interface in both modes (``runs/15_release_3_0.rst``).
   * - G4
     - The store read path has 165.9 ps in release 2.0, about 25 ps at 800 ps, and bank 2 alone lost 92 ps between
       releases 1.1 and 2.0 for a cause not traced. The read registers one cycle after the macro clock and the bank
       columns stay, so a new layout can lose the 25 ps the same way.
     - medium
     - Trace the loss on release 2.0's database first. Place the select by rule, each column pair's AND-OR in its own
       channel and the final OR and the read register in a fixed region, and require positive slack on all 16 bank
       read paths at the first placement. The fixes come with the second step.
     - ``make timing-800`` (``runs/13_release_2_0_at_800ps.rst``, section Store read path): every bank to every bit
       of the read register at 941 and 800 ps, path by path against release 1.1. The loss is in the select's cells
       and wires, not in the clock: synthesis dropped the three-bank AND-OR cells, and the layout put 24 of the 128
       read registers in another channel. At 800 ps the worst bank keeps 24.4 ps. Second step: the RTL groups
       the select by the floorplan's column pairs (0 to 5, 6 to 9, 10 to 15), and the layout places each pair's
       AND-OR in its channel and the final OR with the 128 read registers in the middle channel
       (``flow/store_select.tcl``). Every bank keeps positive slack at the first placement of every run from L2 on;
       the per-bank figures of release 3.0 at placement, after the tree and routed are in
       ``runs/15_release_3_0.rst``, section Store read path.

Changes for release 4.0
-----------------------

Release 4.0 adds the derivative sl_resync_b8, whose symbol store is built from eight 256x256 macros at release 3.0's
speed grade, outline, pins and function (:doc:`units/symbol_store`, section Store of sl_resync_b8). The plan of the
derivative was worked through the same way before its RTL was written. The macro views, area, IR density, the
column fit, the clock plan, hold on the write data and ordinary traffic were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Answering every read of the held instant from the buffer breaks release 3.0's timing. A write of even address
       24 in cycle c and a read of 24 in c + 1 return the old word from release 3.0 but the new one from the buffer.
       Once instant 25 arrives, the pair write can wait on a read of 24, which would then return the old 24 from
       the macro where release 3.0 returns the word written about 19 cycles before. A pass that crosses the writer
       through address 0 differs in up to 24 samples at fft_out_data.
     - medium
     - The bypass follows release 3.0's timing for each address and half: a read in cycle r of an instant requested
       in cycle c returns the buffered instant when r >= c + 2 and the macro has not yet written it, and the
       macro's word otherwise, both halves of a pair bypassed until the edge that writes them, waits included.
     - The store equivalence proof ``make formal-store-equal``, with covers of reads at c, c + 1 and c + 2 of both
       halves and pair waits of 0, 1 and 2 cycles, and its fault case. ``make bench-store-pairs`` compares both
       stores cycle by cycle under the requesters' rules and reaches each of these cases, and
       ``make bench-store-pairs-fault`` (even bypass one cycle early) fails on differences.
   * - D2
     - The locked testbench never reaches the new store logic with compared data: ordinary passes lag the writer by
       at least about 435 instants, and the runs that restart the link do not compare the passes that the restart
       overtakes. A mutant such as the bypass hit stuck at 0 changes only uncompared samples and survives.
     - medium
     - A formal miter proves the derivative's store equal to release 3.0's at rd_valid and rd_data in every cycle,
       with one requester free within the requesters' rules of :doc:`units/symbol_store` (writes at least 10 cycles
       apart, the count advancing by one or restarting at 0, reads in consecutive cycles only of consecutive
       instants, at most eight of them). Mutants and coverage are held to the sign-off's bars, and a store survivor
       is answered by the miter and listed.
     - ``make formal-store-equal`` and its fault case, in which the bypass fires one cycle early. The sign-off's
       mutants and coverage on sl_resync_b8.
   * - D3
     - Link down just after even instant N = 2w is held, and instant 0 arrives about 3,500 cycles later. A store that
       learns of the restart only from that write must read word w, merge N with the old odd half and write it,
       each step possibly behind a pass's reads, while it also holds instant 0 for its partner. One 128-bit buffer
       loses N, and a realigned pass reading 2w gets the instant from 4,096 earlier where release 3.0 returns N.
     - medium
     - Each held even instant's odd half is read back in the first cycle without a read request, so a restart
       needs only a write of the held instant with that half, while the new instant waits in the odd buffer. Three
       128-bit buffers, and every store write is made before the next write request (flush at most eight cycles
       after the restart). A core reset drops the held instant, as release 3.0 drops its buffer.
     - Covers in ``make formal-store-equal`` of a restart after an even instant, address 0 included, with reads of
       2w and 2w + 1 around the first new write. ``make bench-store-pairs`` reaches restarts after an even instant
       and after instant 0, with reads of the held word around them, waits of the read-back and of the flush, and
       crowded phases of restarts every 10 cycles; the store's assertions hold in every run of the design's list.

Changes for release 5.0
-----------------------

Release 5.0 moves sl_resync_b8 onto a die of at most 56,000 um2 at 1.3:1 with release 4.0's RTL (:doc:`floorplan`,
section Release 5.0 outline of sl_resync_b8). The outline's rows and the clock plan were worked through before the
first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan's gap rule for a bank column is 0 or at least 14 um to the core edge, and every outline under the goal
       leaves a north strip of 7.20 or 9.36 um above flush-south long columns, fixed by the grid rather than derived,
       while it still carries the clock trunk and the east-west repeaters.
     - high
     - Either full-height long columns with their inter-bank gaps as corridors, or a north strip whose least height is
       derived from the nets that cross the store zone; chosen at global route. The count (1,086 nets across the
       whole zone) fits over the banks on M6 in both and leaves a strip a least height of about 4.3 um, so both were
       placed and routed: full-height columns (run C1) placed at -16.3 ps against -139.9 ps and routed with 307
       crowded gcell edges against 428, and were taken.
     - The crossing-net count (``reports/1_floorplan_crossings.txt``) and the derivation in :doc:`floorplan`; global
       route with no overflow at the 25% reserve; ``make floorplan-check LEVEL=sl_resync_b8`` holding the outline,
       aspect, die goal, zones and full-height columns, and its fault case of an outline off the aspect
       (``make floorplan-check-faults``).
   * - A2
     - The pocket holds about half of the port registers, and the port budgets count from their mean clock arrival,
       so a pocket clock that comes earlier than in release 4.0 takes slack from ``pkt_out_ready`` to the L1 output
       registers; a trunk up the pair's channel can bring it about 30 ps earlier.
     - medium
     - Keep the pocket's port registers no earlier against the port mean than in release 4.0, delaying their leaves
       if needed. At the first tree they were not earlier; routed they came 5.3 ps earlier at SS. The ECO stage's
       leaf delays met the offset in three layouts (C4 to C6), each paying on the pocket's inputs in the hold of
       shift mode and the setup that its repair takes; release 5.0 keeps no delays and the rule stays open, with
       ``pkt_out_ready`` at +12.3 ps of setup (release 4.0: +15.9 ps). Layout C9, also without delays, has the
       pocket +4.8 ps against the mean at SS, 0.4 ps earlier than release 4.0, and +3.5 ps at FF, 0.2 ps later.
     - ``make stage-timing STAGE=5_cts`` and ``STAGE=8_final`` at SS and FF (``STAGE_CORNER``), whose report gives
       the clock arrival at the port registers by interface against their mean and the ports' slack;
       ``runs/18_release_5_0.rst``, section Review A2; ``runs/19_estimator_mend.rst``.
