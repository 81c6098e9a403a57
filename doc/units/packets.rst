Packets and registers
=====================

The L1 controller configures the block, sends the slot schedules and receives the per-peer reports as packets of
64-bit words. The packet receiver (``packet_rx``, instance ``u_pkt_rx``) parses the input stream, holds the
configuration registers and hands schedule entries to the scheduler (:doc:`scheduler`). The report transmitter
(``report_tx``, instance ``u_report``) queues the reports of the estimator, the scheduler and the AGC, and the STATUS
answers, and sends them on the output stream. Both run on CORE_CLK and are cleared by the core reset.

A transfer in cycle t takes place at the rising edge that ends cycle t.

Streams
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - pkt_in_data
     - in
     - 64
     - packet word
   * - pkt_in_valid, pkt_in_last
     - in
     - 1
     - a word is offered, and it is the last word of its packet
   * - pkt_in_ready
     - out
     - 1
     - high in every cycle out of reset
   * - pkt_out_data
     - out
     - 64
     - report word
   * - pkt_out_valid, pkt_out_last
     - out
     - 1
     - a word is offered, and it is the last word of its packet
   * - pkt_out_ready
     - in
     - 1
     - the L1 controller takes the word

A word moves in a cycle in which valid and ready are both high. The receiver never deasserts pkt_in_ready out of
reset, because it handles every word in a fixed number of cycles, so the L1 controller may send one word per cycle
without a gap. On pkt_out a word that is offered stays on the port, with pkt_out_valid high and pkt_out_data and
pkt_out_last unchanged, until it is taken. The words of one packet leave in order and are never interleaved with
another packet. The transmitter can send one word per cycle, also across packet boundaries, and may leave idle cycles
between words when it has nothing ready.

Packet framing
--------------

Word 0 of every packet is the header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - type
   * - [55:48]
     - length in words, the header included
   * - [47:0]
     - depends on the type

pkt_in_last must be high on word length - 1 and low on every word before it. Fields not named in the tables below are
reserved. The receiver ignores reserved bits of input packets, and the transmitter sends reserved bits as 0.

Input packets
-------------

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Action
   * - 0x01
     - CONFIG
     - 1
     - writes one configuration register
   * - 0x02
     - SCHEDULE
     - 1 + 4n, n = 0 to 4
     - the schedule of one slot, n entries of four words
   * - 0x03
     - STATUS_REQUEST
     - 1
     - asks for one STATUS packet

CONFIG
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - 0x01
   * - [55:48]
     - 1
   * - [47:40]
     - register address
   * - [31:0]
     - value

SCHEDULE
~~~~~~~~

Header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - 0x02
   * - [55:48]
     - 1 + 4n
   * - [39:32]
     - slot tag, returned in the reports of the slot
   * - [2:0]
     - n, the number of entries, 0 to 4

Entry j (j = 0 to n - 1) follows in words 1 + 4j to 4 + 4j. Entry j is schedule entry j of the slot, and its index
sets the order of the passes (:doc:`scheduler`).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Allowed values
   * - E0
     - [63]
     - start: the entry starts the peer from the initial word A in E3
     - 0, 1
   * - E0
     - [62:56]
     - peer, the index of the peer state
     - 0 to 127, different from the peer of every other entry of the packet
   * - E0
     - [55:42]
     - DMRS mask, bit k set when symbol k carries DMRS
     - bits 0 and 13 clear, at most four bits set
   * - E0
     - [41:30]
     - m0, first DMRS element index
     - any
   * - E0
     - [29:18]
     - n_re, number of DMRS elements per antenna
     - 1 to 1638 (273 resource blocks)
   * - E0
     - [17:6]
     - k_centre, the FFT bin midway between the job's first and last DMRS elements, 12-bit signed
     - any
   * - E1
     - [62:32]
     - c_init0, for the first DMRS symbol of the mask
     - any
   * - E1
     - [30:0]
     - c_init1, for the second
     - any
   * - E2
     - [62:32]
     - c_init2, for the third
     - any
   * - E2
     - [30:0]
     - c_init3, for the fourth
     - any
   * - E3
     - [63:0]
     - initial word A in the peer word A format ([63:55] int_offset, [54:50] frac, [49:26] freq, [25:0] phase)
     - when start = 1: int_offset -128 to +128. When start = 0 the word is not used or checked

