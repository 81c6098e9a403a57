Estimator
=========

The estimator (``estimator``, instance ``u_est``) turns the DMRS elements that the FFT
returns for each DMRS pass into a timing error and a frequency error, runs them through
the peer's loop filters and writes the peer's new state into the peer-state macros. It
also writes the first state of a peer when the schedule starts it. Every job ends with
exactly one ``update_done`` and, for DMRS jobs, one PEER_REPORT.

The unit runs on the core clock with the synchronous core reset. All arithmetic below is
two's complement integer arithmetic and is exact unless a rounding or saturation step is
named. ``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
``sat_W(v)`` limits ``v`` to the range of a ``W``-bit signed number.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``dmrs_valid``, ``dmrs_data``
     - in
     - 1, 64
     - DMRS element stream straight from the block port, registered in the unit
   * - ``job_valid``, ``job``, ``job_ready``
     - in, in, out
     - 1, ``est_job_t``, 1
     - job push from the scheduler at DMRS pass issue
   * - ``pass_start_valid``, ``pass_start``
     - in
     - 1, ``pass_start_t``
     - word A that a pass read, from the correction pipe
   * - ``pass_done_valid``, ``pass_done``
     - in
     - 1, ``pass_done_t``
     - end of a pass and its overtaken flag
   * - ``start_valid``, ``start``, ``start_ready``
     - in, in, out
     - 1, ``peer_start_t``, 1
     - peer start from the scheduler
   * - ``a_wr_en``, ``a_wr_addr``, ``a_wr_data``
     - out
     - 1, 7, 64
     - word A write
   * - ``b_rd_en``, ``b_rd_addr``, ``b_rd_data``
     - out, out, in
     - 1, 7, 64
     - word B read, data valid the cycle after ``b_rd_en``
   * - ``b_wr_en``, ``b_wr_addr``, ``b_wr_data``
     - out
     - 1, 7, 64
     - word B write
   * - ``cfg``
     - in
     - ``config_t``
     - loop gains KPT, KIT, KPF and KIF
   * - ``update_done_valid``, ``update_done_peer``
     - out
     - 1, 7
     - clears the peer's pending flag in the scheduler
   * - ``report_valid``, ``report``
     - out
     - 1, ``peer_report_t``
     - one-cycle PEER_REPORT request to the report queue
   * - ``test_en``
     - in
     - 1
     - scan enable, to the unit's clock gates

``dmrs_in_ready`` is not an estimator port. It is the core reset alone, so the FFT never
waits on the estimator and every element that is valid out of reset is taken.

Job queue
---------

The job queue holds up to four jobs in push order. A job is pushed in a cycle in which
``job_valid`` and ``job_ready`` are both high, and it is held from then until the end of
the cycle in which its ``update_done_valid`` is high. Jobs are released in push order.
``job_ready`` is low exactly while four jobs are held. The fields kept from ``est_job_t`` are entry, peer, symbol, c_init,
m0, k_centre, first_dmrs, prev_symbol, next_sym_start and slot_tag. ``n_re`` is not
used, because the job's end is given by the element tags.

Pass events complete the held jobs in order:

* A ``pass_start`` event with ``dmrs = 1`` belongs to the oldest held job that has not yet
  had one. It records the event's word A as the job's old word A, and its delay
  ``D_now = int_offset*32 + frac`` (14-bit signed, 1/32 instant).
* A ``pass_done`` event with ``dmrs = 1`` belongs to the oldest held job that has not yet
  had one. It records ``overtaken`` as the job's bad flag.
* Events with ``dmrs = 0`` are ignored.

Both events of a job must come at least one cycle after the job's push, and both before
its first element. The correction pipe and the scheduler guarantee this, and assertions
check it.

The head job is the oldest held job whose last element has not yet been accepted.
Elements are matched against the head job only.

DMRS sequence
-------------

The reference is the PSSCH DMRS of 3GPP TS 38.211, section 5.2.1 (pseudo-random sequence)
and section 8.4.1.1. With ``x1(0) = 1``, ``x1(n) = 0`` for ``n = 1..30``,
``x2(n) = c_init[n]`` for ``n = 0..30``, ``x1(n+31) = x1(n+3) xor x1(n)``,
``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)`` and ``Nc = 1600``:

``c(i) = x1(i + Nc) xor x2(i + Nc)``

``r(m) = (1 - 2*c(2*(m0 + m))) + j*(1 - 2*c(2*(m0 + m) + 1))``

``r`` is not normalised, so ``rI`` and ``rQ`` are each +1 or -1. ``m`` counts the job's
resource elements from 0, and ``m0`` is the sequence index of the first element that the
FFT delivers.

After a push, a sequence preparer advances a copy of the two registers by ``1600 + 2*m0``
steps and stores the result with the job. It takes the jobs in push order and advances
eight steps per cycle while eight or more remain, then two, so one preparation takes at
most 1,226 cycles. Jobs are pushed at least one pass (8,768 cycles) apart, and a job's
first element cannot arrive before its pass has ended, so the preparation is always
finished in time. An assertion checks this when the job's first element is accepted.

Elements
--------

``dmrs_data`` carries I in [15:0], Q in [31:16] and the tag in [63:32]. The unit uses the
tag's peer [6:0], symbol [10:7], antenna [12:11], first [13] and last [14]. The FFT
returns a job's elements in rising ``m`` and, for each ``m``, antennas 0 to 3. The first
element carries the first tag and the last element the last tag. The element
register at the port is loaded in every cycle, so an element is seen one cycle after it is
valid at the port.

An element is accepted when a head job exists and the tag's peer and symbol equal the head
job's. Any other valid element is dropped. A dropped element that finds a head job adds one
to that job's drop count (saturating at 255), which goes into word B. A dropped element
with no head job is not counted. Dropped elements are not visible at the block's ports.

For an accepted element with antenna ``a``:

1. The sequence state is the job's prepared state if the element has the first tag, and
   the running state otherwise. ``rI`` and ``rQ`` are taken from the state's first two
   sequence values (``c(2*(m0+m))`` and ``c(2*(m0+m)+1)``). After an element with
   ``a = 3`` the running state is the used state advanced by two steps, otherwise it is
   the used state.
2. The correlation is ``Z = Y * conj(r)``, computed exactly as 18-bit signed values:

   ``ZI = yI*rI + yQ*rQ``, ``ZQ = yQ*rI - yI*rQ``.
3. An element with the first tag starts new sums. It clears ``C``, ``S_t``, ``S_f`` and the
   previous-element flags of all four antennas before it is added.
4. ``C[a] += Z`` (30-bit signed, exact).
5. If antenna ``a`` already had an accepted element in this job,
   ``S_t += Z * conj(Zp[a])`` with ``Zp[a]`` that element's ``Z``. Then ``Zp[a] = Z``.
6. ``S_f += Z * conj(P[e][a])``, with ``e`` the job's schedule entry and ``P`` the stored
   sums of section `Stored DMRS sums`_. ``S_f`` is formed for every job and used only when
   the frequency update applies.
7. An element with the last tag ends the job. The next held job becomes the head job from
   the next element on.

``S_t`` and ``S_f`` are 48-bit signed complex sums and never overflow for
``n_re <= 1638``. The multiplications are exact, for example the real part of
``Z * conj(W)`` is ``ZI*WI + ZQ*WQ`` and the imaginary part is ``ZQ*WI - ZI*WQ``.

With the FFT defined as ``X(k) = sum_n x(n) exp(-j 2 pi k n / 2048)`` and ``m`` rising with
subcarrier (comb 2, so adjacent elements are two subcarriers apart), a signal that arrives
``tau`` instants late gives ``angle(S_t) = -tau / 1024`` turn.

Normalisation
-------------

A set of signed values of width ``W`` is normalised to ``B`` bits with one shift for the
whole set. For each value ``v``, ``d(v)[i] = v[i] xor v[i+1]`` for ``i = 0..W-2``, and
``D`` is the bitwise OR of ``d(v)`` over the set. The shift is ``n = W - 1`` when ``D`` is
zero, otherwise ``n = W - 2 - h`` with ``h`` the index of the highest set bit of ``D``. Each
value becomes bits ``[W-1:W-B]`` of ``v << n`` (``v << n`` is taken modulo ``2^W``), that
is ``floor(v * 2^n / 2^(W-B))``. The largest magnitude of the set then lies in
``[2^(B-2), 2^(B-1)]``.

