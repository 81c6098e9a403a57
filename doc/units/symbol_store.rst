Symbol store
============

The symbol store (``symbol_store``, instance ``u_store``) holds the last 4,096 instants that the deskew unit produced,
as a ring of 128-bit words. It is built from 16 banks (``store_bank``, instances ``g_bank[0..15].u_bank``), each a
single-port fakeram_256x128 macro (``u_macro``) of 256 rows. The deskew unit writes one word per instant and the
correction pipe reads the words of a symbol back, once for each pass. All of it runs on CORE_CLK and is reset by the
core reset. The derivative sl_resync_b8 holds the same ring in eight 256x256 macros, two instants to a word, behind the
same ports (section Store of sl_resync_b8).

Address mapping
---------------

The instant with count C is held at store address A = C mod 4,096. Consecutive instants fall in consecutive banks, so
the reads of a pass and the deskew writes never stay in one bank for two cycles.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Use
   * - A[3:0]
     - bank b
   * - A[11:4]
     - row within the bank
   * - word bits [32a+15:32a], [32a+31:32a+16]
     - I and Q of antenna a, as written by the deskew unit

Ports
-----

A cycle is one CORE_CLK cycle. An input is taken at the rising edge that ends the cycle in which it is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - clk, rst_n
     - in
     - 1
     - core clock and synchronous active-low core reset
   * - test_en
     - in
     - 1
     - test enable of the bank clock gates (scan_en)
   * - wr_valid
     - in
     - 1
     - write request, high for one cycle per instant
   * - wr_addr
     - in
     - 12
     - store address A of the instant (instant count bits [11:0])
   * - wr_data
     - in
     - 128
     - instant word
   * - rd_req
     - in
     - 1
     - read request
   * - rd_addr
     - in
     - 12
     - store address to read
   * - rd_valid
     - out
     - 1
     - high in the cycle that carries a read result
   * - rd_data
     - out
     - 128
     - read result, zero in every cycle in which rd_valid is low

Reads
-----

A read requested in cycle r returns its word in cycle r + 2, with rd_valid high in that cycle. The latency is exactly
two cycles for every read and does not depend on writes. A read may be requested in every cycle.

In cycle r the bank b = rd_addr[3:0] is enabled for a read of row rd_addr[11:4], and the macro registers the word at
the edge that ends cycle r. In cycle r + 1 the word is selected from the 16 bank outputs by a one-hot select that was
registered from the same bank decode, and it is registered at the edge that ends cycle r + 1. The select is an AND-OR
within each column pair of the floorplan (rd_pair0 for banks 0 to 5, rd_pair1 for 6 to 9 and rd_pair2 for 10 to 15,
:doc:`../floorplan`, section Symbol store) followed by an OR of the three pair results, so that the path from the bank
clock to the output register stays shallow and each pair's AND-OR can stand in its own channel.

Writes
------

A write requested in cycle c is taken into a one-word write buffer (address and data registers) at the edge that ends
cycle c. In cycle c + 1 the buffered word is offered to its bank. The bank writes it at the edge that ends the first
cycle, from c + 1 on, in which no read of the same bank is requested. The macro's address, write data and write enable
for a write come from the buffer's registers.

A read has priority over a write in the same bank. When rd_req in cycle c + 1 addresses the bank of the buffered word,
the read is performed and the write waits in the buffer until cycle c + 2. Because the reads of a pass address
consecutive instants, the read in cycle c + 2 is in another bank and the write is performed then. A write therefore
reaches its bank at the end of cycle c + 1, or at the end of cycle c + 2 when it waited.

.. list-table:: Outcome when a read and a write meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Read in cycle r of a bank whose buffered write is offered in cycle r
     - the read is performed, the write waits one cycle
   * - Read in cycle r of another bank than the buffered write's
     - both are performed in cycle r
   * - Read in cycle r of address A, write of A requested in cycle c, r <= c + 1
     - the read returns the word held before the write
   * - Read in cycle r of address A, write of A requested in cycle c, r >= c + 2
     - the read returns the written word, provided the write did not wait. After a wait the new word is returned from
       cycle c + 3 on
   * - Write requested in cycle c while the buffered word waits in cycle c
     - not allowed. The new word replaces the waiting one, which is lost

