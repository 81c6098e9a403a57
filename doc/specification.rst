sl_resync specification
=======================

sl_resync is the sidelink AGC and timing resynchronizer of the NR-V2X modem. Four antennas arrive from the RF
transceiver's PHY on JESD204B lanes at the west edge. Each lane receiver decodes its 8b/10b code groups, assembles
16-bit I/Q samples and writes them into a two-clock elastic buffer. In the core clock domain the deskew unit releases
the four lanes together on a multiframe boundary and stores one 128-bit word for each sample instant in the symbol
store, while the AGC measures the AGC symbol of each slot and sets the four 8-bit RF gain codes on the south edge. For
every peer that the slot schedule names, the correction pipe replays each stored symbol through a polyphase
fractional-delay filter and an NCO derotator and sends it to the FFT on the east edge, one antenna sample per cycle.
The FFT returns the peer's DMRS elements, and the estimator turns them into timing and frequency errors and updates the
peer's state through its loop filters. Configuration, the slot schedule and the per-peer reports travel as packets on
the north edge.

The block is one flat level in ASAP7 with CORE_CLK at 1.0625 GHz (941 ps). It holds about 61,000 standard cells and 22
macros (see Size below). The units, their formats and their exact arithmetic are specified in the unit documents under ``doc/units``.
Ports, packets and registers are given in :doc:`interface`.

Numerology
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sample rate
     - 61.44 Msps per antenna, one 16-bit I and Q every two RXCLK cycles
   * - JESD204B link
     - L = 4, M = 8, F = 4, S = 1, N = N' = 16, K = 32, no scrambling. Lane n carries antenna n, and a multiframe is
       32 frames (64 RXCLK cycles)
   * - Instant
     - one four-antenna sample time, 17.29 core cycles
   * - Slot
     - 14 symbols, 30,720 instants, 0.5 ms. Symbol 0 (the AGC symbol) has 2,224 instants with a 176-instant prefix,
       symbols 1 to 13 have 2,192 with a 144-instant prefix. Symbol 13 is the guard symbol
   * - Symbol start
     - slot instant 0 for symbol 0, and 2,224 + (k - 1) x 2,192 for symbol k = 1 to 13
   * - Symbol store
     - a ring of 4,096 instants. The instant with count C lies at address C mod 4,096, in bank C[3:0], row C[11:4]
   * - Pass
     - 2,192 instants of four antennas, one antenna sample per cycle: 8,768 cycles
   * - Passes per symbol
     - four, for symbols 1 to 12. Four passes take 35,072 of the symbol's 37,907 cycles
   * - Timing offset
     - integer part within -128 to +128 instants, fraction in 1/32 instant
   * - Peers
     - state for 128 peers, up to four scheduled in a slot
   * - Filter length
     - FILTER_TAPS = 4 (4 to 8 allowed), set from the first synthesis count

Size
----

The plan put the block at about 50,000 cells, with the filter length as the sizing parameter. The first synthesis of
the whole design, at FILTER_TAPS = 6, counted 63,186 cells and 14,729 registers. The correction pipe alone synthesizes
to 13,155, 15,078 and 18,394 cells at 4, 6 and 8 taps, so the count nearest the plan is reached at four taps, about
61,300 cells. FILTER_TAPS is therefore 4 and the planned size is about 61,000 cells. The difference from the plan comes
mainly from the estimator (about 22,000 cells with its pipelined CORDIC and multipliers), the three copies of the slot
schedule (staging, next and current, about 2,900 registers), and the kit's flops, which have only an inverted output
and so bring an inverter with most registers.

At most 35% of the standard cells may be SLVT cells, which leak most. The clock trunk and the few paths that need
them take SLVT, and synthesis and repair otherwise choose LVT and RVT cells.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - CORE_CLK
     - core_clk
     - 941 ps
     - all core logic, the store banks, the peer-state macros and the read side of the elastic buffers
   * - RXCLK0 to RXCLK3
     - rx0_clk to rx3_clk
     - 8.138 ns
     - lane receiver n and the write side of its elastic buffer. The lane clocks are asynchronous to the core and to
       each other
   * - SCAN_CLK
     - scan_clk
     - 10 ns
     - every flop, through the clock mux at each domain's root, in shift mode only

Each of the five domains has a clock mux (``clock_mux``) at its root that selects SCAN_CLK while scan_mode is high. The
kit has no clock mux cell, so the wrapper uses an AO22 cell with an inverter on the select.

