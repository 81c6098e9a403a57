Deskew
======

The deskew unit (``deskew``, instance ``u_deskew``) runs on the core clock. It
holds the read sides of the four elastic buffers, raises and drops the link
request to the lanes, aligns the four lanes on the first multiframe after ILAS
and then releases one four-antenna instant whenever every lane has a word.
It counts the instants, runs the slot and symbol timer and keeps the link's
status counters.

Each read side is an ``ebuf_read`` (instances ``u_rd0`` to ``u_rd3``). The
slot and symbol timer is ``slot_timer`` (instance ``u_slot``).

Ports
-----

================== ===== ========= ==============================================
Port               Dir   Width     Description
================== ===== ========= ==============================================
clk, rst_n         in    1         core clock, synchronized core reset
rd_hold_n          in    4         lane n's reset in the core domain (``u_rd_rst<n>``)
wr_rst_n           in    4         ``rst_rx_n[n]``, lane domain
wr_gray            in    4 x 6     write pointers, lane domain
lane_waiting       in    4         ``waiting_q`` of each lane, lane domain
lane_sync_ok       in    4         ``sync_ok_q`` of each lane, lane domain
rd_gray            out   4 x 6     read pointers, ``u_rd<n>/rd_gray_q``
link_go            out   1         link request, register ``link_go_q``
ram_ren            out   4         buffer read enable
ram_raddr          out   4 x 5     buffer read address
ram_rdata          in    4 x 46    buffer word, the cycle after ``ram_ren``
cfg_slot_start_wr  in    1         SLOT_START written
cfg_slot_start     in    32        SLOT_START value
inst_valid         out   1         one cycle per instant
inst_data          out   128       antenna a in [32a+31:32a], I low, Q high
inst_count         out   32        instant count
slot_ok            out   1         slot timer running
slot_instant       out   15        index of the instant in the slot
symbol             out   4         symbol 0 to 13
sym_instant        out   12        index of the instant in the symbol
written_count      out   32        instants produced since alignment
aligned            out   1         lanes aligned
status             out   struct    ``link_status_t``
================== ===== ========= ==============================================

The four inputs from the lane domains pass through sync_bit instances in each
read side before any use: ``u_wr_gray_sync`` (width 6), ``u_status_sync``
(width 2, bit 0 ``waiting``, bit 1 ``sync_ok``) and ``u_wr_rst_sync``
(width 1). Every output is a register, except ``inst_data``, which is the
four head registers of the read sides and is stable while ``inst_valid`` is
high.

Read side
---------

The read pointer ``rd_bin`` is a 6-bit binary count and its low five bits are
the read address. ``rd_gray_q`` holds the Gray code of ``rd_bin``. The
synchronized write pointer is converted to binary and registered as
``wr_bin``. The buffer is empty when ``rd_bin`` equals ``wr_bin``.

Each read side has one head register. When the head is empty, no read is
in flight and the buffer is not empty, the side registers ``ram_ren`` with the
address ``rd_bin[4:0]`` and advances ``rd_bin``. The macro reads at the next
edge, at which ``rd_gray_q`` also takes the new pointer, and the word enters
the head register one cycle later. A head is consumed by a pop from the deskew
logic, and the next read can start in the cycle after the pop.

The macro's read clock is gated by ``ram_ren`` (see Lane receiver, Elastic buffer clocks), so
the buffer's read port is clocked only at the edges at which it reads.

Reads of one side are issued at least 10 cycles apart, 9.41 ns at a 941 ps
core clock and 8.0 ns at 800 ps. The lane samples the read pointer once per
RXCLK period (8.138 ns). At 941 ps it sees at most one step of the pointer
between two samples. At 800 ps the reads of a buffer that drains back to
back gain 138 ps per read on the lane edges, so once in 58 reads two steps
fall between two samples. Two steps 8.0 ns apart are safe with the pointer
bus's bit-to-bit spread under 150 ps, because at any lane edge at most one
bit is changing, and the synchronized pointer is always one that the read
side has held (see Lane receiver, Elastic buffer write side). A lane
delivers one word every 17.29 cycles at 941 ps and every 20.35 cycles at
800 ps, so the spacing only slows the draining of a full buffer.

