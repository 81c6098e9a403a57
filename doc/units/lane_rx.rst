Lane receiver
=============

Each of the four lanes has its own lane receiver (``lane_rx``, instances
``u_lane0`` to ``u_lane3``) in its own clock domain RXCLKn. It decodes two
8b/10b code groups per clock, follows code-group synchronization and the
initial lane alignment sequence (ILAS), drives the lane's SYNC~ request,
restores replaced characters and writes one 46-bit word per frame into the
write side of its elastic buffer (``elastic_ram``, instances ``u_ebuf0`` to
``u_ebuf3``). The read side of the buffer belongs to the deskew unit
(see Deskew).

The link has L = 4, M = 8, F = 4, S = 1, N = N' = 16 and K = 32 without
scrambling. Lane n carries antenna n. A frame is four octets in time order
I[15:8], I[7:0], Q[15:8], Q[7:0], and a multiframe is 32 frames, 128 octets or
64 RXCLK cycles.

Ports
-----

================ ===== ====== ==============================================
Port             Dir   Width  Description
================ ===== ====== ==============================================
clk              in    1      RXCLKn through its clock mux
rst_n            in    1      synchronized lane reset (``rst_rx_n[n]``)
rx_data          in    20     two code groups, registered at the port
sync_n           out   1      SYNC~ of the lane, from register ``sync_n_q``
link_go          in    1      link request from the core (``link_go_q``)
rd_gray          in    6      read pointer, Gray code, core domain
wr_gray          out   6      write pointer, Gray code, register ``wr_gray_q``
waiting          out   1      register ``waiting_q``, to the core
sync_ok          out   1      register ``sync_ok_q``, to the core
ram_wen          out   1      buffer write enable
ram_waddr        out   5      buffer write address
ram_wdata        out   46     buffer word
================ ===== ====== ==============================================

``link_go`` and ``rd_gray`` come from the core domain and pass through the
two-stage synchronizers ``u_link_go_sync`` (sync_bit, width 1) and
``u_rd_gray_sync`` (sync_bit, width 6) before any use. Every output is driven
directly by a register.

Code groups
-----------

``rx_data`` is sampled at each rising edge of RXCLKn. Code group 0 is
``rx_data[9:0]`` and is earlier in time than code group 1,
``rx_data[19:10]``. Within a code group the bits are named in line order:

===== = = = = = = = = = =
Bit   0 1 2 3 4 5 6 7 8 9
===== = = = = = = = = = =
Name  a b c d e i f g h j
===== = = = = = = = = = =

Bit ``a`` is transmitted first. The decoded octet is HGFEDCBA with A in
bit 0, so the 5b/6b sub-block ``abcdei`` gives octet bits [4:0] and the
3b/4b sub-block ``fghj`` gives octet bits [7:5].

Decoding
--------

Each code group is decoded by ``dec_8b10b`` with the tables of IEEE 802.3
clause 36 (Tables 36-1 and 36-2). The two decoders of a lane are chained: the
running disparity after code group 0 is the running disparity in for code
group 1, and the running disparity after code group 1 is registered for the
next clock. The running disparity is negative after reset.

The running disparity always follows the received sub-blocks. After the
6-bit sub-block it is positive when the sub-block has more ones than zeros or
is ``000111``, negative when it has more zeros than ones or is ``111000``, and
unchanged otherwise. The 4-bit sub-block is treated the same way with
``0011`` and ``1100``. Errors do not change this rule.

Every code group gives one of three results:

================ ==============================================================
Result           Condition
================ ==============================================================
valid            the group is in the column of the current running disparity
disparity error  the group is in the table, but only in the other column
not in table     the group is in neither column
================ ==============================================================

A group that is not in the table decodes as octet 0x00 and is never a control
character. A group with a disparity error keeps its decoded value. All
twelve control characters are decoded as such. The receiver acts on these
five:

========= ===== ======= ================================================
Character Octet Symbol  Use
========= ===== ======= ================================================
K28.0     0x1C  /R/     first octet of each ILAS multiframe
K28.3     0x7C  /A/     last octet of a multiframe
K28.4     0x9C  /Q/     second octet of the second ILAS multiframe
K28.5     0xBC  /K/     code-group synchronization
K28.7     0xFC  /F/     last octet of a frame
========= ===== ======= ================================================

