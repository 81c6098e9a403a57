AGC
===

The AGC (``agc``, instance ``u_agc``) measures the power of each antenna over a window of the AGC symbol of every slot
and moves the four RF gain codes toward a configured level. It sees each instant that the deskew unit produces, keeps
four power sums, turns each sum into a base-2 logarithm in 1/16 units and adds a gain step to each code. The four codes
and the strobe leave the block on the south edge, and each measurement is reported in an AGC_REPORT packet.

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
     - scan enable, to the clock gates
   * - inst_valid
     - in
     - 1
     - an instant is produced in this cycle
   * - inst_data
     - in
     - 128
     - the instant: I of antenna a in [32a+15:32a], Q in [32a+31:32a+16], 16-bit two's complement
   * - slot_ok, slot_instant
     - in
     - 1, 15
     - slot timer running, and the instant's index in the slot
   * - cfg
     - in
     - config_t
     - agc_enable, agc_measure_only and agc_target are used
   * - cfg_gain_wr, cfg_gain
     - in
     - 1, 32
     - write of the AGC_GAIN register, code a in cfg_gain[8a+7:8a]
   * - gain
     - out
     - 4 x 8
     - gain code of antenna a, unsigned
   * - strobe
     - out
     - 1
     - high for one cycle, in the first cycle that shows new codes
   * - report_valid, report
     - out
     - 1, agc_report_t
     - AGC_REPORT payload, valid for one cycle

Measurement
-----------

The window is slot instants 176 to 1199, the first 1,024 instants after the prefix of symbol 0. Let ok be
slot_ok AND cfg.agc_enable in the current cycle.

* An instant with slot_instant = 176, produced in a cycle in which ok is high, opens the window and is the first
  instant of a new measurement. Sums left from an earlier window are discarded.
* While the window is open, every instant produced in a cycle in which ok is high is added to the sums.
* The instant with slot_instant = 1199 is the last one added. It closes the window and starts the computation below.
* The window closes without a result in any cycle in which ok is low. The measurement is then abandoned, no code
  changes and no report is sent. The next window opens at slot instant 176 of a later slot.

Once instant 1199 has been added, the computation completes whatever slot_ok and cfg.agc_enable do afterwards. For each
antenna a the power sum is

  P[a] = sum over the window of (I^2 + Q^2)

as an unsigned 43-bit integer. The largest possible value is 1,024 x 2^31 = 2^41.

Level
~~~~~

The level is L[a] = 16 m + f, where m is the index of the highest set bit of P[a] and f is the four bits below it,
with bits below bit 0 taken as zero. In other words f = floor(P[a] x 16 / 2^m) - 16. P[a] = 0 gives L[a] = 0, as does
P[a] = 1. L is a piecewise-linear approximation of 16 log2(P) that is exact at powers of two. Its range is 0 to 687,
and it is reported as a 10-bit unsigned value.

Gain step
~~~~~~~~~

All arithmetic is two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - err[a]
     - cfg.agc_target - L[a], with the target read as unsigned
     - 11-bit signed
   * - step[a]
     - (3 err[a] + 4) >>> 3, an arithmetic shift (rounds toward minus infinity after adding 4)
     - 10-bit signed, -258 to 384
   * - new code
     - gain[a] + step[a], clamped to 0 when negative and to 255 when above 255
     - 8-bit unsigned

One code step is 0.5 dB and one unit of L is 3.01/16 dB, hence the factor 3/8. A code rises when the measured level is
below the target.

Timing of a measurement
~~~~~~~~~~~~~~~~~~~~~~~

The instant is registered in the cycle it is produced and its four antennas pass the squarers in the next four cycles,
one antenna per cycle, so the AGC takes at most one instant every four cycles. Let instant 1199 be produced in cycle t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - instant 1199 is taken
   * - t + 3 to t + 6
     - P[0] to P[3] receive their last term, one antenna per cycle
   * - t + 8 to t + 11
     - L[a] of antenna a is formed in cycle t + 8 + a, and cfg.agc_target is read in that cycle
   * - t + 12
     - the last step is formed. The result is ready from cycle t + 13 on
   * - t + 14
     - the new codes appear, with strobe and report_valid high, when no AGC_GAIN write is pending (see below). In
       measure-only mode report_valid alone is high

Gain codes and the strobe
-------------------------

The four codes always change together, and strobe is high in exactly the first cycle that shows the new codes. Two
kinds of load change the codes: an AGC_GAIN write, which sets the codes to cfg_gain, and a measurement result, which
sets each code to its new code above. Codes never change in two consecutive cycles, so that every change has its own
one-cycle strobe. These rules hold outside a core reset (section Reset).

A cycle in which strobe is low is a load cycle. The rules per cycle are:

1. cfg_gain_wr high in cycle c stores cfg_gain as the pending write at the end of cycle c. A pending write that has not
   been loaded yet is replaced, and its value never reaches the codes.
2. In a load cycle with a write pending (from an earlier cycle), the pending value is loaded. Otherwise, in a load
   cycle with a measurement result ready, the result is loaded: each new code is formed from the codes of that cycle
   and the stored step.
3. A load at the end of cycle d makes the codes change and strobe go high in cycle d + 1. A measurement load also
   raises report_valid in cycle d + 1.

So an AGC_GAIN write in cycle c changes the codes in cycle c + 2, or in cycle c + 3 when strobe is high in cycle c + 1.
When a write and a measurement result are both waiting, the write is loaded first and the result is loaded two cycles
later, with its step added to the written codes. A write in the same cycle as a load is not lost: it becomes the
pending write and is loaded in the second cycle after.

A measurement result that has not been loaded when the next one is ready is replaced by it.

Measure-only mode
-----------------