=================  ==========  ==========  ================================  =============
Set                ``W``       Out bits    Normalised values                 Shift
=================  ==========  ==========  ================================  =============
``C[0..3]``        30          12          I and Q of the four antennas      ``n_c``, 0..29
``S_t``            48          16          I and Q                           ``n_t``, 0..47
``S_f``            48          16          I and Q                           ``n_f``, 0..47
=================  ==========  ==========  ================================  =============

Stored DMRS sums
----------------

The unit keeps one record per schedule entry (four records). Each holds a valid bit, the
peer, the symbol, the slot tag, the delay ``D``, the frequency ``F`` and the phase offset
of the word A that the job's pass read, and the normalised ``C`` of its four antennas
(12-bit I and Q each), which is ``P[e][0..3]``. At the end of
every job (cycle 3 below) a job that was not overtaken writes its entry's record with its
own values, and an overtaken job clears the record's valid bit. A job that is bad only
because it ended late (section `Back end`_) still writes its record. Reset clears every
valid bit.

The frequency update applies to a good job when all of these hold:

* ``first_dmrs = 0``;
* the record of the job's entry is valid;
* the record's peer, slot tag and symbol equal the job's peer, slot tag and prev_symbol;
* ``symbol > prev_symbol``;
* ``S_f`` is not zero.

The first four are taken from the record as it stands in the job's cycle 2, before the job
writes its own record.

CORDIC
------

One vectoring CORDIC is shared by ``S_f`` and ``S_t``. Its input is a normalised pair
``(x0, y0)`` (16-bit signed) and a start angle ``z0`` in units of ``2^-18`` turn (18 bits,
modulo ``2^18``). ``x`` and ``y`` are 19-bit signed inside.

1. Fold: if ``x0 < 0`` then ``x = -x0``, ``y = -y0``, ``z = z0 + 2^17``, otherwise
   ``x = x0``, ``y = y0``, ``z = z0``.
2. For ``i = 0..14``: if ``y >= 0`` then ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
   ``z' = z + A[i]``, otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
   ``z' = z - A[i]``. Both shifts use the values before the iteration.
3. The angle is bits [17:2] of ``z + 2`` (modulo ``2^18``), a 16-bit signed angle in
   ``2^-16`` turn. The magnitude ``x`` is about 1.6468 times the input magnitude and is
   below ``2^17``.

``A[i] = round(2^18 * atan(2^-i) / (2 pi))`` is generated by
``scripts/gen_estimator_roms.py``:

========  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==
``i``     0      1      2      3     4     5     6    7    8    9   10  11  12  13  14
``A[i]``  32768  19344  10221  5188  2604  1303  652  326  163  81  41  20  10  5   3
========  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==

For ``S_t`` the start angle is 0, which gives the timing angle ``angle_t``. For ``S_f`` it
is

``z_f = (nco[32:15] - 4 * corr) mod 2^18``

so that the result ``angle_f`` is the corrected frequency angle. The two terms take out of
``S_f`` what the two passes' words A put into it, so that the job measures the error of
the word A that its own pass read:

``corr = (k_centre * (D_now - D_prev)) mod 2^16``

``nco = ((phase_now - phase_prev) << 7) + (F_now - F_prev) * w(prev_symbol) + 2^14``,
modulo ``2^33``

``D_now``, ``F_now`` and ``phase_now`` are the job's old word A (its pass's), and
``D_prev``, ``F_prev`` and ``phase_prev`` the record's. ``phase_now - phase_prev`` is taken
modulo ``2^26`` and ``F_now - F_prev`` is 25-bit signed. ``w(k) = 2 * sym_start(k) + 2335``
is twice the centre ``c(k) = sym_start(k) + 144 + 1023.5`` of symbol ``k``'s FFT window,
in instants from the slot start, with ``sym_start`` as in the scheduler. The update
applies only with ``prev_symbol`` from 1 to 11 (passes are of symbols 1 to 12), where
``w(k) = 4384 * k + 2399``:

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
``k``   1      2      3      4      5      6      7      8      9      10     11
``w``   6783   11167  15551  19935  24319  28703  33087  37471  41855  46239  50623
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