Every word that enters a head register with bit 44 set sets that lane's bit of
``drop_flags``.

Reset handshake
~~~~~~~~~~~~~~~

A read side is in reset while ``rst_n`` or its ``rd_hold_n`` is low. It stays
in reset after both are high until the synchronized write-side reset
(``u_wr_rst_sync``) has been seen low since the hold began and has then been
seen high in two consecutive cycles. Seeing the reset low is not enough,
because the lane clears its registers only at the next lane edge, and with a
stopped lane clock that edge comes long after the reset status falls. The last
edge at which the lane's reset is low is also the edge at which it rises, so
the write pointer is zero by the time the rising reset status is seen. The
second high cycle covers a status bit and pointer bits that settle in
different core cycles. A read side therefore never leaves reset with a stale
write pointer, even when the lane clock was stopped during the reset or the
reset pulse was shorter than a lane clock period. While the lane clock is
stopped the read side stays in reset.

In reset a read side clears ``rd_bin``, ``rd_gray_q``, its head and
``ram_ren``.

Link control
------------

``link_go_q`` is one register that goes to all four lanes.

=========== ======= ==================================================================
State       link_go Next state
=========== ======= ==================================================================
DOWN        0       UP when DOWN has lasted 128 cycles or more, the synchronized
                    ``waiting`` of all four lanes is 1, no read side is in reset and
                    every read side is drained (buffer empty, head empty, no read in
                    flight)
UP          1       DOWN when a synchronized ``sync_ok`` is 0, a read side is in
                    reset, or the frame check fails
=========== ======= ==================================================================

Reset enters DOWN with the 128-cycle count at zero. While DOWN, every read
side discards each word that reaches its head, and a full buffer drains in
about 330 cycles. A lane in CGS_SEARCH or CGS_SYNCED writes nothing, so the
buffers drain and the first word that a lane writes after UP is frame 0 of
multiframe 0. The drain condition on UP keeps a
stale word from an earlier link from being taken as that word.

Entering DOWN clears ``aligned``, ``slot_ok`` and the slot timer's arm, and
restarts the count of instants.

Alignment
---------

While UP and not aligned, a read side whose head is not frame 0 of multiframe
0 (word bits [36:32] and [41:38] both zero) discards it. A head that is frame
0 of multiframe 0 is held. When all four heads are held, ``aligned`` is set at
the next edge and ``realigns`` adds 1. The four held words are instant 0.

Lockstep release
~~~~~~~~~~~~~~~~

While aligned, when all four heads are valid they are popped together. The
frame check compares each head's frame number with the instant count modulo
32, and compares the four multiframe counts with each other. If both agree
the instant is produced: ``inst_valid`` is high for one cycle with the
instant's outputs, and the instant count adds 1. If not, no instant is
produced, ``frame_errors`` adds 1 and the link goes DOWN at the same edge. No
instant is produced either in a cycle in which the link goes DOWN for a lost
``sync_ok`` or a read side in reset. In every case the four words are consumed
and their bits 42 and 43 add 1 to the lane's ``code_errors`` and
``ctrl_errors``. Words with error flags are released like any other, with the
flags counted.

Instant outputs
~~~~~~~~~~~~~~~

============== ================================================================
Output         Value while ``inst_valid`` is high
============== ================================================================
inst_data      [32a+15:32a] I and [32a+31:32a+16] Q of antenna a
inst_count     count of this instant since alignment, the first being 0
slot_ok        1 if this instant or an earlier one started the slot timer
slot_instant   index in the slot, 0 when ``slot_ok`` is 0
symbol         symbol of the slot, 0 when ``slot_ok`` is 0
sym_instant    index in the symbol, 0 when ``slot_ok`` is 0
written_count  ``inst_count`` + 1
============== ================================================================

``inst_count``, ``slot_instant``, ``symbol`` and ``sym_instant`` hold their
values until the next instant, and are 0 after reset. ``written_count``
changes at the edge at which ``inst_valid`` rises and is 0 while not aligned.
It is driven by ``written_count_q``, a copy of the instant counter
``next_count_q`` that loads the same value in every cycle, so the scheduler's
and the pass sequencer's compares do not load the counter itself.
Instants are never closer than 10 cycles, the read spacing. ``inst_data`` is
the head registers, which change no earlier than three cycles after the pop.

