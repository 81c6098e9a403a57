Scheduler
=========

The scheduler (``scheduler``, instance ``u_sched``) holds the slot schedules that arrive in SCHEDULE packets and turns
the current one into peer starts for the estimator and passes for the correction pipe. It keeps the update-pending
flag of every peer, pushes an estimator job with every DMRS pass, skips passes that miss their deadline and reports
skipped and overtaken passes as PASS_EVENT packets. The packet formats are in :doc:`packets`.

T stands for FILTER_TAPS. Counts of instants (inst_count, written_count and the counts derived from them) are 32-bit
and wrap. Every comparison between two counts is made on their difference modulo 2^32, read as a signed number, so
"A >= B" below means that bit 31 of A - B is 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Description
   * - clk, rst_n, test_en
     - in
     - 1
     - core clock, synchronous core reset, scan enable for the clock gates
   * - sched_entry_valid, sched_entry_index, sched_entry
     - in
     - 1, 2, sched_entry_t
     - a checked entry for the staging schedule
   * - sched_commit, sched_count, sched_slot_tag
     - in
     - 1, 3, 8
     - staging entries 0 to sched_count - 1 become the next schedule
   * - sched_abort
     - in
     - 1
     - the SCHEDULE packet being received was dropped. Not used, because staging is read only at a commit
   * - cfg
     - in
     - config_t
     - pass_enable is used
   * - inst_valid, inst_count, slot_ok, slot_instant
     - in
     - 1, 32, 1, 15
     - the instant produced in this cycle, and the slot timer
   * - written_count
     - in
     - 32
     - instants written to the store
   * - pass_valid, pass_req, pass_ready
     - out, out, in
     - 1, pass_req_t, 1
     - pass request to the correction pipe
   * - pass_done_valid, pass_done
     - in
     - 1, pass_done_t
     - a pass has ended, with its overtaken flag
   * - job_valid, job, job_ready
     - out, out, in
     - 1, est_job_t, 1
     - estimator job of a DMRS pass
   * - start_valid, start, start_ready
     - out, out, in
     - 1, peer_start_t, 1
     - peer start to the estimator
   * - update_done_valid, update_done_peer
     - in
     - 1, 7
     - the estimator has written the state of a peer
   * - event_valid, event_info
     - out
     - 1, pass_event_t
     - PASS_EVENT report, valid for one cycle
   * - skipped_count, overtaken_count
     - out
     - 16, 16
     - passes skipped and overtaken since reset, each stopping at 65,535
   * - cur_slot_tag
     - out
     - 8
     - slot tag of the current schedule, 0 when it is empty

pass_valid depends on job_ready in the same cycle, and job_valid on pass_ready, so that a DMRS pass and its job move
together. pass_ready, job_ready and start_ready must not depend on the valids that they answer. start_valid and
pass_valid can fall without a transfer when slot_ok falls or the pass reaches its deadline.

Schedules
---------

The scheduler holds three schedules of up to four entries each:

* staging, written entry by entry while a SCHEDULE packet arrives;
* next, the last committed schedule, for the slot after the current one;
* current, the schedule of the running slot.

sched_entry_valid in cycle c writes the entry into staging place sched_entry_index at the end of cycle c.
sched_commit in cycle c copies staging to next, with the count and slot tag, at the end of cycle c. A commit replaces
a next schedule that has not become current yet. A packet that is dropped never commits, so next keeps its earlier
content, and the entries that the packet had already placed in staging are never used.

The swap happens in a cycle s in which inst_valid and slot_ok are high and slot_instant is 0. At the end of cycle s
next becomes current, next becomes empty (no entries, tag 0), and the count of the slot's instant 0, S_0 = inst_count
of cycle s, is stored. The walks of starts and passes below restart from the beginning. A start or pass of the old
current schedule that has not issued by then is abandoned without a report. In normal operation there is none, because
symbol 12's deadline falls about 419 instants before the next slot.

slot_ok falling (low in cycle d, high in cycle d - 1) drops both schedules at the end of cycle d: current and next
become empty with tag 0. Starts and passes stop. Passes that are running in the correction pipe and jobs in the
estimator complete, and the pending flags they set stay until their update_done. A SCHEDULE committed while slot_ok is
low is kept and becomes current at the first swap, which is how the first slot after SLOT_START gets its schedule.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - sched_commit in the swap cycle s
     - current takes the old next, and the committed schedule becomes next, for the slot after
   * - SCHEDULE packet still arriving at the swap
     - the swap takes the old next. The packet commits later into next, for the slot after
   * - two commits before one swap
     - the later one is next
   * - sched_commit in the cycle that slot_ok falls
     - the schedules are dropped and the committed one becomes next
   * - no commit between two swaps
     - the slot runs with an empty schedule and cur_slot_tag is 0
   * - two entries of one SCHEDULE naming one peer
     - never reaches the scheduler: the receiver drops the packet as a bad field (:doc:`packets`)
   * - SLOT_START written while the timer runs
     - a new swap comes at the new slot instant 0 (:doc:`deskew`), with the rules above