A code-group error is a code group that is not in the table or has a
disparity error.

Link states
-----------

The receiver has five states. SYNC~ is low in CGS_SEARCH and CGS_SYNCED and
high in the other three, and ``sync_n_q`` is updated at the same edge as the
state register.

=========== ====== ======= ======= ==============================================
State       sync_n waiting sync_ok Leaves when
=========== ====== ======= ======= ==============================================
CGS_SEARCH  0      0       0       4 consecutive K28.5 received: CGS_SYNCED
CGS_SYNCED  0      1       1       ``link_go`` high: WAIT_ILAS
WAIT_ILAS   1      0       1       /R/ received: ILAS
ILAS        1      0       1       4 multiframes checked: DATA
DATA        1      0       1       only on an error or ``link_go`` low
=========== ====== ======= ======= ==============================================

Reset enters CGS_SEARCH. The rules in each state are:

* CGS_SEARCH counts consecutive K28.5 code groups, two per clock in time
  order. Any other code group, or a code group that is not in the table,
  restarts the count at zero. Disparity errors are ignored. When the count
  reaches 4 the state becomes CGS_SYNCED. The state follows the count after
  both code groups of a clock, so a clock whose code group 0 is the fourth
  consecutive K28.5 and whose code group 1 is another group stays in
  CGS_SEARCH with the count at zero. The count starts from zero in the first
  clock of CGS_SEARCH, also after CGS_SYNCED.
* CGS_SYNCED waits for the synchronized ``link_go``. A code group other than
  K28.5, or one not in the table, returns to CGS_SEARCH, and this takes
  priority over ``link_go``. Disparity errors are ignored.
* WAIT_ILAS accepts K28.5. The first other code group must be /R/. If /R/ is
  code group 0 the octet phase is 0, and if it is code group 1 (code group 0
  being K28.5) the octet phase is 1. Any other code group returns to
  CGS_SEARCH.
* ILAS checks four multiframes of 128 octets. Octet 0 of each multiframe must
  be /R/ and octet 127 must be /A/. Other octets are not checked. A mismatch
  returns to CGS_SEARCH. After octet 127 of the fourth multiframe the state
  becomes DATA.
* DATA restores frames and writes the elastic buffer.

In WAIT_ILAS, ILAS and DATA the lane also returns to CGS_SEARCH when the
synchronized ``link_go`` is low, or when the error level described below
reaches 4.

Octet phase
~~~~~~~~~~~

From ILAS on, the receiver works on octet pairs. With octet phase 0 a pair is
(code group 0, code group 1) of one clock. With octet phase 1 a pair is
(code group 1 of the previous clock, code group 0 of this clock), which delays
the stream by one code group. The first octet of a pair is an even octet of
the multiframe. The phase is held until the lane next leaves DATA or ILAS.

Loss of synchronization
~~~~~~~~~~~~~~~~~~~~~~~

In WAIT_ILAS, ILAS and DATA an error level counter runs once per clock. It
adds 1 in a clock in which either raw code group has a code-group error, and
subtracts 1, but not below 0, in a clock without one. The lane returns to
CGS_SEARCH at the edge at which the new level would be 4, so four consecutive
clocks with errors are enough. The level is held at 0 in CGS_SEARCH and
CGS_SYNCED.

SYNC~ and the transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane leaves CGS_SYNCED only on ``link_go``, which the deskew unit raises
for all four lanes at once (see Deskew, link control). Any loss of sync or
reset of any lane takes ``link_go`` low, which returns every lane to
CGS_SEARCH, so all four SYNC~ outputs go low. The transmitter must send K28.5
on every lane while any of the four SYNC~ is low. Once all four are high it
starts ILAS on all four lanes at the same multiframe boundary. Because every
lane restarts together and starts ILAS at one boundary, every lane counts its
first data multiframe as multiframe 0 at the same multiframe, and a restarted
lane can never be released a whole multiframe out of step.

Frames in DATA
--------------

Frames start with the first pair after ILAS. The frame counter runs 0 to 31,
and the multiframe count (4 bits) is 0 for the first multiframe after ILAS and
adds 1 modulo 16 at each multiframe. Octets 0 and 1 of a frame form one pair
and octets 2 and 3 the next.