A SCHEDULE with n = 0 is valid and makes the slot's schedule empty.

STATUS_REQUEST
~~~~~~~~~~~~~~

A single header word, [63:56] = 0x03 and [55:48] = 1. The STATUS packet that answers it is described below.

Configuration registers
-----------------------

Every register resets to 0. A CONFIG packet writes the whole register. Registers cannot be read back, and the STATUS
packet does not contain them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Used by
   * - 0x00
     - CTRL
     - [0]
     - pass_enable: passes become due only while set
     - scheduler
   * - 0x00
     - CTRL
     - [1]
     - agc_enable: the AGC measures only while set
     - AGC
   * - 0x00
     - CTRL
     - [2]
     - agc_measure_only: measurements are reported but change no code while set (:doc:`agc`, section Measure-only
       mode)
     - AGC
   * - 0x01
     - SLOT_START
     - [31:0]
     - instant count of slot instant 0. Every write arms the slot timer, also with an unchanged value. The value must
       name an instant produced in cycle t + 4 or later, for a CONFIG word transferred in cycle t. A value that names
       an earlier instant is not matched until the count comes round to it again
     - deskew
   * - 0x02
     - AGC_TARGET
     - [9:0]
     - target level, in the units of the AGC level L
     - AGC
   * - 0x03
     - AGC_GAIN
     - [31:0]
     - code of antenna a in [8a+7:8a]. Every write loads the four codes and strobes them
     - AGC
   * - 0x04
     - LOOP_GAINS
     - [3:0], [7:4], [11:8], [15:12]
     - KPT, KIT, KPF, KIF
     - estimator

Bits of the value outside the listed fields are ignored. The registers feed the units directly. A write takes effect
in every unit from the first cycle in which the register shows the new value, also in the middle of a measurement,
a pass or an estimator job, unless the unit's own section says that it samples the field at a given moment.

Errors
------

A packet with any of the faults below is dropped whole: no register is written, no STATUS is requested, and no entry
of a SCHEDULE reaches the next schedule, which keeps its earlier content. Each dropped packet adds 1 to pkt_errors
(8 bits, stops at 255, cleared only by reset), reported in STATUS.

* Unknown type: any type other than 0x01, 0x02 and 0x03.
* Wrong length: a CONFIG or STATUS_REQUEST whose length field is not 1, or a SCHEDULE whose length field is not 1 + 4n.
* Bad field: a CONFIG to an address above 0x04, a SCHEDULE with n above 4, or an entry outside the allowed values of
  the entry table (DMRS mask, n_re, a repeated peer, or int_offset of a starting entry).
* Last at the wrong word: pkt_in_last high before word length - 1, or low on word length - 1.

A packet ends at the first word that has pkt_in_last high. When a fault is found before that word, the receiver drops
every word up to and including it and then expects a header. When pkt_in_last comes early, that word ends the packet
and the next word is a header. Faults are checked in word order and a packet is counted once, at its first fault.

The count is formed in the cycle after the word is taken on pkt_in. The saturated count plus one is computed from
pkt_errors alone, and the fault decode only selects it. The DMRS mask check sums bits 1 to 12 of the mask and compares
the sum with 4. With the parser timed alone at 650 ps, synthesis gives pkt_errors +16.4 ps on the release 2.0 RTL
(a6959f8) and +14.3 ps at commit be2fccf by its layout estimate, -10.3 and -5.8 ps before repair, with 1,200 and 1,142
cells (206.4 and 202.7 um2).

Input timing
------------

Let the word be transferred on pkt_in in cycle t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t + 1
     - the word is in the input register and is checked
   * - t + 2
     - a CONFIG register shows its new value. A SLOT_START or AGC_GAIN write pulse is high in this cycle. A
       STATUS_REQUEST raises status_req. A completed entry is handed to the scheduler's staging. pkt_errors shows a
       fault of the word
   * - t + 3
     - after the last word of a good SCHEDULE, the commit is presented to the scheduler
   * - t + 4
     - the committed schedule is the scheduler's next schedule

A CONFIG word in cycle t therefore changes the behaviour of the units from cycle t + 2. Two CONFIG packets in
consecutive cycles write in consecutive cycles, and the later value wins.