A read of the instant that is being written therefore returns the old word of that address in the two cycles from the
write request on, and the new word afterwards. The correction pipe never reads an instant that close to its write,
because a pass starts only when the whole symbol and more have been stored.

Timing
------

Two paths set the store's timing, and both end at the banks or start from them.

The read request reaches the macro pins in the cycle it is made, because the two-cycle latency leaves no time to
register it in the store. rd_req and rd_addr must therefore come straight from the requester's registers. Inside the
store they pass a 4-bit bank compare and a 2:1 address select (or the enable logic) before the macro pins, about five
levels of logic, and the macro needs 50 ps of setup. The write side (row, write data and the one-hot bank of the
buffered word) comes from registers.

The read data leave the bank 218 ps after its clock in the macro's typical-only view, which may be near 290 ps at the
slow corner. They cross up to six bank columns (about 250 um of buffered wire) and two or three levels of AND-OR to the
output register. The cycle less 30 ps of uncertainty, up to 80 ps of skew and the 5% derate leaves about 770 ps, and the wire
and select take about 350 ps, so the path closes with about 100 ps to spare. These figures are estimates that rest on
the typical-only macro view. The one-hot select register of bank b drives 128 AND gates beside that bank's outputs, and
its arrival is not critical because the bank output comes later.

Read select at 800 ps
---------------------

Release 2.0 grouped the select by bank index (banks 0 to 5, 6 to 11 and 12 to 15), so banks 10 and 11 joined the
middle pair's AND-OR from the east channel. At 800 ps its worst bank (bank 2) kept 24.4 ps on the routed database,
with up to six cells on a path after the repairs. The select now follows the column pairs. Synthesis of commit
27d615d with the func constraints' core period set to 650 ps, against release 2.0's RTL synthesized the same way,
gives:

.. list-table:: Store read select, synthesis at 650 ps
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Column pairs
   * - Bank-to-bit paths of 2, 3 and 4 cells (of 2,048)
     - 1,278, 768, 2
     - 1,792, 256, 0
   * - Worst read path to rd_data_q, netlist without layout repair
     - +128.9 ps
     - +137.5 ps
   * - u_store cells
     - 2,035
     - 1,780
   * - u_store cell area
     - 287.2 um2
     - 273.2 um2
   * - SLVT share of u_store cells
     - 0.8%
     - 0.4%

The path counts come from ``scripts/select_levels.tcl`` on the synthesized netlists, without wires, and the cells are
counted by unit as in the synthesis report. The layout must
still place each pair's AND-OR in its channel and the final OR with the read registers in one region, and the
per-bank slack at 800 ps is measured there.

Bank clocks
-----------

Each bank's clock pin is driven by its own clock gate (``clock_gate``, instance ``u_clock_gate`` in ``store_bank``),
fed from CORE_CLK and enabled by the bank's chip enable, which is the read decode of the bank or its buffered write.
A bank therefore sees a clock edge only at the end of a cycle in which it is read or written. The gate is held open
while rst_n is low and while test_en is high, so every bank is clocked in reset and in scan shift. In a cycle with
ce_in low the macro neither reads nor writes and rd_out holds, so the gate removes only edges at which the bank does
nothing. Read latency, rd_data, rd_valid and the outcomes of the table above are the same as with an ungated bank
clock.

The read half of the enable is decoded from rd_req and rd_addr in the same cycle, as ce_in always was. It now ends at
the gate's latch, which closes at the rising edge, so the decode has the cycle less the gate's setup.

Rules for the requesters
------------------------

* Writes come at most once every two cycles. The deskew unit produces one instant every 17.29 cycles on average.
* Reads of the bank of a waiting write never come in two consecutive cycles. An assertion (see below) checks this.

Reset
-----

While rst_n is low the write buffer is emptied and reads in flight are dropped, so rd_valid is low from the first
cycle after the edge at which reset is seen. The banks keep their contents across a reset, and a word that was still in
the write buffer is lost. rd_data is zero from the second edge of reset on. The first read or write may be requested in
the first cycle after reset ends.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - second_wait
     - a write that waited in one cycle is not made to wait again in the next, so the wait buffer never overflows
   * - write_overrun
     - no write request arrives while the buffered word waits