Character replacement
~~~~~~~~~~~~~~~~~~~~~

A restore register holds octet 3 of the previous frame as it was written to
the buffer. It is set to 0x00 when DATA is entered. Octet 3 is treated as
follows:

=================================== ============================== ==========
Octet 3 received                    Value written                  Ctrl error
=================================== ============================== ==========
/F/ in frames 0 to 30               restore register               no
/A/ in frame 31                     restore register               no
/A/ in frames 0 to 30               restore register               yes
/F/ in frame 31                     restore register               yes
any other control character         0x00                           yes
data character                      the octet                      no
=================================== ============================== ==========

A control character in octets 0, 1 or 2 is written as 0x00 and sets the
control error flag. The transmitter model must replace octet 3 as JESD204B
does without scrambling, with the predecessor of the first data frame taken as
0x00.

Buffer word
~~~~~~~~~~~

One word is written per frame:

======= ======================================================================
Bits    Field
======= ======================================================================
[15:0]  I, octet 0 in [15:8] and octet 1 in [7:0]
[31:16] Q, octet 2 in [31:24] and octet 3 in [23:16]
[36:32] frame number, 0 to 31
[37]    multiframe start (frame number 0)
[41:38] multiframe count
[42]    a code-group error in any of the frame's four octets
[43]    a control error in this frame
[44]    a word was dropped before this one because the buffer was full
[45]    0
======= ======================================================================

Elastic buffer write side
-------------------------

The write pointer ``wr_bin`` is a 6-bit binary count of the words written,
and its low five bits are the write address. ``wr_gray_q`` holds the Gray
code of ``wr_bin`` and changes at the same edge as the write takes place in
the macro, so a word is in the buffer before its pointer can be seen in the
core. The read pointer arrives as Gray code through ``u_rd_gray_sync`` and is
converted to binary ``rd_bin``.

The buffer is full when ``wr_bin - rd_bin`` (modulo 64) is 32. A frame that
finds the buffer full is not written and the drop flag (bit 44) is set in the
next word that is written. A frame whose last pair arrives in the clock in
which the lane leaves DATA is not written. The restore register and the frame counter still
advance for a dropped frame.

The read side reads at most once in 10 core cycles (see Deskew, read side).
Below a core period of 813.8 ps that is shorter than a lane period, so the
lane can find the read pointer two steps on at one edge. This is safe, because
each step changes one bit of the Gray bus and the two changes reach the
synchronizer 10 core cycles (8.0 ns at 800 ps) less the bus's bit-to-bit
spread (under 150 ps) apart or more. At any lane edge at most one bit is
changing, so the first stage takes the old pointer, the next one or the one
after, each a pointer that the read side has held, and ``rd_bin`` is never
ahead of the read side. A first stage that resolves to the old value moves a
step to the next edge, which still finds at most two, since a third step
comes 20 core cycles after the first. Three steps between two edges would
need a core period under 407 ps.

Elastic buffer clocks
---------------------

``elastic_ram`` gates both clock pins of its macro with the project's clock gate. The write clock wclk is RXCLKn
through ``u_wr_gate``, enabled by ``ram_wen`` and held open while the lane's synchronized reset ``rst_rx_n[n]`` is
low. The read clock rclk is CORE_CLK through ``u_rd_gate``, enabled by the read side's ``ram_ren`` (see Deskew) and
held open while ``rd_hold_n[n]`` is low. Each gate is in its own port's clock domain, and both are open while scan_en
is high. Both enables come straight from registers. The macro neither writes nor reads at an edge with its enable low,
so the gates remove only idle edges, and the word written at W3, the read data and the read latency are unchanged.

Pipeline and timing
-------------------

============ ==================================================================
Edge         Action
============ ==================================================================
W0           ``rx_data`` captured at the port
W1           both code groups decoded, running disparity updated
W2           state, ``sync_n_q``, ``waiting_q``, ``sync_ok_q``, buffer word and
             ``ram_wen`` registered
W3           word written in the macro, ``wr_bin`` and ``wr_gray_q`` updated
============ ==================================================================