A window that moves later by ``delta`` instants turns subcarrier
``k`` by ``k * delta / 2048`` turn, which for ``k = k_centre`` is exactly
``k_centre * (D_now - D_prev)`` in ``2^-16`` turn. Subtracting it keeps a timing step
between the two DMRS symbols out of the frequency estimate (a one-instant step with the
allocation centred on subcarrier +500 would otherwise read as about 980 Hz for symbols
seven apart). The NCO phase of a pass at
slot instant ``n`` is ``(phase << 6) + F * n`` in ``2^-32`` turn (:doc:`correction`, NCO),
and ``nco`` (before its rounding term ``2^14``) is the phase of the job's pass minus that
of the record's pass at ``c(prev_symbol)``, in ``2^-33`` turn. Adding it gives the phase
that the earlier symbol's elements would have had through the job's own word A, so that
an update of ``F`` and of the phase offset between the two passes (section `Frequency
loop`_) is not read again as frequency error. ``nco[32:15]`` is that difference rounded to
``2^-18`` turn.

A zero sum has no angle: the vectoring CORDIC gives a zero pair an angle that depends
only on its direction rule. A job whose ``S_t`` is zero (``n_t = 47`` with both normalised
values 0; for example one resource element, whose elements have no neighbour) therefore
has ``angle_t = 0`` and no timing update (section `Timing loop`_), and a job whose ``S_f``
is zero has no frequency update (section `Stored DMRS sums`_). A sum is zero exactly when
its I and Q are both 0.

The reported magnitude of a sum is a 16-bit value ``{n[5:0], x[16:7]}`` with ``n`` its
normalisation shift and ``x`` the CORDIC magnitude, so that
``|S| ~ x[16:7] * 2^(39 - n) / 1.6468``.

Timing loop
-----------

``ET = -angle_t`` (17-bit signed, 1/64 instant). The timing update applies to a good job
whose ``S_t`` is not zero. Gains are 4-bit fields of LOOP_GAINS, and
a field of zero turns its term off. A field ``K`` from 1 to 15 gives a gain of
``2^(1-K)``.

``p_t = (ET << 12) >>> KPT`` when ``KPT != 0``, else 0.

``inc_t = (ET << 12) >>> KIT`` when ``KIT != 0``, else 0.

``IT' = sat_24(IT + inc_t)``

``U_t = p_t + IT'`` when ``KIT != 0``, else ``p_t``.

``step_t = (U_t + 2048) >>> 12``

``D_new = min(max(D_now + step_t, -4096), 4096)``

When the timing update does not apply, ``D_new = D_now`` and ``IT' = IT``. ``IT`` is in units of ``2^-17`` instant, and ``D`` in 1/32 instant. With ``KPT = 1`` the
proportional term removes the whole measured error. The new word A has
``int_offset = D_new[13:5]`` and ``frac = D_new[4:0]``, so the delay stays within -128 to
+128 instants. Both loops use LOOP_GAINS as it stood in the job's cycle 15, because the estimator registers the configuration once more on arrival.

Frequency loop
--------------

When the frequency update applies, with ``delta = symbol - prev_symbol`` and
``R(delta) = round(2^32 / (delta * 2192))``:

``E_F = angle_f * R(delta)`` (37-bit signed, ``2^-16`` of the freq unit)

``p_f = E_F >>> (KPF + 7)`` when ``KPF != 0``, else 0.

``inc_f = E_F >>> (KIF + 7)`` when ``KIF != 0``, else 0.

``IF' = sat_24(IF + inc_f)``

``U_f = p_f + IF'`` when ``KIF != 0``, else ``p_f``.

``step_f = (U_f + 128) >>> 8``

``F_new = sat_24(F_old + step_f)``