Bank model
----------

Simulation uses ``models/fakeram_256x128.v``. In a cycle with ce_in and we_in high the addressed row takes wd_in. With
ce_in high and we_in low the row is read and rd_out shows it after the edge. In every other cycle rd_out holds its
value. The macro's Liberty view is typical-only, so the read-path figures derived from it are estimates.

Store of sl_resync_b8
---------------------

The derivative sl_resync_b8 builds the store from eight fakeram7_256x256 macros, each 256 rows of 256 bits with a
single port and no write mask. Its RTL is ``rtl/b8/symbol_store.sv`` (module ``symbol_store``) and
``rtl/b8/store_pair_bank.sv`` (module ``store_pair_bank``, instances ``g_bank[0..7].u_bank``, macro ``u_macro``, gate
``u_clock_gate``), and its design file ``designs/sl_resync_b8.json`` lists them in place of release 3.0's two files.
The ports and their descriptions are those of the table above. Every read that a requester can make under the rules
below returns release 3.0's rd_valid and rd_data in the same cycle, restarts of the instant count and core resets
included, except after a reset as section Reset of the derivative states.

Address mapping of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word w of the ring holds instants 2w and 2w + 1. Consecutive pairs fall in consecutive banks.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Use
   * - A[3:1]
     - bank
   * - A[11:4]
     - row within the bank
   * - A[0]
     - half of the 256-bit word: bits [127:0] for an even address, [255:128] for an odd one

Reads in the derivative
~~~~~~~~~~~~~~~~~~~~~~~

A read requested in cycle r returns its instant in cycle r + 2, as in release 3.0. In cycle r bank rd_addr[3:1] reads
row rd_addr[11:4], and the select of one of the 16 halves is registered from the bank decode and rd_addr[0]
(``rd_sel_q``, one bit for each half). In cycle r + 1 the half is selected by an AND-OR that follows the floorplan's
columns: ``rd_group0`` over the 12 halves of banks 0 to 5, which face each other across one channel, and
``rd_group1`` over the four halves of banks 6 and 7 in the short column. Their OR with the bypass (``rd_bypass``) is
registered in ``rd_data_q``. Synthesis at 800 ps gives two or three cells from each macro output to ``rd_data_q``,
against two or three in release 3.0.

rd_data is ``rd_data_q`` masked by ``rd_result_q``, which is set in the cycle after a requester's read was selected.
The store's own read-back (section Restarts) passes through the same select and read register in a cycle without a
read result, and the mask keeps rd_data zero there. ``rd_result_q`` has no reset, so the result of a read made in the
cycle before a reset still appears in the cycle after the reset edge, with rd_valid low, as it does from release
3.0's store.

The reads of a pass are consecutive instants, so two reads in consecutive cycles now address one bank when the first
is of an even instant (2w, then 2w + 1). A bank is never read in three consecutive cycles.

Pair writes
~~~~~~~~~~~

A bank is written one whole word at a time. An even instant (write request with wr_addr[0] low) is taken into the
even buffer (``even_data_q``, with its word in ``even_word_q``) at the edge that ends its request cycle. Its odd
partner, requested at least 10 cycles later, is taken into the odd buffer (``odd_data_q``). From the next cycle the
pair is written to its word as {odd, even}. The write waits in every cycle in which its bank is read, so it is
performed in the first, second or third cycle after the odd request. A bank is thus written once for every two
instants.

The macro address, write data and write enable of every store write come from registers: the row and bank from
``even_word_q`` (the bank one-hot in ``even_bank_q``), the even half from ``even_data_q``, and the odd half from
``odd_data_q`` or, for a flush, ``readback_data_q``. The select of the odd half is ``flush_q``, which drives 128
selects whose outputs each load eight macro pins, so the layout must buffer it.

Bypass
~~~~~~

A read returns the instant on release 3.0's timing, address by address and half by half. For a read in cycle r of an
instant whose write was requested in cycle c:

.. list-table:: Outcome of a read of a written address in the derivative
   :header-rows: 1

   * - Case
     - Outcome
   * - r <= c + 1
     - the instant held before the write, from the macro, or from a buffer if that older instant is still buffered
   * - r >= c + 2, the instant not yet written to its macro
     - the new instant from the buffer that holds it
   * - r >= c + 2, the instant written to its macro
     - the macro's word, which holds the new instant

From the second cycle after its request, a buffered instant is returned from the buffer in every cycle before the
edge that writes it, so both halves of a pair are bypassed while the pair write waits. A read of bank b in cycle r blocks every write to bank b in cycle r, so a
read never meets the edge that writes its own word. The bypass is decided in cycle r by comparing rd_addr with
``even_word_q`` and ``odd_addr_q``, registered in ``rd_even_bypass_q`` and ``rd_odd_bypass_q``, and the half select
of a bypassed read is cleared. ``even_fresh_q`` and ``odd_fresh_q`` mark a buffer loaded at the last edge, whose
instant is not yet returned. When both buffers hold the read address (a restart of instant 0 while instant 0 is held),
the odd buffer wins, because it holds the newer write.

Note that an even instant can be held for about 20 cycles at 800 ps until its partner arrives. Reads of it in the
cycle after its request return the old instant, as in release 3.0, and from the second cycle on the buffered one.

Restarts
~~~~~~~~

When the link goes down the instant count restarts at 0, so an even instant 2w that is held at that moment never
meets its partner. The store learns of the restart only from the next write, of address 0, which finds the even
buffer still held. Word w must then be written with the held instant and the old odd instant 2w + 1, which the store
must read first.

The store reads every held even instant's odd half back in advance. From the cycle after an even write, the store
reads word w in the first cycle without a read request (``read_ready_q``, then ``readback_flight_q``). The odd half
passes the select in the next cycle into ``rd_data_q`` and is copied into ``readback_data_q`` one cycle later
(``readback_landing_q``). ``readback_word_q`` and ``readback_valid_q`` record which word's odd half it holds, and an
odd write clears ``readback_valid_q``, because only a pair write changes an odd half.

A write of an even address while an even instant is held is a restart. The new instant waits in the odd buffer
(``odd_parked_q``) and the held instant is flushed: the store writes {``readback_data_q``, ``even_data_q``} to word w
once the read-back of w is in its register, waiting for reads of the bank as a pair does. At the edge of that write
the parked instant moves into the even buffer and is held like any even instant. Word 0's read-back then stays valid
until an odd write, so a further restart of instant 0 needs no new read-back.

The scheme was chosen over a read of word w after the restart, because that read can wait up to eight cycles behind
a pass's reads while instant 1 follows 10 cycles after instant 0. The store would then hold the held instant, instant
0, the odd half read back and instant 1 together, four 128-bit registers, and restarts 10 cycles apart could still
find the last flush unfinished. The read in advance needs three data registers (``even_data_q``, ``odd_data_q`` and
``readback_data_q``), and it costs no macro access beyond release 3.0's: each pair of instants takes one read-back and
one pair write, where release 3.0 takes two writes.

The bounds that follow from the requesters' rules are derived here for an even write in cycle c and a restart write
in cycle t >= c + 10. At most eight reads come in consecutive cycles, so the read-back is made by cycle c + 9 and is
in ``readback_data_q`` from cycle c + 12 <= t + 2. The flush is ready by then and waits at most two cycles, so it is
written by the end of cycle t + 4. For a second restart in a row, the parked instant 0 moves into the even buffer by
the end of cycle t + 4, its read-back is made by cycle t + 13 and is in its register from cycle t + 16, and the second
restart comes at t' >= t + 10, so its flush is written by the end of cycle t' + 8. A third restart finds word 0's
read-back still valid, and its flush is written by the end of the third cycle after it. A pair is written by the end of the third
cycle after its odd request. Every write of the store is therefore made before the next write request. The longest
flush seen in ``make bench-store-pairs`` came five cycles after its restart.

Instant 0 restarting after a held instant 0 (restart, write 0, link down, restart, write 0 again) follows the same
path: the held 0 is flushed with instant 1's old value, and a read of address 0 returns the first 0 in the cycle after
the second write and the second 0 from the cycle after that.

