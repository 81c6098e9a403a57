Peer state
==========

The peer state (``peer_state``, instance ``u_peer``) holds two 64-bit words for each of 128 peers. Word A (integer
offset, fraction, frequency word and phase offset) lives in ``u_word_a`` and word B (the estimator's loop state) in
``u_word_b``. Each is a ``state_ram`` wrapper of one fakeregfile_128x64 macro (``u_macro``) with a read port
and a write port, both clocked from CORE_CLK through clock gates (see Macro clocks). The correction pipe uses the read
port of A, the estimator uses the write port of A and both ports of B.

Ports
-----

Ports A and B are alike. Port names are given for A, with ``b_`` in place of ``a_`` for B.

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
     - test enable of the macro clock gates (scan_en)
   * - a_rd_en
     - in
     - 1
     - read request
   * - a_rd_addr
     - in
     - 7
     - peer index to read
   * - a_rd_data
     - out
     - 64
     - read result, valid in the cycle after a_rd_en
   * - a_wr_en
     - in
     - 1
     - write request
   * - a_wr_addr
     - in
     - 7
     - peer index to write
   * - a_wr_data
     - in
     - 64
     - word to write

Timing
------

A read with a_rd_en high in cycle c returns its word on a_rd_data in cycle c + 1. a_rd_data then holds that word until
the cycle after the next read. A write with a_wr_en high in cycle c takes effect at the edge that ends cycle c, so a
read in cycle c + 1 or later returns the written word. A read and a write may be requested in every cycle, to any
addresses.

When a read and a write of the same address are requested in the same cycle, the read returns the written word. The
macro itself returns the old word in that case, so ``peer_state`` registers the write data and a bypass flag and selects
the registered word in cycle c + 1. Reads of other addresses are not affected by a write in the same cycle.

In sl_resync neither bypass is ever used. A pass requests its read of word A in the cycle after it issues, and it
issues only once its peer's pending flag is clear, which happens at the end of the cycle in which the estimator writes
the peer's word A, whether for an update or for a peer start. The read therefore comes at least two cycles after the
write. The estimator reads word B of the job in its back end and writes it three cycles later, one job at a time, and
a peer start writes word B only for a peer that has no job. The proof ``make formal-peer-bypass``
(:doc:`../verification`, Formal proof) shows for every input sequence in func mode that a_meet and b_meet stay low, so
a_bypass_q and b_bypass_q stay 0 after reset and their data registers are never selected. It runs on the macros with
their gated clocks, and also shows that every read out of reset returns the last word written to its address. The
bypasses stay in the RTL, which is frozen, and they keep the port behaviour of the table below for any other use of
the unit. The review table lists them as finding V1.

.. list-table:: Requests in cycle c to one port
   :header-rows: 1

   * - Requests
     - a_rd_data in cycle c + 1
   * - read of address X, no write
     - word held at X
   * - read of X, write of Y, X not equal to Y
     - word held at X
   * - read of X, write of X
     - a_wr_data of cycle c
   * - no read
     - unchanged

Macro clocks
------------

Each ``state_ram`` drives the macro's read clock rclk through its clock gate ``u_rd_gate``, enabled by rd_en, and its
write clock wclk through ``u_wr_gate``, enabled by wr_en. Both gates are fed from CORE_CLK and held open while rst_n
is low and while test_en is high. A read or write is made at the edge that ends the cycle of its request, as before,
and the macro neither reads nor writes at an edge with ren_in or wen_in low, so the gates remove only idle edges. The
read latency, the hold of a_rd_data between reads and the outcomes of the table above are unchanged. A read and a write
in the same cycle get their edges from the same CORE_CLK edge, so the macro still returns the old word when they meet,
and the bypass is still what returns the written word.

Reset
-----

Neither macro is cleared by reset, and their contents after power-up are unknown. A peer's words are written by the
estimator when the peer is started, before any pass reads them. Reset clears the bypass flag only. Requests are taken
in every cycle, also during reset, and the units that drive them keep them low while they are in reset.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - bypass_a, bypass_b
     - a read that meets a write of its address returns the written word in the next cycle

Macro model
-----------

Simulation uses ``models/fakeregfile_128x64.v``. A write on wclk with wen_in high writes the bits selected by wmask_in
(all ones here). A read on rclk with ren_in high shows the addressed word after the edge, and rdata_out holds otherwise.
A read of the address written at the same edge returns the old word.
