Correction pipe
===============

The correction pipe (``correction``, instance ``u_corr``) replays one stored symbol for one peer per pass. It reads the
peer's word A, reads the 2,192 instants of the symbol from the symbol store at the peer's timing offset, interpolates
them with a polyphase fractional-delay filter, removes the peer's frequency offset with an NCO and a complex derotator,
and sends the 8,768 corrected samples to the FFT, one antenna sample per cycle. It runs on CORE_CLK, is reset by the
core reset and never writes peer state.

Throughout this section T is the filter length ``FILTER_TAPS`` (even, 4 to 8), a cycle is one CORE_CLK cycle, and a
register loaded "at the end of cycle c" shows its new value in cycle c + 1.

Ports
-----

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
     - test enable of the clock gates (scan_en)
   * - pass_valid, pass_ready
     - in, out
     - 1
     - pass request handshake with the scheduler
   * - pass_req
     - in
     - pass_req_t
     - entry, peer, symbol, dmrs, sym_start_slot, sym_start_count
   * - peer_rd_en, peer_rd_addr
     - out
     - 1, 7
     - read of word A (peer-state port A)
   * - peer_rd_data
     - in
     - 64
     - word A, valid in the cycle after peer_rd_en
   * - store_rd_req, store_rd_addr
     - out
     - 1, 12
     - symbol store read
   * - store_rd_valid, store_rd_data
     - in
     - 1, 128
     - read result, exactly two cycles after store_rd_req
   * - written_count
     - in
     - 32
     - number of instants stored since alignment
   * - fft_valid, fft_data, fft_ready
     - out, out, in
     - 1, 48, 1
     - sample stream to the FFT (fft_out_valid, fft_out_data, fft_out_ready at the block's ports)
   * - pass_start_valid, pass_start
     - out
     - 1, pass_start_t
     - one-cycle event when word A has been read
   * - pass_done_valid, pass_done
     - out
     - 1, pass_done_t
     - one-cycle event when the last sample of the pass has been issued

pass_ready, peer_rd_en, store_rd_req, fft_valid, fft_data and both events come from registers. fft_ready is the last
select over the output register's and the FIFO read pointer's next states, which are formed for both of its values,
without a register in between, because
a valid/ready stream at one sample per cycle cannot wait a cycle to learn whether its word was taken.

Arithmetic
----------

Word A of the peer gives int_offset (9-bit signed), frac (0 to 31), freq (24-bit signed, 2^-32 cycles per instant) and
phase (26 bits, 2^-26 turn). Let m = sym_start_count and n = 0 to 2,191 the output instant of the pass.

Sample index mapping
~~~~~~~~~~~~~~~~~~~~

Output instant n of antenna a is computed from the T stored instants base(n) + t, t = 0 to T - 1, where::

   base(n) = m + n + int_offset - (T/2 - 1)    (modulo 2^32)

Instant i is read from store address i[11:0]. The filter output for antenna a is::

   accI = sum over t of c[frac][t] * I_a(base(n) + t)
   accQ = sum over t of c[frac][t] * Q_a(base(n) + t)
   yI   = sat16((accI + 1024) >>> 11)
   yQ   = sat16((accQ + 1024) >>> 11)

where the sums are exact, >>> is an arithmetic shift (rounds toward minus infinity after the added half) and sat16
clamps to -32,768 .. 32,767. With frac = 0 the tap t = T/2 - 1 is 2,048 and all others are 0, so y is the stored
sample of instant m + n + int_offset.

Coefficients
~~~~~~~~~~~~

The table holds 32 phases p of T coefficients each. Coefficients are 13-bit signed integers in units of 2^-11 (Q2.11).
Twelve bits (Q1.11) cannot hold the value 2,048 that phase 0 needs to pass samples unchanged, so the sign bit is
widened by one. For phase p and tap t, with mu = p/32::

   x    = t - (T/2 - 1) - mu
   h(t) = sinc(x) * w(x)
   sinc(x) = sin(pi x) / (pi x),  sinc(0) = 1
   w(x) = cos^2(pi x / T)  for |x| < T/2,  0 otherwise
   g(t) = 2048 * h(t) / (h(0) + ... + h(T-1))
   r(t) = floor(g(t) + 0.5)

If the r(t) sum to 2,048 - e with e > 0, the e taps with the largest g(t) - r(t) are increased by one. If e < 0, the
-e taps with the smallest g(t) - r(t) are decreased by one. Ties are taken by the lower t. Every phase then sums to
exactly 2,048. The table is computed in double precision by ``scripts/gen_coeff_rom.py``, which writes
``rtl/coeff_rom.sv`` with the tables for T = 4, 6 and 8. The module selects the table of its TAPS parameter. The
committed table is the reference for verification.

NCO
~~~

The phase of output instant n is::

   theta(n) = ({phase, 6'b0} + sext(freq) * (sym_start_slot + n)) mod 2^32

It is the same for the four antennas of the instant. The pipe computes theta(0) once per pass and adds sext(freq) for
each following instant, which gives the same value. With q = theta[31:30], i = theta[29:22] and the quarter-wave table::

   S[k] = floor(32767 * sin(2 pi (k + 0.5) / 1024) + 0.5),  k = 0 to 255

written by ``scripts/gen_sincos_rom.py`` into ``rtl/sincos_rom.sv``, the cosine and sine are:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - S[255 - i]
     - S[i]
   * - 1
     - -S[i]
     - S[255 - i]
   * - 2
     - -S[255 - i]
     - -S[i]
   * - 3
     - S[i]
     - -S[255 - i]

Derotation
~~~~~~~~~~

::

   outI = sat16((yI * cos + yQ * sin + 16384) >>> 15)
   outQ = sat16((yQ * cos - yI * sin + 16384) >>> 15)

The sums are exact and fit in 32 bits signed.

Output format and order
-----------------------

.. list-table:: fft_data
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - outI
   * - [31:16]
     - outQ
   * - [38:32]
     - peer
   * - [42:39]
     - symbol
   * - [44:43]
     - antenna a
   * - [45]
     - first sample of the pass (n = 0, a = 0)
   * - [46]
     - last sample of the pass (n = 2191, a = 3)
   * - [47]
     - dmrs of the pass request

Samples leave in order n = 0 to 2,191 and, within each n, antennas 0 to 3, which makes 8,768 samples per pass.
Passes leave in the order in which they were accepted and never interleave.

Pass sequence and timing
------------------------

Let A be the cycle in which pass_valid and pass_ready are both high. pass_ready is high only while the pipe is idle,
and it goes low in cycle A + 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - A + 1
     - peer_rd_en high with peer_rd_addr = peer
   * - A + 2
     - word A taken from peer_rd_data
   * - A + 3
     - pass_start_valid high, while base(0) and the partial products of theta(0) are computed
   * - A + 5 to A + T + 3
     - store_rd_req for the T - 1 fill reads, instants base(0) + k, k = 0 to T - 2, one per cycle
   * - A + T + 4
     - store_rd_req for instant base(0) + T - 1 (output instant 0)
   * - A + T + 15
     - fft_valid high with the first sample, when the output FIFO was empty and fft_ready was high

The sequencer decides in each cycle X whether to issue a step, and the issued step enters the pipe at the end of
cycle X. A step that carries a store read (every fill step, and antenna 0 of each instant n, which reads instant
base(n) + T - 1) has store_rd_req high in cycle X + 1. A sample reaches the output FIFO at the end of cycle X + 10 and
is on fft_data in cycle X + 12 if the FIFO was empty. The reads of a running pass therefore come one every four
cycles.

Samples are issued on consecutive cycles as long as credit is available (see below). With fft_ready held high from
the first sample on, the 8,768 samples of a pass leave on 8,768 consecutive cycles, so the throughput figure (cycles
from the first sample to the last, plus one) is 8,768.

The last sample (n = 2,191, a = 3) is issued in cycle L and, with the FIFO empty, is on fft_data in cycle L + 12.
pass_done_valid is high in cycle L + 1 and pass_ready is high again from cycle L + 1. If the next request is accepted in
cycle L + 1, its first sample follows the last sample of the previous pass by T + 4 cycles with fft_ready high, so T + 3
cycles without fft_valid lie between the passes.

After reset pass_ready is low in the first cycle after rst_n rises and high from the second.

Events
------

pass_start_valid is high for one cycle, in cycle A + 3, with entry, peer, symbol and dmrs of the request and the word A
that the pass uses.

pass_done_valid is high for one cycle, in cycle L + 1, with entry, peer, symbol and dmrs of the request and the
overtaken flag. The last store read of the pass is issued in cycle L - 3, so the flag is final. At that time up to 15
samples of the pass have not yet been taken by the FFT. The estimator sees the flag well before the job's first DMRS
element, which the FFT can return only after it has the whole symbol.

Overtake check
--------------

For every store read, of the fill or of an instant, the pipe computes d = (written_count - i) mod 2^32 as a signed
32-bit number, with written_count as seen in the cycle that decides the read (cycle X). The pass is marked overtaken
(sticky until the next pass is accepted) if d >= 4,088 or d <= 0. The first case is an instant that the writer has
overwritten or may overwrite before the read completes. The second is an instant not yet stored, which happens only when
the alignment restarts under a running pass. An overtaken pass still sends all 8,768 samples.

Back-pressure
-------------

The pipe has no stall after the issue point. Every sample issued reaches the output FIFO ten cycles later. The FIFO
holds 14 samples, followed by the output register, which loads from the FIFO when it is empty or when fft_ready is
high. A credit counter counts samples issued and not yet taken by the FFT, and is lowered one cycle after each transfer.
A sample is issued only when the counter is below 15, so the FIFO cannot overflow and no sample is lost or duplicated
under any fft_ready pattern. The counter reaches 13 with fft_ready high and samples issued every cycle, so the credit
limit never slows a pass whose FFT is always ready. Fill reads need no credit.

A stall of fft_ready holds the pass. Store reads stop with the samples that carry them, and the overtake check applies
to each read when it is issued, so a long stall can mark the pass overtaken.

Reset
-----

A core reset abandons the pass in progress. The FIFO, the output register, the credit counter and every valid and
control register are cleared, so fft_valid, store_rd_req, peer_rd_en and both events are low from the first cycle
after the edge at which reset is seen. Data registers keep whatever they hold and are reloaded by the next pass.

Assertions
----------

The RTL carries these properties. They are disabled while rst_n is low.

.. list-table::
   :header-rows: 1

   * - Module
     - Property
     - Meaning
   * - pass_sequencer
     - overtake_flagged
     - a store read issued for instant i while written_count - i >= 4,096 (signed 32-bit) leaves the pass overtaken
   * - pass_sequencer
     - credit_bound
     - the credit counter never exceeds 15
   * - pass_sequencer
     - credit_return
     - no credit is returned without a sample outstanding
   * - output_fifo
     - pass_open
     - no sample reaches the FIFO after the last sample of its pass
   * - output_fifo
     - pass_length
     - a new pass reaches the FIFO only after exactly 8,768 samples of the previous one
   * - output_fifo
     - fifo_overflow
     - no write into a full FIFO without a read in the same cycle
   * - output_fifo
     - consecutive
     - after a sample that is not the last of its pass is taken, fft_valid is high in the next cycle if fft_ready is
       high in it
   * - correction
     - store_return
     - store_rd_valid is high exactly two cycles after each store_rd_req

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - pass_sequencer
     - pass handshake, word A read, theta(0), store reads, overtake flag, sample issue and credits, events
   * - sample_window
     - T instants of 128 bits, shifted by each store result, antenna select (one-hot over the held and the incoming
       word, registered one stage ahead) and the registered taps of the sample
   * - fir_interp
     - coefficient register (two copies), T complex-by-real multiplies in two stages, adder tree, rounding and
       saturation, output register (two copies)
   * - coeff_rom
     - generated coefficient table
   * - nco
     - phase accumulator, quarter-wave lookup (two lookups per instant through one table), quadrant signs and the
       digits of the cosine and sine (two copies)
   * - sincos_rom
     - generated quarter-wave table
   * - derotator
     - four multiplies from digits in two halves, complex sums, rounding and saturation
   * - output_fifo
     - pass tags, sample position (antenna, first and last flags), FIFO of 14 entries, output register

.. list-table:: Pipeline, by the stage that holds a step in the cycles after its issue
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - store_rd_req and store_rd_addr
   * - 2
     - store bank access
   * - 3
     - store result on store_rd_data, shifted into the window at the end of the cycle, and the sample's antenna
       selected from the held or the incoming word into the tap register. For a new pass, the coefficients
   * - 4
     - the two halves of each coefficient product (coefficient bits [5:0] and [12:6]). Antenna 0 starts the NCO
       lookup of its instant
   * - 5
     - products summed in pairs
   * - 6
     - pair sums and the rounding half accumulated
   * - 7
     - scaling and saturation to y
   * - 8
     - the two halves of the four derotator products (cosine and sine digits 0 to 3 and 4 to 7)
   * - 9
     - complex sums with the rounding half
   * - 10
     - scaling, saturation, tags, FIFO write at the end of the cycle

Per-pass values that the stages need (coefficients, NCO start and frequency, peer tags) are loaded into each stage's
own register by the first fill read of the pass as it passes that stage. A new pass therefore never disturbs samples of
the previous pass that are still in the pipe.

Timing at 800 ps
----------------

Release 2.0's layout, timed at 800 ps, fails 370 endpoints of the pipe by up to 89.3 ps (run record "Release 2.0 at
800 ps", sections Failing endpoints and Worst paths of each unit). The worst are the filter products of stage 4, from
the antenna select (-89.3 ps), the derotator products of stage 8, from the NCO's cosine (-86.5 ps), and the pair sums of
stage 5 (-85.9 ps). The structure below shortens the two product stages. No result and no output moves a cycle, so the
block's ports are equal to release 2.0's in every core cycle at both periods.

.. list-table:: Structure for the 800 ps clock
   :header-rows: 1
   :widths: 12 50 38

   * - Stage
     - Registers
     - Effect
   * - 3
     - select_q (eight bits a tap, held or incoming word by antenna) is loaded from read_q[2] and antenna_q[2], and
       taps_q takes the sample's antenna at the end of stage 3
     - the products start from a register, without the select's fan-out (18 loads behind one inverter in release
       2.0's layout) and its AND-OR
   * - 3
     - coef_q in two copies, for the I and the Q products
     - a coefficient bit drives one multiplier instead of two
   * - 5, 6
     - index_q is inverted in place after the first table read
     - the table reads a register in both cycles
   * - 7
     - cosine and sine as radix-4 digits, in two copies, for the products with y_i and those with y_q
     - the recoding leaves the derotator's product stage, and the NCO no longer negates the table value
   * - 7
     - y_i and y_q in two copies, for the cosine and the sine products
     - a bit drives two multipliers instead of four

The NCO's cosine and sine registers hold eight digits d0 to d7 of three bits each (bit 0 one, bit 1 two, bit 2
negative), for the value d0 + 4 d1 + ... + 4^7 d7. For a table value v, digit k is v[2k] + v[2k - 1] - 2 v[2k + 1],
with v[-1] = 0: one is v[2k] xor v[2k - 1], two is set for the patterns 100 and 011 of v[2k + 1 : 2k - 1], and negative
is v[2k + 1], inverted where the quadrant table above gives -v. A zero digit may carry the negative bit. The low
products take digits 0 to 3 and the high products digits 4 to 7, so a low factor lies in -128 to 128, and 256 times the
high product plus the low product is y times the cosine or sine as before. The product registers therefore hold other
values than in release 2.0, while the sums of stage 9 do not change.

The pair sums, the accumulation and the derotator sums keep the adders that synthesis builds from a plain sum. Written
as two levels of carry-save adders and a Kogge-Stone carry, the pair sums held alone to 250 ps missed by 155 to 163 ps,
against 106 to 123 ps for the plain sum, and a Sklansky carry by 115 to 156 ps. The ripple carries in release 2.0's
netlist come from its synthesis at 941 ps, where the sums had room. Splitting the derotator sums into sum and carry
words in stage 9, with the carry added in stage 10, only moved the depth into stage 10 (372 ps against 359 ps held
alone).

Synthesis figures
~~~~~~~~~~~~~~~~~

The figures compare commit b49e504, whose pipe is release 2.0's, with commit f4bfe62. The pipe was synthesized alone
by the block's synthesis script and cell libraries, with a 450 ps clock and 100 ps at every other port, and once for
each register group held alone to 250 ps by a maximum delay under a 1,500 ps clock. Each figure is the synthesis
estimate of the layout at seeds 0, 1 and 2. Between seeds, and after any change of the text, a figure moves by up to
about 60 ps, so only the clear differences count.

.. list-table:: The pipe alone, by how much the estimate misses (ps)
   :header-rows: 1

   * - Paths
     - b49e504
     - f4bfe62
   * - Every path, 450 ps clock
     - 118, 114, 115
     - 50, 51, 53
   * - Filter products (stage 4), held to 250 ps
     - 363, 353, 368
     - 253, 240, 258
   * - Derotator products (stage 8), held to 250 ps
     - 274, 270, 271
     - 228, 287, 224
   * - NCO, held to 250 ps
     - 129, 95, 145
     - 68, 64, 76
   * - Pair sums (stage 5), held to 250 ps
     - 104, 103, 101
     - 113, 126, 124

At seed 0 and 450 ps the pipe alone has 18,094 cells, 2,601 of them registers, and 2,480.7 um2 before, and 19,134
cells, 2,893 registers and 2,664.9 um2 after. The worst path before runs from select_q into the filter products. After,
the filter products from coef_q and the derotator products from the cosine and sine take turns as the worst.

Synthesized with the whole block at 650 ps (``constraints/func.sdc`` with a 650 ps period), the pipe has 14,586 cells,
2,599 registers and 2,145.2 um2 before, and 14,128 cells, 2,891 registers and 2,173.7 um2 after. SLVT falls from 20.4%
to 13.1% of the block's cells. At 650 ps synthesis aims every path at the block's latest, which moved from the output
agc_strobe (-140 ps) to the overtake check, u_deskew.next_count_q to u_sequencer.overtaken_q (-202 ps), so the pipe's
own slack in that run follows the aim and is not a measure of its structure. The pipe's worst path there, timed with
wires by fan-out before repair, went from -340.2 ps (u_nco.cosine[9] to u_derotator.i_cos_high_q[22]) to -275.5 ps
(u_filter.coef_q[72] to u_filter.high_q_q[2][20]).

Synthesized with the whole block at 800 ps, release 2.0's RTL meets the clock by the estimate at seeds 0, 1 and 2, with
only 0, 1 and 2 ps to spare. Commit f4bfe62 misses it by 59, 10 and 95 ps, and the window change alone (commit
5a270aa) by 56, 20 and 4 ps. The latest path of these runs is the output agc_strobe from the reset synchronizer in three
of them, the estimator in two and the filter products in one (f4bfe62 at seed 0, 2.2 ps ahead of agc_strobe). Once the
clock is missed, synthesis aims every path at the latest, so the other units degrade as well. With every endpoint of
the pipe untimed, f4bfe62 meets the clock with 2 ps to spare, and with only the filter, only the derotator or only the
tap register untimed it misses by 37, 26 and 7 ps. The whole-block miss is therefore not traced to one path of the pipe,
and the layout at 800 ps must confirm these changes.