Peer starts
-----------

After a swap the entries of current are walked in index order, one per cycle from cycle s + 1. An entry with start = 0
is passed over. For an entry with start = 1, start_valid is high in every cycle in which slot_ok is high and the
entry's peer is not pending. The start carries the entry index, the peer and the initial word A. When it transfers
(start_valid and start_ready high) the peer becomes pending at the end of that cycle and the walk moves on. A start
that waits holds back the starts of later entries.

A start whose peer has an update pending from the previous slot waits until update_done clears the flag, and is then
issued. The estimator then writes the initial word A over the result of that update.

Update-pending flags
--------------------

There is one flag per peer, all clear after reset. A flag is set at the end of a cycle in which a start of the peer or
a DMRS pass of the peer transfers, and cleared at the end of a cycle with update_done_valid for the peer. The estimator
must raise update_done_valid no earlier than the cycle in which it writes word A (a read of word A in that cycle takes
the written word), and only for a pending peer. A pass of a peer can issue in the cycle after its update_done_valid.

A flag stays set while its job is outstanding, through slot_ok falling and through swaps. A job whose elements never
arrive keeps its peer pending until reset, so every later pass of that peer is skipped.

Passes
------

For a current schedule of n entries the passes are (k, e) for symbol k = 1 to 12 and entry e = 0 to n - 1, 12 n
passes per slot, taken strictly one at a time in the order (1, 0), (1, 1), ... (1, n - 1), (2, 0) ... (12, n - 1). The
pass at the head of this order is the only one considered. It leaves the head when it issues or is skipped.

For symbol k let S_k = S_0 + sym_start(k), with sym_start(k) = 2224 + (k - 1) x 2192, and

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - T = 6
   * - due, D_k
     - S_k + 2192 + 128 + T
     - S_k + 2326
   * - deadline, L_k
     - S_k + 3959 - T / 2
     - S_k + 3956

At D_k every instant that a pass of symbol k can read (up to S_k + 2319 + T/2) has been written, with T/2 instants
to spare. L_k keeps the writer ten instants short of the oldest instant that the pass can read (S_k - 127 - T/2, at
int_offset -128). The scheduler compares registered copies, so the decisions in cycle c use written_count of cycle
c - 1, written wc below. The head pass (k, e):

* issues in cycle c when all of these hold: wc >= D_k, wc < L_k, cfg.pass_enable and slot_ok in cycle c, its peer not
  pending in cycle c, its entry's start issued when the entry has start = 1, pass_ready, and for a DMRS pass
  job_ready;
* is skipped in cycle c when wc >= L_k, slot_ok is high and no overtaken pass_done arrives in cycle c.

So a pass issues only while written_count <= L_k in the cycle of issue. After the head moves in cycle x (issue or
skip), or after the swap in cycle x, the next head can issue or be skipped from cycle x + 2. A pass that waits (for its
due count, the pipe, its peer or pass_enable) holds back every later pass. When the head is skipped, every later pass
of the same symbol is past the same deadline and is skipped too, one every two cycles. With pass_enable low a pass is
never due, so all passes of the slot are skipped at their deadlines and reported.

A DMRS pass is one whose symbol bit is set in the entry's DMRS mask. Its pass_valid requires job_ready and its
job_valid requires pass_ready, so the pass and its job transfer together in one cycle or not at all, and the peer
becomes pending at the end of that cycle.

Pass request
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - entry, peer
     - e and the entry's peer
   * - symbol
     - k
   * - dmrs
     - bit k of the DMRS mask
   * - sym_start_slot
     - sym_start(k)
   * - sym_start_count
     - S_k

Estimator job
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - entry, peer, symbol
     - as in the pass request
   * - c_init
     - c_init[i] of the entry, with i the number of mask bits set among symbols 1 to k - 1
   * - m0, n_re, k_centre
     - the entry's fields
   * - first_dmrs
     - 1 when no job of this entry has been pushed since the swap
   * - prev_symbol
     - symbol of the last job of this entry pushed since the swap, 0 when first_dmrs is 1
   * - next_sym_start
     - sym_start(k + 1), 28,528 for k = 12
   * - slot_tag
     - tag of the current schedule

first_dmrs and prev_symbol follow the jobs actually pushed: when a DMRS pass is skipped, the next job of the entry
names the one before it.

Events and counters
-------------------

A PASS_EVENT is raised in two cases, with event_valid high for one cycle:

* a skip in cycle c: event in cycle c + 1 with the current slot tag, the pass's peer and symbol, skipped = 1;
* pass_done_valid with overtaken = 1 in cycle c: event in cycle c + 1 with the slot tag of the schedule that issued the
  pass, pass_done's peer and symbol, overtaken = 1.

A pass_done without overtaken raises nothing. The overtaken event has priority: no skip is made in a cycle with an
overtaken pass_done, and the skip follows in the next cycle. The slot tag of each issued pass is kept until its
pass_done, so a pass that ends after a swap or a drop is reported with its own tag. The pipe must end passes in the
order they were issued, with at most four issued and not ended.

skipped_count and overtaken_count count the same events, at the end of the cycle of the skip or the pass_done.

Store margin and FFT stalls
---------------------------

At 1062.5 / 61.44 = 17.293 cycles per instant, the window from D_k to L_k is 1639 - 3T/2 instants. The first pass of
symbol k issues in the cycle after written_count reaches D_k. The last one may issue up to the cycle in which
written_count reaches L_k. The correction pipe takes the next request in the cycle after the last sample of a pass is
issued, and the head is ready long before, so with the FFT ready throughout one pass request follows the previous one
after P = 8,768 + T + 3 cycles (:doc:`correction`, pass sequence and timing). Every cycle of fft_out_ready low during
a pass delays its end by one cycle. With n entries and every pass issued at its earliest time, the largest total
fft_out_ready low time during passes 1 to n - 1 of a symbol that still lets pass n issue is

  B = floor((1639 - 3T/2) x 17.293) - 1 - (n - 1) P

give or take a few cycles for the phase of the instants against the core clock, which the deskew unit releases at an
average of one every 17.293 cycles.

.. list-table::
   :header-rows: 1

   * - T
     - Window (instants)
     - Window (cycles)
     - P
     - B for n = 4
   * - 4
     - 1,633
     - 28,240
     - 8,775
     - 1,913
   * - 6
     - 1,630
     - 28,188
     - 8,777
     - 1,856
   * - 8
     - 1,627
     - 28,136
     - 8,779
     - 1,798

With fewer entries B grows by P for each entry less. A stall of B + 1 cycles makes pass n miss its deadline, so it is
skipped and reported, with pass_enable and the schedule unchanged, and a longer stall skips the passes before it as
well. A stall in symbol k within B never delays symbol k + 1, whose first pass is due 37,907 cycles after symbol k's,
later than the end of the last pass (4P + B).

A stall during the last pass of a symbol does not cause a skip. The pass keeps running and sends all 8,768 samples. If
the writer comes within eight instants of the pass's read position, the correction pipe marks the pass overtaken and
the scheduler reports it. L_k leaves ten instants, more than the pipe's eight plus the one instant that the writer can
add between issue and the first read, so a pass issued by its deadline is never marked overtaken without a stall.

Structure at 800 ps
-------------------

due_q and late_q are formed from written_count and the registered marks (due_count_q, late_count_q). Each takes the
sign of the 32-bit difference from the difference's bit 31 and a carry tree over bits 30 to 0, five levels of
generate and propagate. written_count comes from the deskew unit's own copy of its instant counter (:doc:`deskew`), so
the compares do not share the counter's loads in the deskew unit. Neither change moves a decision by a cycle.

.. list-table:: due_q at 650 ps in synthesis with the scheduler timed alone, release 2.0 RTL (a6959f8) and commit c12cd56
   :header-rows: 1

   * - Figure
     - Release 2.0
     - c12cd56
   * - Cells on the path, before repair
     - 13
     - 11
   * - Loads of the source register
     - 7
     - 3
   * - Slack before repair (ps)
     - +40.0
     - +19.3
   * - Cells, area of u_sched (um2)
     - 8,251, 1,362.0
     - 8,255, 1,364.7

Both paths meet, and synthesis sizes them down to its aim, which the head select sets (pass_entry_q into job, -69 ps
by its timing without wires). The layout of release 2.0 took 20 and 21 cells on these paths.

Reset
-----

Reset empties all three schedules, clears every pending flag, both counters, the event, the walks and the kept slot
tags. cur_slot_tag is 0.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - pass_not_pending
     - no pass issues for a pending peer
   * - start_not_pending
     - no start issues for a pending peer
   * - dmrs_with_job
     - a DMRS pass transfers exactly when its job transfers, and a job never transfers alone
   * - pass_is_head
     - an issued pass is the head of the order
   * - pass_order
     - between swaps the head only moves forward in the order
   * - pass_deadline
     - an issued pass has D_k <= written_count <= L_k
   * - update_of_pending
     - update_done_valid names a pending peer
   * - tag_fifo_filled, tag_fifo_room
     - a pass_done never comes without an issued pass, and no more than four passes are outstanding