Slot timer
----------

A write of SLOT_START (``cfg_slot_start_wr`` high for one cycle) stores the
value and arms the timer. An instant whose ``inst_valid`` is high at least
two cycles after the write cycle is compared with the stored value. When the
timer is armed and an instant's ``inst_count`` equals the value, that instant
is slot instant 0, ``slot_ok`` becomes 1 with it, and the arm is cleared. The
slot instant then adds 1 per instant and wraps from 30,719 to 0. A write while
the timer runs arms it again, and the matching instant restarts the slot at 0.
The value must name an instant produced in cycle t + 4 or later, for a CONFIG
word transferred in cycle t (see Packets, Input timing). A value that names
an earlier instant is not matched until the count comes round to it again.

Symbols follow from the slot instant:

=========== ========================= ========
Symbol      First slot instant        Instants
=========== ========================= ========
0           0                         2,224
k, 1 to 13  2,224 + (k - 1) x 2,192   2,192
=========== ========================= ========

Entering DOWN and a core reset clear ``slot_ok`` and the arm. A SLOT_START
write pulse in the last cycle before DOWN, stored at the edge that enters
DOWN, still arms the timer. A write while DOWN or not yet aligned arms the
timer for the next alignment, so a value of 0 makes the first instant after
alignment slot instant 0.

Status
------

================ ====== ========================================================
Field            Width  Meaning
================ ====== ========================================================
link_up          1      ``link_go_q``
aligned          1      lanes aligned
slot_ok          1      slot timer running
drop_flags       4      sticky, lane n read a word with bit 44 set
written_count    32     as above
slot_instant     15     slot instant of the last instant, 0 when ``slot_ok`` is 0
frame_errors     8      failed frame checks, saturating
realigns         8      entries into the aligned state, saturating
code_errors      4 x 8  per lane, consumed words with bit 42 set, saturating.
                        Words discarded while DOWN or before alignment are not
                        counted
ctrl_errors      4 x 8  per lane, consumed words with bit 43 set, saturating.
                        Words discarded while DOWN or before alignment are not
                        counted
================ ====== ========================================================

The counters and flags are cleared only by a core reset.

Buffer depth and lane skew
--------------------------

The lanes carry one transmitter's data, so their recovered clocks have the
same mean frequency, and the buffers absorb only the difference in phase
between the lanes. The skew S is the time between the edges that capture the
last octet of one frame in the earliest and in the latest lane. The earliest
lane holds its words while the deskew waits for the latest one.

The earliest lane can hold 32 words in its buffer and one in its head. It
decides whether to write frame f + 33 two RXCLK cycles after that frame's last
octet, and the write succeeds only if the read of frame f + 1, which follows
the release of frame f, has by then passed back through ``u_rd_gray_sync``.
Part of that path is counted in RXCLK cycles (T, 8.138 ns) and part in core
cycles (P), so the skew that the buffers absorb depends on the core clock
period. The path takes at most:

.. list-table::
   :header-rows: 1
   :widths: 52 18 15 15

   * - Step
     - Length
     - 0.941 ns
     - 0.800 ns
   * - last octet of frame f in the latest lane to its write pointer
     - 3 T
     - 24.4
     - 24.4
   * - write pointer bus
     -
     - 0.7
     - 0.7
   * - ``u_wr_gray_sync`` to the release (C1 + 6, see Latency), a metastable first stage included
     - 8 P
     - 7.5
     - 6.4
   * - first release after alignment
     - 1 P
     - 0.9
     - 0.8
   * - pop to the next read and ``rd_gray_q``
     - 2 P
     - 1.9
     - 1.6
   * - read pointer bus
     -
     - 0.7
     - 0.7
   * - ``u_rd_gray_sync``, a metastable first stage included, three RXCLK edges
     - 3 T
     - 24.4
     - 24.4
   * - the write decision that uses it
     - 1 T
     - 8.1
     - 8.1
   * - total
     - 7 T + 11 P + 1.4 ns
     - 68.7
     - 67.2

