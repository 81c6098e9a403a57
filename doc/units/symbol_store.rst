Symbol store
============

The symbol store (``symbol_store``, instance ``u_store``) holds the last 4,096 instants that the deskew unit produced,
as a ring of 128-bit words. It is built from 16 banks (``store_bank``, instances ``g_bank[0..15].u_bank``), each a
single-port fakeram_256x128 macro (``u_macro``) of 256 rows. The deskew unit writes one word per instant and the
correction pipe reads the words of a symbol back, once for each pass. All of it runs on CORE_CLK and is reset by the
core reset.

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