CTRL bit 2 (cfg.agc_measure_only) lets the L1 controller read the levels of every slot while it sets the codes
itself. The bit resets to 0, and with it at 0 the AGC works as described above, cycle for cycle as in release 1.0.
A CTRL write sets it in the same cycle as agc_enable and pass_enable.

The measurement, its window and its timing do not depend on the bit. A result is taken exactly in the load cycle
in which it would be loaded at 0, that is a cycle with strobe low, no write pending and a result ready. The bit is
read in that cycle alone, and its value there decides what the result does:

.. list-table::
   :header-rows: 1

   * - Load cycle d
     - CTRL[2] in cycle d
     - Codes in cycle d + 1
     - strobe in d + 1
     - report_valid in d + 1
   * - a write pending
     - 0 or 1
     - the pending value
     - high
     - low
   * - no write pending, a result ready
     - 0
     - the new codes of the result
     - high
     - high
   * - no write pending, a result ready
     - 1
     - unchanged
     - low
     - high
   * - neither
     - 0 or 1
     - unchanged
     - low
     - low

A result taken with the bit set is consumed like a loaded one. Its report carries the levels of the measurement and,
in report.codes, the codes shown in cycle d + 1, which are the codes that stand. AGC_GAIN writes follow rules 1 to 3
whatever the bit.

Because no strobe follows such a take, cycle d + 1 is a load cycle. A write whose cfg_gain_wr is high in cycle d
is therefore loaded in cycle d + 1, and its codes and strobe appear in cycle d + 2, one cycle earlier than after a
result that loads codes. The report of cycle d + 1 still shows the codes from before the write. Codes never change in
two consecutive cycles in this case either, since the take itself changes nothing.

The register holds a CTRL value from the second cycle after its CONFIG word is transferred on pkt_in
(:doc:`packets`, section Input timing). For a take in cycle d the bit therefore has the value of the last CTRL word
transferred in cycle d - 2 or earlier. A CTRL word transferred in cycle d - 1 changes the register at the edge that
ends cycle d and counts only for later takes. It follows that:

* The bit may change while a window is open or while a result waits. Only the value held in the load cycle counts,
  so setting the bit during the window of a slot keeps that slot's result out of the codes, and clearing it lets the
  result load, also when the result has waited behind a write.
* A result that waits behind a pending write is taken in the second cycle after the write's load, as at 0. With the
  bit set it loads nothing and raises no strobe, and its report carries the codes that the write loaded.
* With agc_enable at 0 no window opens, whatever bit 2 holds, so there is no result and no report. Writes load as
  usual. A result whose last instant was added before agc_enable fell is still taken, under the bit's value in its
  load cycle.
* A core reset clears the bit together with the rest of CTRL.

Report
------

report_valid is high for one cycle, in the cycle after the load cycle in which a result is taken. With CTRL[2] at 0
that is the cycle in which the codes of the measurement appear. The payload is held in registers and stays valid in
that cycle.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - report.codes[a]
     - the code of antenna a as shown in that cycle
   * - report.level[a]
     - L[a] of the measurement, 10 bits

The report unit puts the codes in word 0 [31:0] and each level, zero-extended to 16 bits, in word 1 [16a+15:16a].
An AGC_GAIN write sends no report.

Structure at 800 ps
-------------------

The squarers read bits [31:0] of the instant register (sample_q). The register loads the instant in the cycle in which
it is taken and rotates by 32 bits in every later cycle in which s0_valid_q is high, so antenna a is in bits [31:0] in
the cycle in which s0_antenna_q is a. After the fourth antenna the register holds the instant as loaded. No antenna
select sits in front of the multipliers.

The second squarer stage adds the six partial products in a carry-save tree of four rows and a parallel-prefix adder.
s2_power_q is 0 in every cycle in which s2_valid_q is low, because the pipe's clock gate stays open for the cycle after
the last antenna and the stage then loads 0. The accumulator therefore adds s2_power_q without a select, through the
same prefix adder.

The codes and the strobe reach the ports through their own registers, gain_q and strobe_q. They are clocked by the
ungated core clock and enabled by the gain clock gate's enable, so they load the same values in the same cycles as
codes_q and loaded_q behind the gate. codes_q feeds the code adder and the report, loaded_q the load rules, and the
port registers drive the ports alone, so the layout can place them at the south pins.

Synthesis at a 650 ps core clock, with every unit but the AGC left untimed so that the AGC's own worst path sets the
aim (a scratch copy of the func constraints), gives:

.. list-table:: AGC at 650 ps in synthesis, release 2.0 RTL (a6959f8) and commit 7d42333
   :header-rows: 1

   * - Figure
     - Release 2.0
     - 7d42333
   * - Worst AGC path, before repair (ps)
     - -153.9, s0_antenna_q to s1_q_hl_q
     - -39.8, sample_q to s1_q_hl_q
   * - Worst AGC path, layout estimate (ps)
     - +19.5
     - +29.7
   * - Cells, area of u_agc (um2)
     - 2,914, 405.5
     - 3,092, 433.9

The estimate meets 650 ps in both, since synthesis sizes the path to the gain outputs' aim. The timing before repair
shows the logic depth. Synthesis times ideal clocks and does not place, so the gain of the port registers shows only
in the layout.

Reset
-----

Reset sets the codes to 0, strobe and report_valid low, closes the window and discards a pending write and a ready
result. In the first cycle of a core reset the codes still show a load made at the edge at which the reset began, with
agc_strobe low, and they are 0 from the next cycle. The first AGC_GAIN write may come in the first cycle after reset
ends.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - strobe_pulse
     - strobe is never high in two consecutive cycles
   * - instant_spacing
     - no instant is taken while the previous one is still being fed to the squarers