Only four kinds of signal cross between the core and a lane: the two Gray pointers of the lane's elastic buffer, the
core's link request (link_go), the lane's two status levels and the lane's synchronized reset. Each of them leaves a
flop and enters the first stage of a two-flop synchronizer (``sync_bit``). The elastic-buffer words themselves cross
inside the two-clock macro, qualified by the pointers.

Resets
------

Each domain has its own active-low reset input. A reset synchronizer (``reset_sync``) clears its first stage
asynchronously and passes the request through two plain flops of the domain's clock, so the logic sees both the start
and the end of a reset on a clock edge, and a request shorter than a clock period is still caught. The logic behind it
uses synchronous reset, because the kit has no scan flop with an asynchronous reset. The reset synchronizers are the
only flops that are not on a scan chain.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Request
     - Holds in reset
   * - u_core_rst
     - CORE_CLK
     - core_rst_n
     - all core logic
   * - u_rx_rst0 to 3
     - RXCLKn
     - rxn_rst_n and core_rst_n
     - lane receiver n and its buffer's write side
   * - u_rd_rst0 to 3
     - CORE_CLK
     - rxn_rst_n and core_rst_n
     - the read side of lane n, and through it the link and the deskew alignment

A domain is in reset from the clock edge at which its synchronizer's output goes low. Every ready and valid output port
is the AND of a flop and that output, so no port offers or accepts a transfer while the logic behind it is in reset. The
core's handshake and strobe outputs take it from copies of u_core_rst's last stage, one for each interface
(rst_fft_side_n, rst_l1_side_n and rst_rf_side_n), so that each can be placed at its interface's pins. A copy loads from
the synchronizer's middle stage at the same edge as the last stage and therefore equals the core's reset in every cycle.
The copies are ordinary scan flops. A transfer that completed at that edge or earlier belongs to the state that the
reset clears, so the L1 controller must treat every packet and FFT transfer that was in progress as lost. The clock gate
wrapper forces its enable on while its domain is in reset, so registers behind a closed gate still see their reset edge.

A core reset clears all core state except the contents of the macros. The peer-state words are kept, and are unknown
after power-up until the peer is started (:doc:`units/peer_state`, section Reset). Through the lane synchronizers the
core reset also clears every lane's write side. Configuration returns to its reset values, both schedules are dropped
and the slot timer must be set again. The read side of each elastic buffer stops at the second core edge after the
request, while each lane writes on until its own reset acts at the third edge of its clock. Every word in the buffers
is lost, and a lane writes again only after the link has restarted, as :doc:`units/lane_rx` describes under Elastic
buffer in a reset.

A lane reset restarts that lane's receiver and clears its write pointer. Its read side in the core stays in reset
until the core has seen the write side's own synchronized reset go low, so both Gray pointers are zero and stable
before either side runs. This holds when the lane clock is stopped (the read side then waits) and for a request shorter
than a lane cycle. A lane reset also takes the whole link down, so all four lanes resynchronize and the transmitter
starts ILAS on all of them at one multiframe boundary, as :doc:`units/lane_rx` describes. The slot timer is lost with
the alignment and must be set again.

Each reset input must stay low for at least four cycles of every clock that it clears and that is running. With the
lane clocks running this is 33 ns for core_rst_n and for each rxn_rst_n. The bound covers the three synchronizer
stages and the handshake that releases a read side.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - CORE_CLK and RXCLK0 to RXCLK3
   * - shift
     - 1
     - 1
     - SCAN_CLK alone

There are eight scan chains. Chains 0 to 3 lie in the core domain and chains 4 to 7 in lanes 0 to 3, so no chain
crosses a domain. The scan outputs are ANDed with scan_mode, so they stay low in func mode. Clock gates are the kit's
ICG cells with their test enable driven by scan_en. Scan flops and chains are inserted by the layout flow after
synthesis, and the RTL ties scan_out low.