``IF`` is in units of ``2^-8`` of the freq unit (``2^-32`` cycle per instant). When the
update does not apply, ``F_new = F_old`` and ``IF' = IF``, and ``delta`` and ``R`` are not
used. ``R`` comes from a ROM generated
by ``scripts/gen_estimator_roms.py``:

==========  =======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
``delta``   1        2       3       4       5       6       7       8       9       10      11
``R``       1959383  979691  653128  489846  391877  326564  279912  244923  217709  195938  178126
==========  =======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The phase offset is moved so that the NCO phase is continuous at the first instant of the
peer's next pass, ``N = next_sym_start``:

``phase_new = bits [31:6] of ((phase_old << 6) + (F_old - F_new) * N + 32)``, modulo
``2^32`` before the bit selection.

This equals ``phase_old`` when the frequency does not change.

Word B
------

========  ==============  ==================================================================
Bits      Field           Meaning
========  ==============  ==================================================================
[63:40]   ``IT``          timing integrator, signed, ``2^-17`` instant
[39:16]   ``IF``          frequency integrator, signed, ``2^-8`` of the freq unit
[15:8]    ``dmrs_count``  good jobs since the peer was started, saturating at 255
[7:0]     ``drop_count``  elements dropped while the peer's job was the head job,
                          saturating at 255
========  ==============  ==================================================================

A good job writes ``IT'``, ``IF'``, ``dmrs_count + 1`` and ``drop_count`` plus its own drop
count, each saturating. A peer start writes zero. Word B is read only by the estimator and
is not visible at the block's ports.

Back end
--------

The back end turns the sums of one job at a time into the update. It takes a job in the
job's cycle 4 when the job is then the oldest held job, which is the normal case. A job
that is not the oldest held job in its cycle 4, because the job ahead of it has not yet
been released, is late. That happens only when its last element comes fewer than 19
cycles after the last element of the job ahead, so a job of five or more resource
elements (20 elements) is never late. A late job is bad, and its update is made without
the back end.

Updates and reports
-------------------

A good job writes word B at its peer's address in its cycle 18, and word A
``{D_new, F_new, phase_new}`` in its cycle 22, in which it also raises
``update_done_valid`` with its peer and ``report_valid``. A job that was overtaken runs
through the back end in the same way, but reads and writes no word. A late job writes no
word. Its ``update_done_valid`` and ``report_valid`` come two cycles after those of the
job ahead of it.

========================  ==============================  =============================
Report field              Good job                        Bad job
========================  ==============================  =============================
slot_tag, peer, symbol    the job's                       the job's
bad                       0                               1
freq_updated              1 when the update applied       0
word_a                    new word A                      old word A
timing_angle              ``angle_t``, or 0               0
freq_angle                ``angle_f``, or 0               0
timing_mag                ``{n_t, x_t[16:7]}``            0
freq_mag                  ``{n_f, x_f[16:7]}``, or 0      0
========================  ==============================  =============================

The frequency fields are 0 when the frequency update does not apply, and
``timing_angle`` is 0 when ``S_t`` is zero. ``freq_angle`` is ``angle_f`` with both
corrections of section `CORDIC`_. ``timing_mag`` of a zero ``S_t`` is ``0xbc00``
(``n_t = 47``, magnitude 0).

Peer start
----------

A start is taken in a cycle in which ``start_valid`` and ``start_ready`` are both high. In
the next cycle the unit writes the start's word A to word A and zero to word B at the
start's peer and raises ``update_done_valid``. There is no report. ``start_ready`` is low
in a cycle in which the back end's job is in its cycle 17 or 21, or a late job's update is
being loaded, so that a start never meets another write.

Cycle timing
------------

Cycle 0 is the first cycle in which a job's last element is valid at ``dmrs_in``. The
element pipeline runs without stalls, and the back end follows it:

=======  =============================================================================
Cycle    Step
=======  =============================================================================
1        element register, acceptance, sequence, ``Z``
2        first half of the multiplies, ``C`` sums, record check, ``D_now - D_prev``,
         ``F_now - F_prev`` and ``phase_now - phase_prev``