Timing and size of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read request still reaches the macro pins in the cycle it is made, from the requester's registers, through a 3-bit
bank compare and the 2:1 address select. A bank's chip enable is the read decode ORed with the store's own access,
decoded from registers, and the read-back's term also takes rd_req. The enables of the buffer gates decode wr_valid,
wr_addr[0] and registered flags, and the even gate's enable also takes the flush's write decision, which depends on
the read decode.

.. list-table:: Synthesis at 800 ps (make synth with LEVEL=sl_resync and LEVEL=sl_resync_b8, commit 5a03a7c)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - sl_resync_b8
   * - u_store cells
     - 2,033
     - 2,886
   * - u_store registers
     - 296
     - 586
   * - Store macros
     - 16
     - 8
   * - Cells from a macro output to rd_data_q
     - 2 or 3
     - 2 or 3

The derivative's store has 853 more cells and 290 more registers. Most of them are the 256 buffer bits beyond release
3.0's one-word write buffer, the select of the odd write half and the bypass.

Priority in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

A read has priority over the store's own accesses in every bank. A pair write or flush waits in each cycle in which its
bank is read, and the read-back waits in each cycle with a read request to any bank, since its result takes the read
select. A write and a read-back are never pending together, since a read-back is wanted only while an even instant is
held without its partner, and a flush waits for its read-back.

.. list-table:: Outcome when a read and a store access meet in the derivative
   :header-rows: 1

   * - Case
     - Outcome
   * - Read in cycle r of the bank of a pending pair write or flush
     - the read is performed, the write waits one cycle; it waits at most two cycles in a row
   * - Read request in cycle r while a read-back is wanted
     - the read is performed, the read-back waits; it waits at most eight cycles in a row
   * - Read in cycle r of another bank than a pending write's
     - both are performed in cycle r
   * - Read of a written address
     - as in table Outcome of a read of a written address in the derivative
   * - Write request while a pair write or flush is pending
     - not allowed; under the rules below every store write is made before the next request

Rules for the requesters of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative equals release 3.0's store at rd_valid and rd_data in every cycle for every input sequence that keeps
these rules, which are the assumptions of the store's equivalence proof (:doc:`../design_review`, row D2).

* Writes come at least 10 cycles apart. The deskew unit's read side spaces them by at least 10 cycles.
* The write address advances by one (modulo 4,096) or restarts at 0. The first write after a core reset is of address
  0, because the deskew unit's count restarts from 0 in the same reset.
* Reads in consecutive cycles are of consecutive instants, A then A + 1 modulo 4,096, so two reads in consecutive
  cycles address one bank only as 2w and 2w + 1.
* At most eight reads come in consecutive cycles. Other reads are free, and none needs to follow a write.
* rd_data is compared in every cycle, also while rd_valid is low. After a core reset, a read is compared only when its
  address was written after the reset ended.

Release 3.0's own rules (a write at most every two cycles, and no read of a waiting write's bank in two consecutive
cycles) follow from these.

Reset of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

While rst_n is low every flag of the pair buffer, the read-back and the read pipe is cleared. rd_valid and rd_data
behave as in release 3.0. The banks keep their contents. The reset drops the even instant held in the even buffer, both
instants of a pair not yet written, and an instant parked by a restart, as release 3.0 drops the word in its write
buffer. A read after the reset therefore returns release 3.0's word for every address written since the reset
ended, and may differ for the two instants written last before it. The buffer registers take no reset. Their gates
are open in reset, so they load whatever their inputs hold, and the cleared flags keep them unused. The first read or
write may be requested in the first cycle after reset ends.

Bank and buffer clocks
~~~~~~~~~~~~~~~~~~~~~~

Each of the eight banks has its own clock gate, enabled by the bank's chip enable (its read decode, its write, or the
store's read-back), held open while rst_n is low and while test_en is high, as in release 3.0. The three 128-bit
buffer registers are clocked through gates of their own (``u_even_gate``, ``u_odd_gate``, ``u_readback_gate``),
enabled only in the cycles in which they load, so that they need no hold select.