The shift mode's constraints time the block as every register sees it while the chains shift: all five domains on
SCAN_CLK at 100 MHz, scan_en high and the resets held off. Two kinds of check result. The scan input paths (scan_in
to the first flop, flop to flop through SI, the last flop to scan_out) are the shift itself. The checks at the data
inputs (D pins and macro inputs, including the first stages of the synchronizers) are not exercised while scan_en is
high, because the scan flops then take SI. They stand for the capture cycle under SCAN_CLK, which the kit's scan flop
cannot be timed in separately, so the lane and core domains must meet hold on each other under SCAN_CLK. The flow
meets it at the clock first: it balances SCAN_CLK at each lane mux against the core registers of that lane's
crossings on the extracted layout, with SLVT delay cells, whose delay follows the core tree's from the slow corner to
the fast one. The data of a Gray pointer bit is one flop and one inverter, and on-chip variation on the parts of the
two trees that are not shared takes more than that at the fast corner. A pointer bus that still misses hold gets the
same delay cell on every bit, in front of its synchronizer, so that its bits stay matched. The crossings' 700 ps bound
of the func mode applies in both modes, since a path's delay does not depend on the mode.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Document
   * - Lane receiver (4)
     - lane_rx
     - RXCLKn
     - :doc:`units/lane_rx`
   * - Elastic buffer (4)
     - elastic_ram
     - RXCLKn and CORE_CLK
     - :doc:`units/lane_rx`
   * - Deskew, instant counter and slot timer
     - deskew, ebuf_read
     - CORE_CLK
     - :doc:`units/deskew`
   * - AGC
     - agc
     - CORE_CLK
     - :doc:`units/agc`
   * - Symbol store
     - symbol_store, store_bank
     - CORE_CLK
     - :doc:`units/symbol_store`
   * - Correction pipe
     - correction
     - CORE_CLK
     - :doc:`units/correction`
   * - Estimator
     - estimator
     - CORE_CLK
     - :doc:`units/estimator`
   * - Peer state
     - peer_state, state_ram
     - CORE_CLK
     - :doc:`units/peer_state`
   * - Packets and configuration
     - packet_rx, report_tx
     - CORE_CLK
     - :doc:`units/packets`
   * - Scheduler
     - scheduler
     - CORE_CLK
     - :doc:`units/scheduler`

The wrappers ``sync_bit``, ``reset_sync``, ``clock_gate`` and ``clock_mux`` are the only modules that instantiate
synchronizer, ICG or clock mux logic, and ``elastic_ram``, ``store_bank`` and ``state_ram`` are the only ones that
instantiate macros.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Clocks
   * - fakeregfile_32x46
     - 4
     - elastic buffer of lane n, 32 words of 46 bits
     - write RXCLKn, read CORE_CLK
   * - fakeram_256x128
     - 16
     - symbol store, 4,096 instants of 128 bits
     - CORE_CLK
   * - fakeregfile_128x64
     - 2
     - peer state, word A and word B of 128 peers
     - CORE_CLK

The kit's simulation models of these macros have the wrong ports or OR new data into the old word, so the project
keeps its own behavioural models in ``models``. The macros have a typical timing view only, so timing takes a 10%
derate on them and figures that rest on them are estimates.

Peer state and update order
---------------------------

Peer state is two 64-bit words per peer. Word A holds the integer timing offset, its fraction, the frequency word and
the phase offset. The correction pipe reads it at the start of every pass and the estimator writes it. Word B holds the
loop integrators and counters and is read and written by the estimator alone. The estimator keeps the word A that each
DMRS pass read, so it never needs the read port of macro A, and each macro has a single writer.

Each peer has an update-pending flag in the scheduler. It is set when a DMRS pass of the peer issues or a peer start is
issued, and cleared when the estimator writes the peer's new state. A pass of a pending peer waits, and passes behind it
wait with it. A read of word A that meets the write of the same address in one cycle returns the written word. The
estimator writes a peer's state at most 26 cycles after the first cycle in which the peer's last DMRS element is valid
at dmrs_in. dmrs_in_ready is high whenever the core is out of reset, so the FFT never adds to that time.

A peer is started by its schedule entry, which carries an initial word A. At the slot swap the scheduler issues the
start once the peer has no update pending, and the estimator writes the initial word A and clears word B before the
peer's first pass of the slot. A start therefore always follows, and overwrites, an update that was still pending for
the same peer. The NCO phase of a pass is the peer's phase offset plus its frequency word times the slot index of the
instant, and the estimator moves the phase offset whenever it changes the frequency word so that the phase stays
continuous at the start of the peer's next symbol.

Pass scheduling and the store margin
------------------------------------

The pass of peer p for symbol k reads instants from about 130 before the symbol's first instant to about 131 past its
last. It is due once instant 128 + FILTER_TAPS of symbol k + 1 is stored, about 2,330 instants after symbol k started,
and the four passes of a symbol follow one another. The writer adds one instant every 17.29 cycles, so it overwrites
the oldest instant that a pass of symbol k can read when it has stored 4,096 - 130 instants beyond the symbol's start.