3        second half of the multiplies, ``S_t`` and ``S_f`` sums, ``C`` normalised and
         the record written, ``corr``, the two halves of ``(F_now - F_prev) * w``
4        back end takes the job, ``S_t`` and ``S_f`` normalised and checked for zero,
         ``z_f``
5 to 13  CORDIC on ``S_f`` (fold and iteration 0, then two iterations a cycle)
6 to 14  CORDIC on ``S_t``, one cycle behind
15       ``b_rd_en`` for the job's peer
14, 15   ``E_F``
16       gain shifts of both loops
17       integrators and counters
18       word B write, ``step_t`` and ``step_f``
19       ``D_new`` and ``F_new``
20, 21   ``(F_old - F_new) * N`` and ``phase_new``
22       ``a_wr_en``, ``update_done_valid`` and ``report_valid``
=======  =============================================================================

The write of word A therefore comes 22 cycles after cycle 0, within the specification's
limit of 26 cycles.

Structure for the 800 ps clock
------------------------------

The cycle timing above holds at both core periods, 800 and 941 ps. For the 800 ps clock,
some logic sits in another stage than the step table suggests, a few selects are driven
by register copies and the longest sums use Kogge-Stone carries. None of this moves a
result or an output by a cycle.

=================  =====================================================================
Place              Structure
=================  =====================================================================
Cycle 2            ``k_centre`` of the element's job is selected beside
                   ``D_now - D_prev`` and registered (``k_centre3``), so cycle 3
                   holds only the multiply into ``correction4``.
Cycle 15           ``freq_error16``, the sum of the two halves of ``E_F``, uses
                   Kogge-Stone carries over its 38 bits.
CORDIC stages      Each stage's shift selects take two register copies of the
                   previous stage's pass flag (``next_pass_x`` and ``next_pass_y``),
                   one for each 19-bit operand. Both add-subtracts of a stage use
                   Kogge-Stone carries.
CORDIC stage 1     The fourth stage's x and y registers take the fold output in every
                   cycle in which they do not loop back, so stage 1 reads them with
                   no select. The copies of the fourth stage hold ``loop_back``.
Entry clock gates  The job gate of entry ``i`` is enabled by ``job_valid``,
                   ``push_free`` and bit ``i`` of ``push_onehot``. The state gate is
                   also enabled by ``prep_done`` with bit ``i`` of ``prep_onehot``.
                   Apart from ``job_valid``, every term comes from a flop.
=================  =====================================================================

``k_centre3`` equals the value that cycle 3 selected before, because an entry is never
loaded while its job is held.

The entry gates take registered decodes of the queue's state:

==================  ==================================================================
Register            Copy of
==================  ==================================================================
``push_onehot``     ``1 << push_ptr``, rotated on each push
``prep_onehot``     ``1 << prep_ptr``, rotated on each ``prep_done``
``push_free``       ``!held[push_ptr]``, loaded with the next cycle's value. It drives
                    ``job_ready``.
``remaining_zero``  ``remaining == 0`` in the sequence preparer, loaded with
                    ``remaining``. The preparer's ``done`` is ``busy && remaining_zero``.
==================  ==================================================================

Every gated register therefore loads in the same cycles as with the decodes in the
gated cycle. The copies duplicate queue state, so the peer bypass proof
(:doc:`../verification`, Formal proof) asserts that each copy equals its source.
Without these assertions its induction does not close, because a start state may hold
a copy that differs from its source and then load an entry that is still held.

The table compares ``make synth`` at 800 ps on the RTL of commit 6acb6b4 and on the
registered decodes, with timing before repair. In both runs the latest enable of every
entry gate starts at the scheduler's ``pass_req`` register behind ``job_valid``, so the
state gates gain nothing there. The change removes ``push_ptr``, ``prep_ptr``, ``held``
and ``remaining`` from every gate enable, which the release 2.0 layout at 800 ps found
late at the state gates (``push_ptr[0]``).