Registers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Content
   * - even_data_q
     - 128
     - none
     - even instant of the pair, loaded from wr_data or, after a flush, from odd_data_q
   * - even_word_q, even_bank_q
     - 11, 8
     - none
     - word of the even buffer and its bank, one-hot; the address of every store write and read-back
   * - even_held_q
     - 1
     - 0
     - the even buffer awaits its partner or a flush
   * - even_new_q, even_fresh_q
     - 1, 1
     - 0
     - the even instant is not yet written to its macro; it was requested in the last cycle
   * - odd_data_q, odd_addr_q
     - 128, 12
     - none
     - odd partner, or the even instant parked by a restart, with its address
   * - odd_new_q, odd_fresh_q, odd_parked_q
     - 1, 1, 1
     - 0
     - the odd buffer's instant is not yet written; it was requested in the last cycle; it is a parked even instant
   * - pair_q, flush_q
     - 1, 1
     - 0
     - a pair write, or a flush of the held even instant, is pending
   * - write_ready_q, read_ready_q
     - 1, 1
     - 0
     - a store write has its data; a read-back is wanted
   * - readback_data_q
     - 128
     - none
     - odd half of word readback_word_q, read back
   * - readback_word_q
     - 11
     - none
     - word of the read-back
   * - readback_valid_q, readback_flight_q, readback_landing_q
     - 1, 1, 1
     - 0
     - readback_data_q holds its word's current odd half; the read-back is in the macro; it is in rd_data_q
   * - rd_sel_q
     - 16
     - 0
     - half select of the read (or read-back) made in the last cycle
   * - rd_even_bypass_q, rd_odd_bypass_q
     - 1, 1
     - 0
     - the read of the last cycle takes the even or the odd buffer
   * - rd_pending_q, rd_valid_q
     - 1, 1
     - 0
     - a read was requested one and two cycles ago
   * - rd_data_q, rd_result_q
     - 128, 1
     - none
     - read register, and whether it holds a read result

Assertions of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assertions start after two cycles of reset, as release 3.0's do. Two cases of release 3.0's outcome table cannot
be made by a requester that keeps the rules, and the derivative answers them differently. A write request while
release 3.0's buffered word waits would lose that word. A read in cycle c + 2 of an address whose write, requested in
cycle c, waited in cycle c + 1 returns the old word from release 3.0 and the new one from the derivative; it cannot be
made, because the wait needs a read of the same 16-bank index in cycle c + 1, and the next read must then be of
another instant. Both are asserted, with the other rules that the derivative relies on.

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - write_overrun
     - no write request arrives while a pair write or flush is pending
   * - third_wait
     - a store write that waited two cycles in a row is performed in the next
   * - restart_address
     - an even write that finds an even instant held is of address 0
   * - odd_partner
     - an odd write is the partner of the held even instant
   * - read_step
     - a read in the cycle after a read is of the next instant
   * - read_run
     - at most eight reads come in consecutive cycles
   * - read_after_wait
     - no read in cycle c + 2 of an address written in cycle c when release 3.0's store would have made that write
       wait in cycle c + 1
   * - idle_data
     - rd_data is zero whenever rd_valid is low, except in the cycle after a reset edge

Checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-store-pairs`` simulates the derivative and release 3.0's store side by side from equal contents, with one
requester that keeps the rules above, and compares rd_valid in every cycle and rd_data wherever no reset dropped the
address. Its runs contain crowded phases in which every write comes 10 cycles after the last, half of them restart,
and runs of eight reads leave one free cycle in nine. A run fails when a comparison fails, an assertion fires, or one
of these cases was not reached: a bypass of each buffer, a read in the cycle after its write, a restart after an even
instant and one of instant 0, a read of the held word around a restart, a read-back wait, a flush wait, and pair
writes after 0, 1 and 2 waits. ``make bench-store-pairs-fault`` applies ``tests/cases/store_bypass_early.patch``, in
which the even bypass fires one cycle early, and must fail on differences.

Simulation uses ``models/fakeram7_256x256.v``, which behaves as ``models/fakeram_256x128.v`` does: a write cycle
leaves rd_out as it was, and with ce_in low rd_out holds.