The scheduler therefore issues a pass only while the written count is at most S + 3,959 - FILTER_TAPS / 2, where S
is the count of the symbol's first instant. A pass that cannot issue by then is skipped and reported. With every pass
issued at its earliest time, the fourth pass of a symbol issues at about S + 3,848, so a symbol absorbs at least 1,850
cycles of FFT stall before its last pass, and more when the stall falls earlier or the peer's offset is not at its
negative limit. A pass that is already running when the writer overtakes its read position is still sent in full, so
the FFT always receives a whole symbol, and it is reported as overtaken. The estimator then consumes that pass's DMRS
elements without changing the peer's state and clears the pending flag. :doc:`units/scheduler` gives the exact rules.

The four passes of a symbol end about 2,800 cycles before the first pass of the next symbol is due, so the passes keep
their pace with the FFT ready throughout.

Slot timing
-----------

The lanes mark frames and multiframes but not slots, so the L1 controller gives the slot origin. The deskew unit counts
the instants that it stores from the moment of alignment, and the STATUS packet reports that count. Writing the
SLOT_START register arms the slot timer, which starts slot instant 0 at the instant whose count equals the register.
From then on the timer runs freely with a 30,720-instant slot. The AGC and the passes are held off until the timer
runs, and a core reset or a realignment stops it again.

Floorplan
---------

The outline, zones, macro placement, pins, power grid and clock trees are derived in :doc:`floorplan`. In short, the
core is sized from the synthesized cell and macro area at 54% utilization, with height 1.3 times width and the long
edges west and east, and is at least 266 um tall so that a column of three store banks keeps a legal gap to the core
edge. The store's six bank columns stand as three face-to-face pairs in the middle of the core. The lanes and their
elastic buffers fill the west zone from north to south, the deskew and AGC lie east of them, and the correction pipe
and estimator fill the east zone beside their FFT pins, with the peer-state macros between them.

Clock trees
-----------

CORE_CLK enters at the centre of the east edge, passes its clock mux and runs on a buffered trunk to the centre of the
store, where the tree spreads to the leaf clusters. The bank and regfile clock pins join the register tree at the level
of the flops. Trunk buffers are SLVT and leaf buffers LVT, because the farthest sink, a west-zone elastic-buffer read
clock, lies about 310 um from the pin. Each lane tree starts at its own clock pin and stays in the lane's band.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew
   * - CORE_CLK, at every flop and macro clock pin
     - at most 350 ps, matching the FFT and the L1 controller
     - at most 80 ps
   * - RXCLK0 to RXCLK3
     - at most 250 ps
     - at most 80 ps

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Core setup
     - 941 ps less 30 ps of uncertainty, at SS, 0.63 V, 100 C, with 5% derates on cells and nets and 10% on the macros
   * - Store read
     - bank clock to the registered 16-way select, one cycle. With up to 80 ps of skew and the derate about 770 ps
       remain. The bank's clock-to-output is 218 ps in its typical view and 240 ps with the derate, and about 250 um
       of buffered wire and four levels of AND-OR take about 350 ps, which leaves about 100 ps. This rests on the
       typical-only view of the macro and is an estimate
   * - Gray pointer buses
     - eight buses of six bits. At most 700 ps from the source flop's clock pin to the synchronizer and a bit-to-bit
       spread under 150 ps, in both directions. The constraints bound each crossing at 700 ps and cut its hold, and a
       placement group per lane keeps the spread small. The project's own Gray-bus report measures both at every corner
   * - Other crossings and reset inputs
     - at most 700 ps, hold not timed
   * - Lane inputs
     - data valid 3.7 ns after the RXCLKn edge at the pin and held 0.15 ns. Setup is easy, and hold needs about 100 ps
       of added delay on each data input because the capture clock arrives up to 250 ps after the pin edge
   * - FFT ports
     - 330 ps input and output delay from the mean clock arrival at the port registers
   * - Packet ports
     - 470 ps
   * - RF gain ports
     - 520 ps
   * - Peer update
     - 26 cycles from the first cycle in which the last DMRS element is valid to the write of the new state

The FFT, packet and gain budgets count from the mean clock arrival at the port registers, because the FFT and the L1
controller match the core insertion delay. The lane inputs count from the RXCLKn edge at the pin, because the PHY
launches data against that edge.

Power
-----

The grid runs from the M1 rails to straps on M8 and M9, which are the block's supply pins, and the banks' M4 supply
pins are strapped from M5. The macro estimates are 3.0 mW per 256x128 bank, 1.2 mW per 128x64 regfile and 0.6 mW per
32x46 regfile, 52.8 mW in total, most of it in the store. The logic's share is measured from the workload run of the
testbench. Static IR drop must stay within 2% on each rail.