Output packets
--------------

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Source
   * - 0x81
     - PEER_REPORT
     - 3
     - estimator, one per DMRS job
   * - 0x82
     - STATUS
     - 4
     - STATUS_REQUEST
   * - 0x83
     - PASS_EVENT
     - 1
     - scheduler, one per skipped pass and one per overtaken pass
   * - 0x84
     - AGC_REPORT
     - 2
     - AGC, one per measurement

PEER_REPORT
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - W0
     - [63:56], [55:48]
     - 0x81, 3
   * - W0
     - [47:40]
     - slot tag of the job
   * - W0
     - [38:32]
     - peer
   * - W0
     - [31:28]
     - symbol of the DMRS job
   * - W0
     - [27]
     - bad: the pass was overtaken and the state was not changed
   * - W0
     - [26]
     - frequency updated
   * - W1
     - [63:0]
     - new word A (the word A of the pass when bad)
   * - W2
     - [63:48]
     - timing angle
   * - W2
     - [47:32]
     - frequency angle, corrected
   * - W2
     - [31:16]
     - abs(S_t), top 16 bits of the CORDIC magnitude
   * - W2
     - [15:0]
     - abs(S_f)

The meaning and scaling of the W1 and W2 fields are given in :doc:`estimator`.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - W0
     - [63:56], [55:48]
     - 0x82, 4
   * - W0
     - [47:40]
     - slot tag of the current schedule (0 when none is current)
   * - W0
     - [7]
     - link_up
   * - W0
     - [6]
     - aligned
   * - W0
     - [5]
     - slot_ok
   * - W0
     - [3:0]
     - drop_flags, lane n in bit n
   * - W1
     - [63:32]
     - written_count
   * - W1
     - [14:0]
     - slot instant of the last instant produced, 0 while slot_ok is low
   * - W2
     - [63:56]
     - frame_errors
   * - W2
     - [55:48]
     - realigns
   * - W2
     - [47:40]
     - pkt_errors
   * - W2
     - [39:32]
     - report_drops
   * - W2
     - [31:0]
     - code_errors, lane n in [8n+7:8n]
   * - W3
     - [63:32]
     - ctrl_errors, lane n in [32+8n+7:32+8n]
   * - W3
     - [31:16]
     - passes skipped
   * - W3
     - [15:0]
     - passes overtaken

All four words are sampled in one cycle, the cycle in which the packet leaves the queue (see below), and the packet
is a consistent snapshot of that cycle. The deskew counters are defined in :doc:`deskew`. The pass counters are the
scheduler's (:doc:`scheduler`). Every counter in STATUS stops at its largest value and is cleared only by reset.

PASS_EVENT
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56], [55:48]
     - 0x83, 1
   * - [47:40]
     - slot tag of the schedule that holds the pass
   * - [38:32]
     - peer
   * - [31:28]
     - symbol
   * - [1]
     - skipped: the pass did not issue by its deadline
   * - [0]
     - overtaken: the pass was sent in full, but the writer overtook it

Exactly one of the two flags is set.

AGC_REPORT
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - W0
     - [63:56], [55:48]
     - 0x84, 2
   * - W0
     - [31:0]
     - the four codes shown in the cycle of report_valid, antenna a in [8a+7:8a]: the new codes, or with CTRL[2]
       set the codes that stand
   * - W1
     - [16a+15:16a]
     - L[a], 10 bits zero-extended, antenna a = 0 to 3

Report queue
------------

Reports wait in a queue of eight places until they are sent. A report leaves the queue when its first word is loaded
into the output stage, and it does not hold a place while it is being sent. Each source offers at most one report per
cycle, as a one-cycle valid: the estimator (PEER_REPORT), the scheduler (PASS_EVENT), the AGC (AGC_REPORT) and the
receiver's status_req (STATUS).

Reports that arrive in the same cycle are taken in the fixed order PEER_REPORT, PASS_EVENT, AGC_REPORT, STATUS. Each
is queued when the number of waiting reports at the start of the cycle, plus those taken before it in the same cycle,
is below eight. Otherwise it is dropped and report_drops (8 bits, stops at 255) counts it. A place that frees in the
same cycle is not counted as free. Packets leave in the order in which their reports were queued.