=============================================  ===============  ===============
Figure                                         6acb6b4          Registered
=============================================  ===============  ===============
Worst job gate enable slack                    +23.1 ps         +46.3 ps
Worst state gate enable slack                  +25.8 ps         +24.5 ps
Worst enable slack from a queue register       +321.9 ps        +316.2 ps
``u_est`` cells                                23,310           23,552
``u_est`` area (um2)                           3,366.1          3,405.1
``u_est`` flops                                3,873            3,883
Whole design cells                             63,424           63,816
SLVT share, whole design                       12.6%            12.0%
Whole design, by the layout estimate           met, 3 ps spare  met, 1 ps spare
=============================================  ===============  ===============

The queue register of the third row is ``push_ptr[0]`` before the change and
``push_free`` after it.

Synthesis at 650 ps
~~~~~~~~~~~~~~~~~~~

The figures below come from ``make synth`` on the RTL of release 2.0 (commit a6959f8)
and of commit 42b220c, with a copy of ``constraints/func.sdc`` at a core period of
650 ps. Layout estimates are the synthesis' own, with wires, clock tree and port
buffers. "Path alone" repeats the run with every endpoint outside the named registers
declared false and a period of 500 ps, so that synthesis works on that path alone.
"Before repair" is the path at ideal clocks without the buffers that synthesis leaves
to the layout.

=====================================  ===============  ===============
Figure                                 Release 2.0      42b220c
=====================================  ===============  ===============
``u_est`` cells                        22,735           23,956
``u_est`` area (um2)                   3,356.6          3,467.5
``u_est`` flops                        3,891            3,873
SLVT share, whole design               20.4%            19.0%
Worst ``u_est`` path, layout estimate  -136.6 ps        -119.6 ps
CORDIC, path alone (500 ps)            -104.7 ps        -80.1 ps
``correction4``, path alone (500 ps)   -90.5 ps         +3.8 ps
``freq_error16``, before repair        -139.5 ps        -69.7 ps
=====================================  ===============  ===============

The worst ``u_est`` path at 650 ps runs from ``record2_q`` into ``u_freq.imag_high_q``
in release 2.0 and from ``z2_i`` into ``u_slope.imag_high_q`` after the change.
Both multipliers are as in release 2.0. At 800 ps the whole design meets by the layout
estimate in both cases, with ``u_est`` at 23,175 and 23,201 cells (3,360.1 and
3,375.9 um2) and SLVT at 15.4% and 14.9% of all cells. The latest path there is the
CORDIC's in release 2.0 and the multiply into ``u_freq.real_low_q`` after the change.

These figures move with any change of the netlist. When the clock is out of reach,
synthesis works each path only as far as the worst one, so a unit's figures shift by
tens of picoseconds between runs that differ elsewhere. With only the estimator's
endpoints timed at 650 ps, the worst path was -27.2 ps for release 2.0 (the multiply
into ``error_low15``) and -104.7 ps for 42b220c (``next_pass_y[2]`` into
``u_cordic.stage_x[3]``), while with the CORDIC's endpoints alone timed at 500 ps its
worst path arrives at 533.1 ps against 557.0 ps for release 2.0. The CORDIC's structure
is therefore to be judged again on the first placement at 800 ps.

Assertions
----------

The RTL checks these rules with concurrent assertions:

* a job taken by the back end writes word A (unless overtaken) and raises
  ``update_done_valid`` in its cycle 22, within the 26 cycles allowed;
* every job reaches the back end or is marked late in its cycle 3, and is released once;
* ``update_done_valid`` comes from exactly one of a job, a late job or a start, and every
  start gives its write and ``update_done_valid`` in the next cycle;
* word B is never read and written at one address in the same cycle, and no start writes
  the peer of the job in the back end;
* pass events match the oldest job still waiting for them, and a job's pass events and
  sequence preparation are complete when its first element is accepted;
* the CORDIC never takes two inputs for one stage;
* the frequency CORDIC's start angle equals ``z_f`` of the job's word A and its entry's record, for a job whose
  record is valid;
* a job's timing and frequency flags of the back end are low exactly for a zero ``S_t`` and at least for a zero
  ``S_f``, and a job with no timing or no frequency update writes its integrator and word A fields unchanged, with
  the report fields of section `Updates and reports`_.