The first release after an alignment comes one cycle after ``aligned`` is set,
one cycle later than a release in lockstep, so it sets the limit. S may be at
most 68 T less the path, which is 484.7 ns (29.8 frames) at 0.941 ns and
486.2 ns (29.9 frames) at 0.800 ns. The largest skew that the buffers absorb
is 29 frames (472 ns) at both periods. A larger skew drops words in the
earliest lane, which sets its drop flag, and the frame check then fails at
every alignment.

Simulation has no metastability and no wire delay. With equal lane phases and
the earliest lane L whole frames ahead, as in the overflow run, the read moves
the earliest lane's read pointer 3 T and at most 10 P after the latest lanes
capture frame f. It must do so before the earliest lane's edge that captures
frame f + 33, which comes (66 - 2L) T after. A lead is absorbed when
(63 - 2L) T is more than 10 P. At the first release after alignment the read
comes at least 3 T + 9 P after the capture, so a lead for which (63 - 2L) T is
less than 9 P fails at every alignment, whatever the phase of the core clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Period
     - Absorbed
     - To spare
     - Fails
     - Short by
   * - 0.941 ns
     - 30 frames
     - 15.0 ns
     - 31 frames
     - 0.33 ns
   * - 0.800 ns
     - 31 frames
     - 0.14 ns
     - 32 frames
     - 15.3 ns

The faster release at 0.800 ns lets a lead of 31 frames through, so the
boundary in simulation moves by one frame while the guaranteed skew stays at
29 frames. The simulation absorbs 31 frames below P = T / 10 (0.8138 ns), and
30 frames above it. Between 0.814 ns and 0.904 ns a lead of 31 frames fails
only at some core clock phases, and the overflow run does not accept such a
period.

Latency
-------

Let W0 be the RXCLK edge of the latest lane that captures a frame's last
octet. That lane writes the word and its pointer at W0 + 3 RXCLK cycles. The
first core edge after the pointer has crossed, or one edge later when the
first stage resolves to the old value, is C1. ``inst_valid`` rises at C1 + 6
core cycles when the other three lanes already hold their words. From W0 the
latency is 30.1 ns to 32.6 ns at 0.941 ns and 29.2 ns to 31.5 ns at 0.800 ns.
Simulation without metastability gives 30.1 ns to 31.0 ns and 29.2 ns to
30.0 ns.

From a reset, or a loss of sync in any lane, to the first instant of the new
alignment takes about 2.8 us: DOWN, CGS, the wait for a multiframe boundary
and four multiframes of ILAS.

Resets
------

========================== ======================================================
Reset                      Effect
========================== ======================================================
core reset                 every read side and the deskew logic reset, link DOWN,
                           counters and flags cleared; through the lane resets
                           every lane is reset as well
reset of lane n            read side n in reset until the handshake completes,
                           link DOWN, alignment and slot timer dropped, all four
                           lanes restart; counters kept
========================== ======================================================

Each reset must be held low for at least 4 cycles of every running clock
(33 ns with the lane clocks running). After either reset the link comes back
through CGS and ILAS on all four lanes, the instant count restarts at 0 with
the next alignment, and SLOT_START must be written again.

Assertions
----------

========================================================== =====================
Rule                                                       Where
========================================================== =====================
``rd_gray_q`` changes in at most one bit per clock, out of ``ebuf_read``
the side's reset
the synchronized write pointer changes in at most one bit  ``ebuf_read``
per clock, out of the side's reset
a read is never issued on an empty buffer                  ``ebuf_read``
a low ``rd_hold_n`` puts the side in reset, which lasts    ``ebuf_read``
while the synchronized write-side reset is low and ends
only after it has been seen low and then high for two
cycles
a head is popped only when valid                           ``deskew``
while aligned, a pop with differing frame numbers reports  ``deskew``
a frame error, and a produced instant's frame numbers
equal ``inst_count`` modulo 32
the symbol and the index in it stay within the symbol      ``slot_timer``
table while the timer runs
========================================================== =====================