A STATUS_REQUEST that arrives while a STATUS is waiting in the queue is merged with it: no second STATUS is queued and
nothing is dropped or counted. The waiting STATUS is sampled later than the request, so it answers both. A request
whose status_req is high in the cycle in which the waiting STATUS leaves the queue is merged with it. A request that
arrives after that STATUS has left the queue queues a new one.

Output timing
-------------

A PEER_REPORT, PASS_EVENT or AGC_REPORT whose valid is high in cycle t is registered on arrival and queued at the end
of cycle t + 1, because its source lies across the core from the queue. With the queue otherwise empty and no packet
being sent, its first word is offered on pkt_out in cycle t + 3, and a STATUS_REQUEST transferred in cycle t gives its
first STATUS word in cycle t + 4. With pkt_out_ready high, the words of a packet leave in consecutive cycles, and the
first word of the next queued packet follows the last word of the previous one in the next cycle.

The output stage holds two words: the one on the port and one behind it. The formatter loads one word per cycle into
the stage while the place behind the port is free, and a report leaves the queue when its first word is loaded. With
pkt_out_ready low the stage fills with two words, so two one-word reports, or the first two words of a longer packet,
have left the queue and do not count against its eight places.

Reset
-----

Reset returns every register and counter to 0, empties the queue and the output stage, and ends a packet in progress
on either stream. The word after reset on pkt_in is taken as a header, and pkt_in_ready is high from the first cycle
after reset ends. An output packet that was being sent is cut short and its remaining words are never sent, so the L1
controller must drop a partial packet when it sees the core reset.

Unit ports
----------

packet_rx:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Description
   * - pkt_valid, pkt_last, pkt_data, pkt_ready
     - in, in, in, out
     - 1, 1, 64, 1
     - the pkt_in stream. pkt_ready is tied high, and the top level ANDs it with the core reset
   * - cfg
     - out
     - config_t
     - CTRL (pass_enable, agc_enable, agc_measure_only), AGC_TARGET and LOOP_GAINS fields
   * - cfg_slot_start_wr, cfg_slot_start
     - out
     - 1, 32
     - SLOT_START write pulse and register
   * - cfg_gain_wr, cfg_gain
     - out
     - 1, 32
     - AGC_GAIN write pulse and register
   * - sched_entry_valid, sched_entry_index, sched_entry
     - out
     - 1, 2, sched_entry_t
     - one complete and checked entry, valid for one cycle
   * - sched_commit, sched_count, sched_slot_tag
     - out
     - 1, 3, 8
     - the packet's entries 0 to sched_count - 1 become the next schedule. One-cycle pulse, in the cycle after the
       last entry's sched_entry_valid
   * - sched_abort
     - out
     - 1
     - a SCHEDULE packet was dropped after its header was taken. One-cycle pulse
   * - status_req
     - out
     - 1
     - one-cycle pulse per good STATUS_REQUEST
   * - pkt_errors
     - out
     - 8
     - dropped packets

report_tx:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Description
   * - peer_valid, peer_report
     - in
     - 1, peer_report_t
     - PEER_REPORT
   * - event_valid, event_info
     - in
     - 1, pass_event_t
     - PASS_EVENT
   * - agc_valid, agc_report
     - in
     - 1, agc_report_t
     - AGC_REPORT
   * - status_req
     - in
     - 1
     - STATUS request
   * - status, pkt_errors, skipped_count, overtaken_count, cur_slot_tag
     - in
     - link_status_t, 8, 16, 16, 8
     - STATUS fields, sampled as described above
   * - pkt_valid, pkt_last, pkt_data, pkt_ready
     - out, out, out, in
     - 1, 1, 64, 1
     - the pkt_out stream. pkt_valid, pkt_last and pkt_data are registers

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Property
     - Meaning
   * - report_tx
     - out_hold
     - an offered word that is not taken stays unchanged in the next cycle
   * - report_tx
     - out_framing
     - the words of a packet leave in a row, the header's length field counts them, and pkt_last is high on the final
       word alone
   * - packet_rx
     - commit_alone
     - sched_commit and sched_abort are never high together, and sched_commit never comes with sched_entry_valid