So SYNC~ rises two RXCLK cycles after the clock that captured the event that
changes the state, and a frame's word is written three cycles after the clock
that captured its last octet. ``link_go`` is seen by the state machine two
RXCLK edges after it reaches ``u_link_go_sync``.

Reset
-----

A reset of the lane (``rxN_rst_n``, or ``core_rst_n``, which also resets every
lane) puts the receiver in CGS_SEARCH, drives SYNC~ low, sets the running
disparity negative and clears the write pointer, ``ram_wen``, the error level
and the drop flag. The receive and decode registers have no reset. A lane
reset also holds the lane's read side in reset and takes the link down, which
restarts all four lanes (see Deskew, resets).

Elastic buffer in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset and a reset of lane n reach both sides of the lane's buffer from
one request. The read side sees it through ``u_core_rst`` or ``u_rd_rst<n>`` on
the core clock, and the write side through ``u_rx_rst<n>`` on RXCLKn. The first
stage of each synchronizer is cleared when the request falls (t0), so the read
side stops first and the write side runs on until its own reset acts:

=========================== ====================================================
Edge                        Action
=========================== ====================================================
second core edge after t0   read side in reset, no further read is issued
third core edge after t0    ``rd_bin``, ``rd_gray_q``, the head register and a
                            read in flight cleared
first RXCLKn edge after t0  the lane writes and decides writes as before
second RXCLKn edge after t0 the lane's ``rst_n`` is low. The last write is
                            decided here, against the read pointer from before
                            the reset
third RXCLKn edge after t0  the word decided at the second edge is written into
                            the macro at the old address, and the write pointer,
                            ``wr_gray_q``, ``ram_wen`` and the drop flag are
                            cleared
=========================== ====================================================

The cleared read pointer leaves the core at the third core edge and then takes
two RXCLKn edges through ``u_rd_gray_sync``, while the lane's reset takes two
RXCLKn edges from t0. ``rd_bin`` in the lane therefore changes no earlier than
the edge at which the lane's ``rst_n`` falls, and a lane out of reset never
compares its write pointer with the cleared read pointer. Where the request
falls just before an RXCLKn edge, the first flop of ``u_rx_rst<n>`` can resolve
one edge late, but the pointer then leaves the core after that edge and is one
edge later as well. In the lane's reset
cycles the full condition can hold (``wr_bin`` 32 against a read pointer of 0,
for example), and nothing uses it there. A request shorter than an RXCLKn period
gives a lane reset of exactly one cycle, from the second to the third edge, and
the third edge then both clears the write side and ends its reset.

Every word that the read side had not read when it stopped is lost, with the
word in its head register, a read in flight, and the words that the lane writes
until its reset acts (at most two, at the first three RXCLKn edges). These words
stay in the macro but are never read, because both pointers restart at 0 and
the read side reads only below the write pointer.

The lane's reset rises at the third RXCLKn edge after the request ends, and the
lane then starts in CGS_SEARCH and writes nothing until it is in DATA again. The
read side leaves reset only through the handshake of Deskew (reset handshake),
so both pointers are 0 and the buffer is empty and not full when either side
runs. The first word after the reset is frame 0 of multiframe 0 after the next
ILAS, written at address 0, and the first instant follows as Deskew (latency)
describes.

Assertions
----------

========================================================= =====================
Rule                                                      Checked while
========================================================= =====================
``wr_gray_q`` changes in at most one bit per clock        out of reset
the synchronized read pointer, as a binary position       ``sync_ok_q`` high in
modulo 64, moves forward by at most two steps per clock   this and the previous
(``read_pointer_steps``)                                  clock
``ram_wen`` is never high while the buffer is full        out of reset, with
                                                          ``sync_ok_q`` high
========================================================= =====================

The checks on the read pointer start only after the lane has left CGS_SEARCH,
because a reset of the read side moves its pointer to zero in one step and a
lane reset shorter than the specified minimum can end before that step has
passed the synchronizer. The rule on a full buffer is checked only in cycles in
which the sampled ``rst_n`` is high, because the full condition can hold in the
lane's reset cycles (see Elastic buffer in a reset). The read-pointer rule takes two steps for the reason given
in Elastic buffer write side, and fails on a third, on a step back and on any other jump.
