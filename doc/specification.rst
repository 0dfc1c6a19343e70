=========================
Dabih-TEQ specification
=========================

Dabih-TEQ is the receive equalizer of the VDES shore-station baseband
processor. It accepts one channelized VDE-TER 16QAM burst at two samples per
symbol, finds symbol timing and carrier frequency offset on the preamble,
stores the corrected burst at one sample per symbol, and then runs up to four
turbo-equalization passes that alternate with the external turbo decoder.
Every pass delivers four max-log LLRs per data symbol. From the second pass
on, the equalizer also uses the extrinsic LLRs that the decoder returned after
the previous pass.

The block is one flat hard macro in IHP SG13G2. The main clock ``clk`` runs at
122.88 MHz, 1,600 times the symbol rate of 76.8 ksym/s. The register port runs
on its own asynchronous clock ``cfg_clk`` at 25 MHz.

This document defines the function bit for bit. The Python reference model
follows it, and the testbench compares the RTL with
the model's results. The port-level behaviour, including every case where two
requests meet, is given in the interface description.

Burst format
============

A burst holds ``N = 2048 * slots`` symbols, with ``slots`` from 1 to 3, so at
most 6,144 symbols. Symbols 0 to ``P - 1`` are the preamble, with
``P = 32``. Symbols ``P`` to ``N - 1`` are the ``D = N - P`` data symbols,
which carry ``4 D`` coded bits.

.. list-table:: Burst sizes
   :header-rows: 1

   * - slots
     - symbols ``N``
     - data symbols ``D``
     - LLRs per pass ``4 D``
     - sample words
   * - 1
     - 2,048
     - 2,016
     - 8,064
     - 683
   * - 2
     - 4,096
     - 4,064
     - 16,256
     - 1,366
   * - 3
     - 6,144
     - 6,112
     - 24,448
     - 2,048

Each preamble symbol is a corner point ``a(k) = 3 cr(k) + 3j ci(k)`` of the
16QAM grid. The signs come from the 64-bit constant ``0x95d483a6086d1ec5``:
``cr(k) = +1`` where bit ``2k`` is 0 and -1 where it is 1, and ``ci(k)`` is
given by bit ``2k + 1`` alike. The aperiodic autocorrelation of this sequence
has a largest sidelobe of 8.5 against a peak of 64.

A symbol carries four bits. Bits ``b0`` and ``b1`` select the in-phase level,
``b2`` and ``b3`` the quadrature level, by Gray code:

.. list-table:: Level mapping, for each axis
   :header-rows: 1

   * - sign bit (``b0``, ``b2``)
     - magnitude bit (``b1``, ``b3``)
     - level
   * - 0
     - 0
     - +1
   * - 0
     - 1
     - +3
   * - 1
     - 0
     - -1
   * - 1
     - 1
     - -3

An LLR is positive where its bit is more likely 0. Bit ``4 (s - P) + q`` of
the codeword is bit ``bq`` of symbol ``s``.

Arithmetic
==========

All values are two's complement integers. ``asr(x, k)`` is ``floor(x / 2^k)``,
an arithmetic shift right. ``satN(x)`` clamps ``x`` to the range of an N-bit
signed number. ``|x|`` is the magnitude, and ``sgn(x)`` is -1 for negative
``x`` and +1 otherwise. A complex value is a pair of integers. Products are
exact unless a rounding step is stated.

Front end
=========

Sample acceptance
-----------------

A sample is taken from the port in every cycle where ``smp_valid`` and
``smp_ready`` are both high. A burst is armed by ``bst_start`` with its slot
count and channel tag. Samples are counted only while the burst searches for
its preamble or captures its symbols, and only where ``smp_tag`` equals the
burst's tag. All other samples are accepted and dropped. The counted samples
of a burst are ``x[0]``, ``x[1]``, and so on, with ``x[n] = 0`` for ``n < 0``.
Counting begins with the samples taken at the second edge after the one that
samples ``bst_start``. A sample of the burst's tag taken at that edge or at the
next is not counted (interface description, Sample port).

Preamble correlator
-------------------

The correlator works on the signs of the samples. With
``sI[n] = sgn(Re x[n])`` and ``sQ[n] = sgn(Im x[n])``, each preamble symbol
contributes ``cr(k) sI[m] + ci(k) sQ[m]`` to the real part and
``cr(k) sQ[m] - ci(k) sI[m]`` to the imaginary part, with
``m = n - 2 (31 - k)``. The first half sum ``C1(n)`` takes ``k`` from 0 to 15,
the second half ``C2(n)`` takes ``k`` from 16 to 31, and
``C(n) = C1(n) + C2(n)``. Each part of ``C1`` and ``C2`` lies in -32 to 32.
The correlation magnitude is ``M(n) = |Re C(n)| + |Im C(n)|``. Each preamble
symbol adds 2 to it where both signs are right, so ``M`` is at most 64.
``M(-1) = 0``.

Detection
---------

After sample ``n`` has been counted, with ``n`` from 1, a peak is found at
``p = n - 1`` when ``M(p) >= det_threshold``, ``M(p) >= M(p - 1)`` and
``M(p) > M(n)``. The search covers samples 0 to ``search_len - 1`` (a value of
0 means 65,536), so the last test is made after sample ``search_len - 1`` and
can find a peak at ``search_len - 2``. A burst whose search ends without a
peak is lost.

Timing
------

With ``a = M(p - 1)``, ``b = M(p)``, ``c = M(p + 1)`` and ``d = 2b - a - c``
(always positive at a peak), the peak offset in sixteenths of a sample is::

    q = floor((16 (c - a) + 17 d) / (2 d)) - 8        # -8 to 8

This is the vertex of the parabola through the three magnitudes, rounded.
The base sample is ``B = p - 1`` and the interpolation fraction is
``mu = q + 16`` where ``q < 0``; otherwise ``B = p`` and ``mu = q``. Symbol
``k`` of the burst lies at sample position ``b0 + 2k + mu / 16``, with
``b0 = B - 62``.

Frequency
---------

The signs are too coarse for the frequency, which is measured on the held
10-bit samples instead. Once the timing is known, the two half sums are
formed again from the full samples at ``B`` and ``B + 1``::

    F1(n) = sum over k = 0..15  of conj(c(k)) x[n - 2 (31 - k)]
    F2(n) = sum over k = 16..31 of conj(c(k)) x[n - 2 (31 - k)]

with ``conj(c) x = (cr Re x + ci Im x) + j (cr Im x - ci Re x)``, and
interpolated to the symbol positions, part by part::

    G1 = asr((16 - mu) F1(B) + mu F1(B + 1), 4)
    G2 = asr((16 - mu) F2(B) + mu F2(B + 1), 4)

Each part lies within -16,384 to 16,384. Sums taken at a whole sample would
carry a timing-dependent phase bias from the pulse's own correlation, which
the interpolation removes. The phase of ``G1`` and ``G2`` is measured by
CORDIC vectoring. For a sum with parts ``(X, Y)``, start with ``X0 = X`` and
``Y0 = Y``. Where ``X0 < 0``, negate both and start the angle at
``z = 32768``; otherwise at 0. Then for ``i`` from 0 to 11::

    if Y >= 0:  X, Y, z = X + asr(Y, i), Y - asr(X, i), z + ATAN[i]
    else:       X, Y, z = X - asr(Y, i), Y + asr(X, i), z - ATAN[i]

with ``ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]``,
the arctangents of ``2^-i`` in units of ``2 pi / 65536``, rounded. The angle
``z`` is taken modulo 65,536. ``X`` and ``Y`` fit 18-bit registers.

With ``z1`` and ``z2`` the angles of ``G1`` and ``G2``, the phase advance over
the 32 samples between the halves is ``dphi = (z2 - z1) mod 65536``, read as a
signed 16-bit number, and the phase increment per sample is
``inc = asr(dphi, 5)``. The half sums are centred on preamble symbols 7.5 and
23.5, so the carrier phase at the preamble's centre, sample
``b0 + 31 + mu / 16``, is ``zc = (z1 + asr(dphi, 1)) mod 65536``.

Derotator
---------

Sample ``b0 + m`` (``m`` from 0) is rotated back by the phase
``phi(m) = (zc + (m - 31) inc) mod 65536``, so the accumulator starts at
``zc - 31 inc`` and steps by ``inc``. The fraction ``mu / 16`` is left out,
which leaves at most ``inc`` of phase, under a degree at 0.002 cycles a
sample. Training then has no carrier phase to learn, only the channel. The phase index is ``k = phi[15:8]``. The sine
table holds ``SIN(k) = Q(k)`` for ``k`` up to 64, ``Q(128 - k)`` up to 128,
``-Q(k - 128)`` up to 192 and ``-Q(256 - k)`` above, with the quarter wave
``Q(i) = round(255 sin(2 pi i / 256))``, ties away from zero:

.. code-block:: text

    0, 6, 13, 19, 25, 31, 37, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98, 103,
    109, 115, 120, 126, 131, 136, 142, 147, 152, 157, 162, 167, 171, 176, 180,
    185, 189, 193, 197, 201, 205, 208, 212, 215, 219, 222, 225, 228, 231, 233,
    236, 238, 240, 242, 244, 246, 247, 249, 250, 251, 252, 253, 254, 254, 255,
    255, 255

The cosine is ``COS(k) = SIN((k + 64) mod 256)``. The rotated sample, 11 bits
signed, is::

    re = asr(Re x COS + Im x SIN + 128, 8)
    im = asr(Im x COS - Re x SIN + 128, 8)

Interpolator
------------

Symbol ``k`` (from 0 to ``N - 1``) comes from the rotated samples
``u = rot[b0 + 2k]`` and ``v = rot[b0 + 2k + 1]``, for each part::

    r(k) = sat10(asr((16 - mu) u + mu v + 8, 4))

The front end needs samples up to ``x[b0 + 2N - 1]``. Samples before the
burst's first count as zero, so a peak early in the search gives a valid
burst. Samples of the burst's tag that arrive after symbol ``N - 1`` has been
written are dropped.

History
-------

The peak is known once sample ``p + 1`` is counted, and the first symbol
needs ``x[b0]``, which can be ``x[p - 63]``. The front end therefore keeps the
last 68 samples: the 62 samples of the preamble span, one of the
interpolator, two of detection delay, and three that enter while the
three-stage correlator pipeline reaches its decision. After
detection the held samples are rotated and interpolated first, and new
samples queue behind them. ``smp_ready`` falls while the queue is full, and
this is the only time that the front end holds the sample port. In the
metal-only revision, the ECO and Dabih-TEQ4 only samples of the burst's tag
enter the queue. The port drops the others and raises ``smp_ready`` for one
cycle where one waits while the queue is full. The base drops them behind the
queue, so there they wait with it (interface description, Sample port).

Sample store
============

Symbol ``k`` goes to word ``w = k div 3``, field ``f = k mod 3``. The field
holds the in-phase part in bits ``20f`` to ``20f + 9`` and the quadrature
part in bits ``20f + 10`` to ``20f + 19``. Word ``w`` is held by bank
``w mod 4`` at address ``w div 4``. Bits 60 to 63 are written as zero, as are
the unused fields of the last word. The store is written a whole word at a
time.

Equalizer
=========

Data
----

``r(s)`` is stored symbol ``s`` for ``0 <= s < N`` and zero elsewhere. The
equalizer has 12 feedforward taps ``f0`` to ``f11`` and four feedback taps
``b1`` to ``b4``, each a complex 12-bit number. In the tap store and at the
tap read-back registers, tap ``t`` is ``f_t`` for ``t`` up to 11 and
``b_(t - 11)`` for ``t`` from 12 to 15. Feedback operands ``u(s)`` are complex
9-bit numbers in units of 1/64 of a level.

For symbol ``s``, with the taps as they stand::

    A(s) = sum over i = 0..11 of f_i r(s + 8 - i)
         - sum over m = 2..4 of b_m u(s - m)
         - b1 u(s - 1), only where feedback tap 1 is soft
    y0(s) = sat14(asr(A(s), 8))                       # each part

The feedforward window thus reaches eight symbols ahead of ``s`` and three
behind. Where feedback tap 1 is hard, it takes the level ``(dI, dQ)`` of the
previous symbol's decision or known symbol and is applied after the lane
sum::

    y_re(s) = sat14(asr(4 y0_re(s) - b1_re dI + b1_im dQ, 2))
    y_im(s) = sat14(asr(4 y0_im(s) - b1_re dQ - b1_im dI, 2))

Where feedback tap 1 is soft, or ``s - 1 < 0``, ``y(s) = y0(s)``. The output
unit is 256 per level, so that a clean symbol ``+3 - 1j`` reads
``(768, -256)``.

Slicer
------

Each part of ``y`` is sliced to a level: below -512 gives -3, below 0 gives
-1, below 512 gives +1, and anything else +3. The decision ``d(s)`` is the
complex level.

Runs
----

The equalizer works in runs, each a sequence of symbols with the taps carried
from one symbol to the next.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - symbols
     - reference ``ref(s)``
     - feedback operand ``u(s)``
     - LLRs
   * - training round
     - 0 to ``P - 1``
     - ``a(s)``
     - ``64 a(s)``, and 0 for ``s < 0``
     - none
   * - acquisition run
     - ``P`` to ``P + 1023``
     - ``d(s)``
     - ``64 a(s)`` for ``s < P``, else ``64 d(s)``
     - none
   * - first pass
     - ``P`` to ``N - 1``
     - ``d(s)``
     - ``64 a(s)`` for ``s < P``, else ``64 d(s)``
     - for every symbol
   * - later pass
     - ``P`` to ``N - 1``
     - ``d(s)``
     - ``64 a(s)`` for ``s < P``; soft mean ``xm(s)`` where its variance
       ``v(s) < var_threshold``, a signed against an unsigned number; else
       ``64 d(s)``
     - for every symbol

Feedback tap 1 is soft for symbol ``s`` exactly where ``u(s - 1)`` is a soft
mean. In a training round every feedback operand is a known symbol, so
feedback tap 1 is hard there too, with ``(dI, dQ) = a(s - 1)``.

Before the first training round the taps are cleared, except
``f8 = cursor_init``, real. A training has ``train_rounds + 1`` rounds, one
after the other, each over the whole preamble. The taps at the end of the
training are the trained taps, and the pass that follows starts from them.
Passes therefore start at the first data symbol with taps that are valid for
the start of the burst, whatever the previous pass adapted to. Every pass and
every acquisition run has a training of its own: the first pass's and the
acquisition runs' before them, each later pass's during the decoder phase
before it. The trainings differ only in the start frequency of the carrier
loop (see below), so two trainings at the same start frequency give the same
taps.

Tap update
----------

Taps follow sign-error LMS with a delay of four symbols. The step is a shift
rounded half away from zero, ``rsh(x, mu) = asr(x + 2^(mu - 1) - n, mu)``
with ``n = 1`` for negative ``x`` and 0 otherwise, for ``mu`` above 0, and
``x`` for ``mu = 0``. A plain shift of a zero-mean value drifts every tap by
half a unit an update, and rounding ties upward still drifts the feedback
taps, whose hard operands are multiples of 64. The error sign of
symbol ``s`` is ``sigma(s) = sgn(256 ref_re(s) - y_re(s)) + j sgn(256
ref_im(s) - y_im(s))``. After symbol ``s`` of a run, and only where ``s - 4``
lies in the same run, every tap is updated with ``sigma = sigma(s - 4)``::

    f_i = sat12(f_i + rsh(sigma_re o_re + sigma_im o_im, mu_ff)
                + j rsh(sigma_im o_re - sigma_re o_im, mu_ff))
          with o = r(s - 4 + 8 - i)
    b_m = sat12(b_m - rsh(sigma_re o_re + sigma_im o_im, mu_fb)
                - j rsh(sigma_im o_re - sigma_re o_im, mu_fb))
          with o = u(s - 4 - m)

Each part is shifted and saturated on its own. Symbol ``s`` thus uses taps
that carry the errors of the run up to symbol ``s - 5``. The delay lets the
lanes compute the update of each tap while they issue its product, at every
number of lanes. The feedforward step ``mu_ff`` is ``MU_FF`` in a training
round and ``MU_PASS`` in a pass or an acquisition run. The feedback step is
``MU_FB`` in all three.

Carrier loop
------------

The preamble estimate leaves a residual frequency offset: its deviation is
about 12 phase units a sample at 13 dB per-sample SNR, and it reaches about
40 (run record of the carrier acceptance draw). Over a three-slot burst that
turns the carrier by several cycles, more than the sign-LMS taps can follow.
A decision-directed loop removes it. It rotates each stored symbol as the
symbol enters the feedforward window, so the slicer, the level select and the
feedback subtract keep their one-cycle path, and the loop's own arithmetic
lies off the decision path.

The loop holds a phase ``phi``, 32 bits unsigned, in units of 2^-16 phase
units (65,536 phase units a cycle) modulo 2^32, and a frequency ``w``, 24 bits
signed, in 2^-16 phase units a symbol.

Rotation. Symbol ``r(k)`` enters the window rotated back by the loop phase
that belongs to it, with the index ``j = phi[31:24]``::

    re = sat10(asr(Re r LC(j) + Im r LS(j) + 128, 8))
    im = sat10(asr(Im r LC(j) - Re r LS(j) + 128, 8))

The loop table ``LS`` follows the quadrant rule of ``SIN`` from the quarter
wave ``Q256(i) = round(256 sin(2 pi i / 256))``, ties away from zero, for
``i`` from 0 to 64, and ``LC(j) = LS((j + 64) mod 256)``. Its amplitude is 256,
so index 0 leaves a symbol unchanged:

.. code-block:: text

    0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98, 104,
    109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167, 172, 177, 181,
    185, 190, 194, 198, 202, 206, 209, 213, 216, 220, 223, 226, 229, 231, 234,
    237, 239, 241, 243, 245, 247, 248, 250, 251, 252, 253, 254, 255, 255, 256,
    256, 256

The window, the products and the tap updates use the rotated symbols: in the
sections above, ``r(k)`` inside the equalizer is the rotated symbol.

Start. Every run starts from a start frequency ``w0``: ``w = w0``, and the
symbols ``r(first - 7)`` to ``r(first + 9)``, which fill the window of the
run's first symbol and the front behind it, are rotated with
``phi = (k - 16) w0 mod 2^32`` for symbol ``k``. ``phi`` then holds
``(first - 7) w0 mod 2^32``, the phase of ``r(first + 9)``. For the first
pass and its training rounds, ``w0`` is the frequency that the acquisition found (below),
or 0 where ``ACQ_STEP`` is 0. For a later pass and its training rounds, ``w0``
is the frequency that the pass before it ended with. Each run thus starts
with the carrier phase referred to symbol 16, near the preamble's centre,
where the preamble estimate put phase 0.

Error. For each symbol ``s`` of a pass or an acquisition run::

    e(s) = clamp(y_im(s) dI(s) - y_re(s) dQ(s), -1536, 1536)

with ``y`` the slicer input and ``(dI, dQ)`` the decision. For a symbol turned
by a small angle ``a`` in radians, ``e`` is about ``256 |d|^2 a``.

Update. After each symbol ``s`` of a pass or an acquisition run, where
``s - 4`` lies in the run, with ``e = e(s - 4)`` and the gear stage ``g`` of 0
while ``s - P < 256``, 1 while ``s - P < 1024`` and 2 after that::

    w   = sat24(w + step(e, loop_ki, 2 g))
    phi = (phi + w + step(e, loop_kp, g)) mod 2^32

in this order, with ``step(e, G, x) = rsh(e 2^16, G + x)``, and 0 where ``G`` is
15. Where ``ACQ_STEP`` is not 0, every pass starts in stage 1 instead of 0,
because it starts from a frequency that an acquisition run or the pass before
it has already acquired, and the wide first stage would only let the noise
slip it. After every other symbol of a run, the first four of a pass or an
acquisition run and all of a training round, ``phi = (phi + w) mod 2^32``. Then symbol ``r(s + 10)``, the
next to enter the window, is rotated with the new ``phi``. A training round
thus rotates its symbols at the start frequency and changes neither ``w`` nor
the taps' reference, and at ``w0 = 0`` a training round is the same as
without the loop.

The loop reacts to the error of symbol ``s - 4`` at symbol ``s + 10``, 14
symbols later: four for the error to settle where six lanes issue, and ten
for the rotated symbol to reach the cursor tap. The stages lower both gains
after the first 256 and 1,024 symbols, the integral by twice as many bits
as the proportional share, which keeps the loop's damping: the first stage
acquires the frequency, the last holds it with little phase noise.

Acquisition. The preamble estimate's residual passes 80 phase units a symbol
at 13 dB, but from a start at 0 the loop often fails to acquire beyond about
50 there, and a pass that does not acquire decodes nothing (run record of the
carrier acceptance draw). Where ``ACQ_STEP`` is not 0, three acquisition runs
therefore come before the first pass, with the start frequencies ``0``,
``S 2^16`` and ``-S 2^16`` in this order, where ``S`` is ``ACQ_STEP``. Each
trains from cleared taps at its start frequency, then runs over the data
symbols ``P`` to ``P + 1023`` as a pass does, with the loop, the tap updates
and hard feedback, but gives no LLR. Its slicer distance is::

    D = sum over s = P + 512 .. P + 1023 of |y_re(s) - 256 dI(s)| + |y_im(s) - 256 dQ(s)|

A run that has locked by its second half has a small distance, and one whose
decisions turn through the quarters a large one. Each part lies within 7,424
of its level, so ``D`` is below 2^23 and is kept in 24 bits unsigned. The first
pass trains and starts at the end frequency of the run with the smallest
distance, the earliest of equal ones: ``w`` after the update of symbol
``P + 1023``. ``S`` has 7 bits, so ``S 2^16`` fits the 24-bit frequency. At the
reset value of 50 the three runs cover residuals up to about 100 phase
units a symbol (design review, AQ-8).

Sharing the phase with the taps. The taps hold the channel and the carrier
phase that training found; the loop takes the phase's drift. In a pass the
feedforward taps adapt with ``MU_PASS``, two bits slower at the reset values
than the training's ``MU_FF``, so that they do not chase the phase noise that
the loop leaves; at ``MU_FF`` they and the loop together slipped more bursts
at 13 dB (model probes of the carrier acceptance draw's tuning seeds, run
record of the carrier acceptance draw).

Ambiguity. The loop's error repeats every 90 degrees, like the 16QAM grid. The
preamble resolves it: each run trains on the known preamble symbols, so every
pass starts referred to them, and the loop starts from that reference. The
burst carries no pilot symbols, so a slip inside a pass is not undone in that
pass. Where the loop slips once and keeps the frequency, the next pass, which
trains again on the preamble at the frequency the slipped pass ended with,
starts without the slip. A pass that fails to acquire at 13 dB can instead
end at a false frequency, with its decisions turning through all four
quarters, and the next pass then starts from that frequency. The acquisition
makes that rare for the first pass. The base does not check a later pass
against it (design review, CL-1); the metal-only revision, the ECO of the
next stepping built on it and, from release 1.7, Dabih-TEQ4 do (Lock check,
below).

The register ``FREQ`` shows ``asr(w, 8)``, the loop frequency as it stands, in
1/256 phase unit a symbol: ``w0`` from the start of each run, including the
acquisition runs, and after the last pass the frequency it ended with. A lost
burst leaves it as it was.

Lock check
----------

The base keeps the behaviour of release 1.3, in which every later pass starts
from the frequency that the pass before it ended with. The metal-only
revision of the base adds a lock check at the end of each pass, from spare
cells and without a new register. It hands on the acquired frequency in
place of a false one. From release 1.7 both parts of the next stepping carry
it with the same function and limit: the ECO, built on the routed revision
(ECO of the next stepping), and Dabih-TEQ4, whose RTL takes the revision's
patch (Four-lane derivative).

Window. The slicer distance of a pass is summed over the symbols ``s`` whose
window fill count ``s + 9`` lies from 1,536 to 2,047, which are the symbols
1,527 to 2,038::

    D = sum over s = 1527 .. 2038 of |y_re(s) - 256 dI(s)| + |y_im(s) - 256 dQ(s)|

The span is read off the fill count's upper bits (bits 13 to 11 zero, bits 10
and 9 set), and the acquisition runs' distance accumulator sums it, since it
is cleared at the start of every run and idle in a pass. The span lies inside
the pass of every burst length, because the pass covers symbols 32 to at
least 2,047. It ends nine symbols before the last symbol of a one-slot pass,
so ``D`` is complete when the pass drains. It holds 512 symbols, like the
acquisition's, so ``D`` stays below 2^23.

Limit. A pass is out of lock where ``D >= 114688`` (0x1C000, the upper ten
bits compared with 7). The limit comes from the reference model at 13 dB
per-sample SNR, on the tuning seeds of the carrier loop with two passes on
zero extrinsics (run record Lock check). Passes in lock have distances with a
median near 88,000 and a highest of 108,392, and passes that end at a false
frequency have 127,665 to 134,609. The limit lies 6,296 above the first and
12,977 below the second. Passes in lock have smaller distances at higher SNR.


Hand-on. The check fires on a pass where ``ACQ_STEP`` is not 0, ``D``
reaches the limit, and the acquisition run that was kept had a distance below
the same limit. ``w`` is then set to the frequency that the acquisition kept,
the start frequency of the first pass, while the pass drains. The next pass
then trains and starts from that frequency, and ``FREQ`` shows it from the
drain on, also after the last pass. A pass on which the check does not fire
hands on its end frequency, as in the base.

The kept run's distance is the one that chose it, held in ``best_distance``
with the acquired frequency, and covers 512 symbols like ``D``, so the same limit
tells whether the acquired frequency was itself in lock. Where it was not, the
acquisition kept a false frequency, and a pass started from it on zero or
uninformative extrinsics repeats the failed first pass bit for bit. The end
frequency of the failed pass is the better estimate there (design review,
LC-1). On one-slot bursts behind a strong echo at 17 dB with a zero delivery,
the check without this condition lost three of the 13 recoveries of the base in
40 bursts, and with it keeps all 13. With a misled first delivery and three
passes it recovers 14, against 12 for the base (run record Lock check).

Without the acquisition nothing changes, and the end frequency is still
handed on. The block then holds no other frequency than 0, the start of the
first pass, and a second pass from 0 on zero extrinsics repeats the failed
first pass bit for bit, because every soft variance (640) is above
``VAR_THRESHOLD`` and its feedback is hard. The end frequency is the better
estimate there. In the model it rescued two of the six first passes of the
tuning draw that ended at a false frequency (seeds 2171 and 3082), and seed
10134 of the acceptance record.

Limits of the check. ``D`` does not see a pass that locks at the right
frequency with its decisions turned by a quarter, which also fails (seed 1058
of the tuning draw, second pass at 87,907). The check also holds back where the
acquired frequency was right but its run ended above the limit. A misled pass
then hands on its false end frequency, as in the base (echo seeds 7014 and
7039 of the run record).

Low SNR. Below 13 dB the distances of passes in lock approach the limit
(design review, LC-2). With the acquisition on, the highest at 12 dB in the
model was 114,082, and at 11 dB 15 of 350 passes in lock reached the limit.
The check fired on 10 of them, whose kept acquisition run was below it (run
record Lock check). The first pass, which starts from the acquired frequency,
was in lock on each of those bursts, and the next pass changed its bit error
rate by at most 0.0025. The limit is set for 13 dB and above.

Soft mapper
===========

In a later pass, the four extrinsic LLRs ``l0`` to ``l3`` of symbol ``s``,
5 bits signed, give its soft mean and variance. With the table
``T(l) = round(64 tanh(l / 4))`` for ``l`` from 0 to 16, and
``T(-l) = -T(l)``:

.. code-block:: text

    l:    0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
    T(l): 0  16  30  41  49  54  58  60  62  63  63  63  64  64  64  64  64

the mean in 1/64 of a level and the variance in 1/64 of a squared level are::

    xm_re(s) = asr(T(l0) (128 - T(l1)), 6)
    xm_im(s) = asr(T(l2) (128 - T(l3)), 6)
    v(s) = 640 - 4 T(l1) - 4 T(l3) - asr(xm_re^2 + xm_im^2, 6)

The mean lies within -192 to 192. The variance fits 12 bits signed. An LLR is
read as ``tanh(l / 4)`` because an LLR unit is half a nat.

Demapper
========

For each part ``z`` of ``y(s)``::

    a_sign = z                       where |z| <= 512
           = 2 z - 512 sgn(z)        elsewhere
    a_mag  = 512 - |z|
    llr    = sat6(asr(a llr_gain, 10))

These are the max-log LLRs of the Gray-mapped levels, up to the gain. The
real part gives ``b0`` (sign) and ``b1`` (magnitude), the imaginary part
``b2`` and ``b3``. An LLR beat carries ``llr_data = {L3, L2, L1, L0}``, six
bits each, for one data symbol, in symbol order. ``llr_last`` marks symbol
``N - 1`` of each pass.

Bit deinterleaver
=================

In each decoder pass the decoder returns ``4 D`` extrinsic LLRs, one a beat,
in interleaved order. Beat ``j`` of the phase, counted from 0, carries codeword
bit::

    pi(j) = 1021 j mod 4 D

which is bit ``q = pi(j) mod 4`` of symbol ``s = P + pi(j) div 4``. 1021 is
prime and shares no factor with any of the three lengths, so ``pi`` is a
permutation. Because ``1021 = 4 * 255 + 1`` and 255 is a multiple of 3,
the address steps by 85 words and one bit position from beat to beat, with a
correction at the wrap, and needs no divider.

The extrinsic store uses the sample store's word and bank mapping, by the
burst's symbol index ``s`` (not ``s - P``), with the four 5-bit LLRs of a
symbol at bits ``20f + 5q`` to ``20f + 5q + 4``. All
LLRs are cleared when a burst starts. A phase ends with beat ``4 D - 1`` or
with a beat that has ``ext_last`` set, whichever comes first. LLRs that a
short phase did not deliver keep the value they had.

Pass sequence
=============

A burst goes through these steps:

1. Search and capture. The front end searches for the preamble and writes the
   ``N`` symbols to the sample store. A failed search ends the burst with
   ``bst_lost``.
2. Acquisition where ``ACQ_STEP`` is not 0: three trainings, each followed by
   an acquisition run. Then the training and the first pass.
3. For each further pass: a decoder phase, in which the decoder's extrinsics
   are written and the equalizer trains again at the carrier frequency that
   the previous pass ended with, then the pass. In the metal-only revision,
   the ECO of the next stepping and Dabih-TEQ4 that is the acquired
   frequency after a pass whose lock check fires.
4. ``bst_done`` after the last LLR of the last pass has been taken.

The number of passes is ``pass_count + 1``, one to four. No decoder phase
follows the last pass.

Schedule and throughput
=======================

Each symbol takes 16 complex products: the 12 feedforward taps in order, then
feedback taps 4, 3, 2 and 1. With ``LANES`` lanes, the products of a run form
one stream of ``16`` a symbol, and every cycle issues the next ``LANES`` of
them, so one cycle can hold the end of one symbol and the start of the next.
A pass therefore takes ``16 / LANES`` cycles a symbol on average. The product
of feedback tap 1 is zero where that tap is hard, since the slicer path
applies it.

The decision of symbol ``s - 1`` is needed in the cycle that ends symbol
``s``, through the slicer, the level select and the final subtract, which
close in one cycle. The decision of symbol ``s - 2`` is needed where feedback
tap 2 of symbol ``s`` issues, and the error sign of symbol ``s - 4`` where
tap 0 of symbol ``s`` issues. The RTL checks both by assertion at every value
of ``LANES`` from 2 to 6. At six lanes the decision of ``s - 2`` arrives in
the very cycle of its use, so the lane sum and the slicer can take no further
pipeline stage there.

The carrier loop's rotation stage sits between the sample fetch and the
window, off the decision path. After each shift of the window it turns the
next symbol, which must be ready by the next closing. At two lanes a symbol
lasts eight cycles, and one multiplier takes the four products in turn, so
the symbol is ready seven cycles after the shift; at three lanes and more,
four multipliers take one cycle. The loop's error of symbol ``s - 4`` is in
place from the cycle before the closing of ``s``, where the loop steps use it
(assertion at every ``LANES``).

The acquisition takes three trainings and three runs of 1,024 symbols at the
pass's pace. At two lanes and the reset settings the first LLR of the first
pass leaves 31,151 cycles after the burst's last counted sample is taken,
against 1,712 with ``ACQ_STEP`` at 0, without back-pressure (bench cases
``passes_4``, ``carrier_high`` and ``carrier_off``), so the acquisition adds
about 29,400 cycles (0.24 ms). The figure does not depend on the sample rate,
because once the preamble has been found the front end's history shifts every
cycle. A three-slot burst of four passes then takes about 0.23 million cycles (1.9 ms) of equalizer time,
against 26.7 ms a slot.

The next pass starts when the last extrinsic of the decoder phase has been
written and the training has ended. Its first LLR must leave within 32 cycles
without back-pressure. Each training round loads the window with 16 symbols at
the rotation stage's pace ``p`` (seven cycles a symbol at two lanes, two at
three lanes and more), issues the products of 32 symbols in
``ceil(512 / LANES)`` cycles and drains in six, and the pass then loads its
window, so the training takes
``(train_rounds + 1) (16 p + ceil(512 / LANES) + 6) + 16 p + 4`` cycles: 1,612
at the reset settings and two lanes, 700 at four lanes and 532 at six, far
less than a phase of at least 8,064 beats. A phase that ``ext_last`` ends
sooner than the training delays the pass until the training ends, and the 32
cycles then count from the end of the training. The next pass's first LLR
beat then leaves the training's length and 21 cycles after the previous
pass's last LLR beat at two lanes, and 20 cycles at three lanes and more
(interface description, Extrinsic port). The
feedforward window and the feedback history of the first data symbol are
loaded during the decoder phase, and the first symbol needs no extrinsic,
because its feedback operands are preamble symbols.

.. list-table:: Turnaround budget, in cycles
   :header-rows: 1

   * - step
     - cycles
   * - extrinsic port flop, deinterleaver address, store write
     - 4
   * - first extrinsic words read, two-cycle read
     - 5
   * - soft mapper
     - 3
   * - lanes, first symbol, with the multiplier pipeline
     - 6
   * - lane sum, feedback subtract, slicer
     - 3
   * - demapper and output register
     - 4
   * - total, against 32
     - 25

Registers
=========

The register port reaches a file of 16-bit registers in the ``clk`` domain.
The settings that a burst uses are copied when the burst starts, so a write
during a burst takes effect from the next burst. Unmapped addresses read as
zero, and writes to them or to read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - 15:0, read-only
     - 0x7E01, in Dabih-TEQ4 0x7E41
     - block, lane code and register map issue (interface description,
       Identification)
   * - 0x01
     - ``STATUS``
     - 0, read-only
     - 0
     - burst busy
   * - 0x02
     - ``DONE_COUNT``
     - 15:0, read-only
     - 0
     - bursts completed, modulo 65,536
   * - 0x03
     - ``LOST_COUNT``
     - 15:0, read-only
     - 0
     - bursts lost, modulo 65,536
   * - 0x04
     - ``PASS_COUNT``
     - 1:0
     - 3
     - passes minus one
   * - 0x05
     - ``TRAIN_ROUNDS``
     - 1:0
     - 3
     - training rounds minus one
   * - 0x06
     - ``MU_FF``
     - 3:0
     - 7
     - feedforward step, as a right shift
   * - 0x07
     - ``MU_FB``
     - 3:0
     - 7
     - feedback step, as a right shift
   * - 0x08
     - ``DET_THRESHOLD``
     - 7:0
     - 48
     - least correlation magnitude of a peak
   * - 0x09
     - ``SEARCH_LEN``
     - 15:0
     - 4096
     - samples searched, 0 for 65,536
   * - 0x0A
     - ``VAR_THRESHOLD``
     - 11:0
     - 64
     - soft feedback below this variance
   * - 0x0B
     - ``LLR_GAIN``
     - 7:0
     - 48
     - demapper gain
   * - 0x0C
     - ``CURSOR_INIT``
     - 11:0
     - 640
     - initial real part of ``f8``, signed
   * - 0x0D
     - ``LOOP_KP``
     - 3:0
     - 2
     - carrier loop proportional share, as a right shift; 15 turns it off
   * - 0x0E
     - ``LOOP_KI``
     - 3:0
     - 8
     - carrier loop integral share, as a right shift; 15 turns it off
   * - 0x0F
     - ``MU_PASS``
     - 3:0
     - 9
     - feedforward step in a pass, as a right shift
   * - 0x10
     - ``FREQ``
     - 15:0, read-only
     - 0
     - carrier loop frequency, 1/256 phase unit a symbol, signed
   * - 0x11
     - ``ACQ_STEP``
     - 6:0
     - 50
     - spacing of the acquisition's start frequencies, phase units a symbol;
       0 turns the acquisition off
   * - 0x20 + 2t, 0x21 + 2t
     - ``TAP``
     - 15:0, read-only
     - 0
     - real and imaginary part of tap ``t``, sign-extended

Unused bits of a writable register read as zero. The tap registers show the
taps as they stand when the read is carried out.

Clocks, resets and test
=======================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 122.88 MHz
     - everything but the port side of the register handshake
   * - ``cfg_clk``
     - 25 MHz, asynchronous
     - register port flops and their handshake side

The register port crosses by a four-phase handshake. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` held stable, the
block raises ``cfg_ack`` once the access is done (with ``cfg_rdata`` valid for
a read), the requester lowers ``cfg_req``, and the block lowers ``cfg_ack``.
The request and the acknowledge cross through two-flop synchronizers. The
address and data are sampled in ``clk`` only while the synchronized request
is high, and the read data is held in ``clk`` while the acknowledge is up.

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer, which ``test_mode`` bypasses. Each reset also reaches the other
domain through a two-flop synchronizer, which carries both its assertion and
its release, and is used there as a synchronous clear of the handshake side.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - effect in its own domain
     - effect in the other domain
     - minimum low time
   * - ``rst_n``
     - Clears the ``clk`` domain: an open burst is abandoned, registers return
       to their reset values, ``smp_ready``, ``ext_ready`` and ``llr_valid``
       are low, and ``bst_busy`` is high until the internal reset has been
       released. The stores keep their contents, which no later burst reads
       before writing.
     - ``cfg_ack`` is held low. A request that is still up when the ``clk``
       domain leaves reset is carried out then, against the reset registers.
     - 160 ns, four ``cfg_clk`` periods
   * - ``cfg_rst_n``
     - Clears the ``cfg_clk`` domain: ``cfg_ack`` and the port's request flop
       are low. The held address and data have no reset.
     - The ``clk`` side of the handshake is cleared and ignores requests until
       the synchronized reset is released. An access that the ``clk`` side had
       already carried out stays done.
     - 160 ns, four ``cfg_clk`` periods

160 ns covers two ``cfg_clk`` edges through the synchronizers, with margin,
and many times the two ``clk`` edges and the pipeline that ``rst_n`` must
clear.

The test mode ``shift`` runs both clocks at 25 MHz with ``scan_en`` and
``test_mode`` high. Every flop is a scan flop, stitched after placement into
nine chains: chains 0 to 7 on ``clk``, balanced within 2%, and chain 8 on
``cfg_clk``. No chain mixes clocks or ends on a synchronizer's first stage.
The clock gates are ``sg13g2_slgcp_1`` cells behind ``teq_clock_gate``, with
``scan_en`` as test enable, so that shift clocks every flop. Five gate whole
units: the front end, each lane, the soft mapper and the demapper, on
enables from the pass control. Since release 1.3, 22 more gate register
banks that load only on an enable, in place of a hold multiplexer on each
flop (2,740 flops in all). A gate's enable comes from registers through a
few levels of logic, never from a port, and is timed by the gate's own setup
and hold checks.

.. list-table:: Gated register banks
   :header-rows: 1

   * - unit
     - registers
     - flops
     - enable
   * - ``teq_preamble``
     - ``line_data``
     - 1,360
     - the line shifts and no burst starts
   * - ``teq_preamble``
     - ``line_real``, ``line_full``
     - 136
     - the line shifts or a burst starts
   * - ``teq_dfe``
     - ``window_q``
     - 320
     - the window shifts
   * - ``teq_dfe``
     - ``word_q[0]``, ``word_q[1]``, a gate each
     - 120
     - a read word arrives for that entry
   * - ``teq_dfe``
     - lane issue registers (``lane_*``, ``issue_*``, ``info_issue``)
     - 152
     - the equalizer advances (no stall)
   * - ``teq_dfe``
     - ``best_distance``, ``best_freq``
     - 48
     - an acquisition run is judged the best so far
   * - ``teq_soft_mapper``
     - ``entry[0]`` to ``entry[5]``, a gate each
     - 180
     - the queue entry loads
   * - ``teq_soft_mapper``
     - ``word_data``
     - 60
     - a read word arrives outside a pass start
   * - ``teq_lane``, each lane
     - first product stage (``re_*_q``, ``im_*_q``)
     - 72
     - an operand is valid and the lane does not hold
   * - ``teq_lane``, each lane
     - ``prod_r``, ``prod_i``
     - 46
     - the first stage is valid and the lane does not hold
   * - ``teq_demapper``
     - input, product and LLR stages, a gate each
     - 103
     - the stage's input is valid and the demapper advances
   * - ``teq_demapper``
     - spare entry
     - 25
     - an LLR arrives (stall flag's load)

Floorplan
=========

The core holds the routed standard cells and the eight SRAMs at 52%.
Synthesis at two lanes gives 530,000 um2 of cells. Scan, port and repair
buffers and tie cells bring placement to 1.2 times that, and the clock tree
and the hold delays at the SRAM inputs to about 1.3 times, 689,000 um2. With
the SRAMs' 1,200,800 um2 the core needs 3,634,000 um2, which at 1.8:1 gives
2,556.96 by 1,421.28 um (5,327 sites by 376 rows). The die is 2,577.12 by
1,443.96 um. The routed layout of release 1.0 came to 666,048 um2 of cells
and 51.4%. Release 1.1 keeps the outline: the carrier loop brings synthesis
to 571,000 um2 (38,218 cells) and the routed layout to 720,500 um2 of cells,
52.9% of the core, within the band of 51% to 53% that the layout check holds.
Release 1.2 keeps it too: the acquisition brings synthesis to 585,000 um2
(39,145 cells) and the routed layout to 740,400 um2 of cells, 53.4% of the
core, above the band. Release 1.3 gates the clocks of the widest register
banks that load on an enable and shares the tie cells of the SRAMs' tied
pins, which brings synthesis to 538,700 um2 (33,598 cells without the
SRAMs, the planned size of the design from this release) and the routed
layout to 688,300 um2 of cells, 52.0% of the core (run record Area record of
release 1.3).

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west band
     - 320 um wide
     - sample-in flops in the north-west corner, front end
   * - sample stack
     - from x = 320 um, 784 um wide, 915 um tall
     - ``u_sample_store.u_bank_0`` to ``_3``
   * - centre column
     - 440 um wide
     - lanes, ``teq_dfe``, soft mapper
   * - extrinsic stack
     - 784 um wide, 915 um tall
     - ``u_ext_store.u_bank_0`` to ``_3``
   * - east band
     - 218 um wide
     - extrinsic port, deinterleaver, demapper and LLR output stage
   * - south band
     - 506 um tall
     - pass control, registers, the register crossing, the rest of the
       logic

.. figure:: ../runs/layout_units.png

   Cells of the routed base of release 1.4 by unit, 2,577 by 1,444 um at
   1.5 um a pixel (``make picture`` on the layout of the base's record run at
   commit 08a6c66).

   In the west lie the preamble detector (green), the derotator (yellow), the
   interpolator (blue), the sample port (red) and the sample store (orange).
   The centre holds the equalizer with its carrier loop (purple) and the two
   lanes (cyan), with the pass control (navy), the registers (olive) and the
   register port (pale orange) at its south end. In the east lie the soft
   mapper (magenta), the extrinsic input (lime), the deinterleaver (teal), the
   extrinsic store (brown) and the demapper (maroon). The 29 islands of spare
   cells are drawn as black bars and the SRAMs in dark grey.

A stack is two pairs of SRAMs. The two SRAMs of a pair face each other with
their pins across a 70 um channel (R0 above, MX below), and the pairs stand
back to back 10 um apart, so a stack is 4 x 191.34 + 70 + 10 + 70 = 915 um
tall. The SRAMs are never rotated, because their supply stripes run upright
on Metal4 and the horizontal Metal5 straps must cross them. Halos of 10 um
keep cells off the backs and ends, and 5 um off the pin edges, where a cell's
n-well would otherwise stand closer to the SRAM's than rule NW.b1 allows.
Soft blockages over the channels keep logic out of them, so that the SRAM
pins can be reached.

The north edge above the west band carries no SRAM and no pin, so the
sample-in pins of the next stepping land within 300 um of the sample-in
flops. The flow times the sample-in and LLR-out ports 1.3 ns later than
their budgets, so that the base layout keeps the slack of the next
stepping's budgets and the wire to the moved pins.

The power grid has Metal1 rails, horizontal Metal5 straps of 2 um at a
37.8 um pitch that also cross the SRAM supply stripes, and vertical
TopMetal1 straps of 4 um at a 60 um pitch, which are the block's ``VDD`` and
``VSS`` pins. TopMetal2 carries nothing.

The clock ``clk`` enters at the middle of the south edge. The farthest sinks,
in the north corners, are about 2.7 mm away by Manhattan distance, so the
tree is built with buffers 800 um apart on its trunk and leaf clusters of
at most eight sinks, the kit's fanout limit. It reached 1.73 ns of insertion
and 0.19 ns of skew over every register and SRAM clock pin at the slow
corner in release 1.0, and 2.19 ns and 0.26 ns in release 1.4, whose spare
islands led the tree builder to buffers alone (run record Clock tree of ``clk``).

Spare cells
-----------

Release 1.4 adds spare cells to the base, so that a fault found after the
base layers are made can be fixed by a metal-only revision. They stand in
islands, each a row of cells with its tie cells, on a grid laid over the
first placement. An island is placed at the centre of every grid bin whose
cells fill at least a tenth of its area, in the nearest row that is clear of
the SRAMs (15 um) and of the islands before it. The grid pitch is 220 um over
the block and 160 um over three boxes that hold the units that have changed
most: the carrier loop with the acquisition's start frequencies
(``loop_*``, ``best_freq``, ``gear_floor``, ``hypothesis``), the
acquisition's slicer distance (``distance``, ``best_distance``,
``symbol_distance``, ``score_*``), and the pass control with the registers.
Each box is the extent of those registers in the first placement, grown by
40 um.

Every island holds the same sixteen gates, so that a small change of state
logic (a decode, a select, an enable) can be built within one island:

.. list-table::
   :header-rows: 1

   * - cells
     - each island
     - added in the closer boxes
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - two each
     -
   * - ``sg13g2_and2_1``, ``sg13g2_mux2_1``
     - two each
     - two each
   * - ``sg13g2_buf_2``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``, ``sg13g2_xor2_1``
     - one each
     -
   * - ``sg13g2_sdfrbpq_1``
     -
     - one

The closer islands add two multiplexers and two AND gates, because a fix of a
24-bit register of the loop (``loop_freq``, ``best_freq``) that changes what
it loads needs a multiplexer, and possibly a gate, for each bit, which the
islands within about 250 um of those registers must cover, and one flop for a
new state bit. Every spare input is tied low, and a flop's reset high, through
tie cells shared by at most eight pins, the kit's fanout limit. Outputs are
left open. The islands are fixed before the timing-driven placement, which
places the logic round them, and every gate and tie of an island and its tie
nets are ``dont_touch``, so no later repair resizes, buffers or removes them.
The spare flops are not ``dont_touch``, because the clock tree builder must
connect their clock pins: they are clocked by ``clk``, take ``scan_en``, and
are stitched into the scan chains by location like every other flop, so the
chains still hold every flop and a spare flop is tested in its chain before it
is used.

The base of release 1.4 holds 29 islands, 10 of them in the closer boxes: 679
cells with their ties, 10 flops among them, and 6,902 um2, 1.0% of the
routed standard-cell area (run record Spare cells and the metal-only
revision). Five bins that qualify get no island, because their centres lie
on an SRAM or its clearance and no row within four row heights is clear: at
(780, 561), (1660, 561) and (2320, 561) um along the south ends of the
stacks, and at (340, 781) and (340, 1001) um on the west stack's edge. The
nearest islands to those points are 220 to 250 um away.

The metal-only revision uses 67 of the spare gates (24 multiplexers, 20 AND
gates, 15 NOR gates, 3 buffers, two OR gates, two XOR gates and one NAND
gate) and no flop: 60 for the lock check, and 7 for the sample port's tag
filter in the two islands nearest the sample port flops. Within 300 um of the centre of ``loop_freq`` it leaves 4
multiplexers, 16 AND, 16 NAND and 12 NOR gates, 16 inverters, 8 each of the
AOI, OAI and XOR gates, 5 buffers and 4 flops, so a second fix of a 24-bit
loop register that needs a multiplexer for each bit must reach islands 380
to 470 um away, or build each bit from an AOI gate and an inverter.

ECO of the next stepping
------------------------

The next stepping moves the sample-in pins of the base to the north edge and
raises the sample-in and LLR budgets to 4.1 and 4.5 ns. The base takes that
change as an ECO of its routed layout: the 24 ``smp_*`` pins move to Metal4
on the north edge at a 4.8 um pitch, from x = 109.92 um (``smp_valid``) to
220.32 um (``smp_tag[1]``), in the order that they had on the west edge, and
the cells on each port net (its input or output buffer, and the hold buffer
and antenna diode where there is one) move to the top row under the pin. The
ECO adds no flop, touches no clock cell and adds or moves at most 4% of the
cells of the layout it starts from.

From release 1.7 the ECO starts from the routed metal-only revision, not from
the routed base, because a next stepping takes every fix of the stepping
before it: the ECO then carries the lock check (Lock check) and the sample
port's tag filter (History) that the revision wired from spare cells, and
its function is the revision's. The revision's wiring stays as it is. Its spare gates and the nets that it rewired lie on no
sample-in port net, so the ECO moves the same 25 cells as release 1.6's ECO
on the base: the input buffers ``input51`` to ``input72``, the buffer
``hold11256`` on ``smp_valid`` (the base's hold repair named it), the output
buffer ``output130`` of ``smp_ready`` and the antenna diode on ``smp_q[6]``.
The revision adds, removes and moves no cell
and keeps every name of the base, so the list of changed cells that
sign-off's ``frozen`` check allows is release 1.6's list, now counted against
the revision's routed layout. The repair after the reroute found nothing to
fix, so no cell is added. The ECO keeps the revision's wired spare gates and
their nets out of its repair (``dont_touch``), and it keeps the revision's
timing of the carrier loop with it: the phase update at 0.786 ns and the
rotation stage at 0.655 ns at slow, against 0.800 and 0.785 ns on release
1.6's ECO on the base (run record ECO of the next stepping, On the
metal-only revision). A later metal-only fix of the ECO has the spare gates
that the revision left (Spare cells).

The base's flow pads its port inputs beyond what sign-off's parasitics ask.
Its tree and global-route stages pad every data input to 0.15 ns on
estimates, and its last repair also pads ends that meet the margin, so its
extrinsic input keeps 0.557 ns at slow at its own budget, behind delay cells
that a smaller size or none would replace. The ECO's own stages repair only
ends that fail and add no padding, so the ECO keeps those cells and 0.556
ns on the extrinsic input. The derivative's rule (Ports) is the reason for
the next build of the base. The released base, revision and ECO are not
laid out again, and they rebuild byte for byte (run record Dabih-TEQ4, Port
input padding).


Four-lane derivative
====================

Dabih-TEQ4 is a second block built from the same RTL with ``LANES`` set to
4, and from release 1.7 with the lock check of the metal-only revision. A
pass then takes 4 cycles a symbol instead of
8, so a station that runs more bursts through one equalizer needs half the
equalizer time a burst. The ports, clocks, modes, signal and supply
layers, IR drop limit, SRAMs, scan chains, clock gating and spare cells are
those of the base. The derivative is laid out for the top of the next
stepping, which moves the channelizer north and the decoder one position
east. Its sample-in pins stand on the north edge over the west band, where
the base's ECO puts them, and its sample-in and LLR budgets are those of the
next stepping, 4.1 and 4.5 ns (the constraints of the base's ECO). The
extrinsic, burst and register budgets are the block's. Release 1.5 laid the
derivative out for the current stepping; that layout went to no top and is
rebuilt from its own commit. The derivative takes no ECO.

From release 1.7 the derivative carries the lock check of the metal-only
revision (Lock check), with the revision's function and limit, because the
next stepping takes every fix of the stepping before it, and a top that holds
the base's revision or the derivative then sees the same behaviour from both.
It is an RTL change after the freeze, for review CL-1, made before the
derivative went to a top. The check enters the derivative's build as the
revision's own patch of the RTL, applied to a copy in the build folder
together with the lane count, and not as a setting in the RTL:

- ``rtl/`` stays the frozen RTL as it is, byte for byte, so the base and the
  revision, which are synthesized and laid out from it, rebuild byte for byte
  without depending on how a setting would be read or optimized away;
- the revision and the derivative take the check from one file, so its
  function cannot drift between the two, and the revision's bench and cases
  run on the derivative as they are;
- the derivative's sign-off reads the patched copy, so its bench, coverage,
  mutants and equivalence judge the RTL that it is built from.

The cost is that the check's RTL exists only as a patch: a later change of
the lines that it touches must keep the patch applying, which the
derivative's and the revision's builds show at once, because both stop when
it does not.

From release 1.9 the derivative also carries the sample port's tag filter
(History), for the same reason and by the same route as the lock check: the
revision's patch ``eco/other_tags.patch``, applied after the lock check, with
the revision's bench patch ``eco/other_tags_bench.patch``.

Dabih-TEQ4 reads its own ``ID``, 0x7E41, whose lane code 4 lets host
software tell it from the two-lane parts (interface description,
Identification). The value enters by the route of the lock check: a patch of
the copy (``eco/teq4_id.patch``), applied after the revision's patches, and a
patch of the bench copy that expects it (``eco/teq4_bench.patch``). The
revision's build takes neither, so the revision and the ECO read 0x7E01 as
the base does. The patch sets a constant rather than a lane code derived
from ``LANES``, because only the four-lane copy takes it. A two-lane copy with
the patch would read 0x7E41 too, and a copy at three, five or six lanes
would give a wrong lane code (design review, ID-1). From release 1.8 the
derivative's layout is built from the copy with the new ``ID``. Synthesis of
the copy with
the new ``ID`` gives 43,327 cells and 1,851,224 um2, against 43,171 cells and
1,849,131 um2 for the same copy with the ``ID`` patch reversed (the
derivative's synthesis stage, its own estimate). Two
constant bits account for a few cells, and the rest is synthesis's own
choice on a changed input.

The module, the LEF macro and the netlist keep the name ``dabih_teq``. A
top level holds either the base or the derivative, not both.

Outline
-------

The outline follows the rule of the base: a rectangle of about 1.8:1, long
edges north and south, with the routed cells and the SRAMs at 52% of the
core. Synthesis at four lanes gives 43,378 cells and 651,000 um2 without
the SRAMs. The first placement on a trial outline held 778,400 um2 of
cells, spares included. The base grew by a factor of 1.056 from placement to
routing in release 1.4, so the routed cells take about 822,100 um2. With
the SRAMs' 1,200,800 um2 the core needs 3,890,000 um2, which at 1.8:1
gives 2,646.24 by 1,470.42 um (5,513 sites by 389 rows). The die, with the
base's core margins, is 2,666.40 by 1,493.10 um, 3,981,202 um2.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west band
     - 320 um wide, as in the base
     - sample port flops and skid buffer in a strip under the north pins,
       front end
   * - sample stack
     - from x = 320 um, 784 um wide, 915 um tall
     - ``u_sample_store.u_bank_0`` to ``_3``
   * - centre column
     - 529 um wide, 89 um wider than the base's
     - the equalizer's run control and carrier loop, the soft mapper,
       the pass control and the burst port flops
   * - extrinsic stack
     - 784 um wide, 915 um tall
     - ``u_ext_store.u_bank_0`` to ``_3``
   * - east band
     - 218 um wide, as in the base
     - extrinsic port flops and LLR output stage in strips at their pins,
       deinterleaver, demapper
   * - south band
     - 555 um tall, 49 um taller than the base's
     - the four lanes, the feedforward window, tap store and the lanes'
       operand and tap registers, the lane sum and slicer, the registers,
       the register crossing, and the tail of the front end

The stacks, their channels, halos and orientations are those of the base,
hung from the north edge. The sample-in pins run east along the north edge
in the base's order, on Metal4 at a 4.8 um pitch, centred over the west
band: from x = 109.92 to 220.32 um, the positions that the base's ECO gives
them, so that a top finds the same pins at the same distances from the
north-west corner. The LLR and extrinsic pins stand on either side of the
middle of the east edge and the rest on the south edge with ``clk`` in its
middle, as in release 1.5. Their positions are given in the integration
notes.

Ports
-----

The port flops stand at their pins, as the timing budgets ask. Three
regions hold them, each a strip along its pins:

.. list-table::
   :header-rows: 1

   * - region
     - box
     - cells
   * - sample
     - 60 um deep under the north edge, from 40 um west of the first
       sample-in pin to 40 um east of the last (x = 70 to 260 um)
     - ``teq_sample_in``: the port flops, ``smp_ready`` and the two-entry
       skid buffer, 70 flops
   * - extrinsic port
     - 70 um deep along the east edge, from 20 um below the lowest
       extrinsic pin up to the middle of the edge
     - ``teq_ext_in``: the port flops and the ready flop, 8 flops
   * - LLR port
     - 70 um deep along the east edge, from the middle of the edge up to
       20 um above the highest LLR pin
     - the demapper's output stage: ``llr_valid``, ``llr_data``,
       ``llr_last``, the spare entry with its clock gate, ``stall`` and
       ``pass_done``, 53 flops and the clock gate

The gates from each input pin to its flops join the same region, and so
does the pin's buffer: two gates of the sample port, three of the
extrinsic port and 76 of ``llr_ready``, which are the output stage's load
enables and data select. The select also takes the demapper's own valid.
Left free, these gates are drawn halfway to the demapper, and the
``llr_ready`` path then runs through seven cells and 1,400 um of wire
although its flops stand by the pin (run record Dabih-TEQ4). The back
region of the demapper and the deinterleaver ends where the east strips
begin, because the legalizer gives a place that two regions share to one of
them only.

The strips are 70 um deep, so that the LLR strip's cells, with the repair
and hold buffers that join them, fill about half of its rows. Flops at
their pins see a minimum input delay of 0 ns with almost no wire, so their
inputs need hold padding, and only sign-off's parasitics tell how much.
The tree and global-route stages on estimates, and the router's repair
after detailed routing on its own extraction, pad hold to 0.15 ns. They
time every data input from 0.25 ns (``constraints/estimate_port_hold.sdc``),
so none of them pads a port input. The route stage's last repair, on
sign-off's corner parasitics, reads the budgets' own minimum delay of 0 ns
again and pads to the margin of 0.10 ns only the inputs that miss it. The
base's last repair also pads ends that already meet the margin, which the
derivative's settings turn off (``hold_pad_met_ends``). ``make
port-inputs`` fails a delay cell in a port input's fan-out whose next
smaller size would still leave 0.11 ns of hold at fast on the worst path
through it, and a hold buffer that leaves as much without its own delay
(the 0.01 ns above the margin are twice the largest change that the routes
after the last repair made). In release 1.7 the raised start did not
reach the router's repair, and that repair and the padding of met ends
turned the input buffer of ``ext_valid`` into a delay cell of 0.602 ns
(DQ-25, run record Dabih-TEQ4, Port input padding).

The estimate stages still pad paths that run from the inputs through logic,
such as the tag filter's from ``smp_tag`` and ``smp_valid`` to ``port_valid``
and ``smp_ready``, which the raised start does not cover. Where those cells
leave more than the margin on sign-off's parasitics, the finish stage of the
derivative takes them down on the routed database (``resize_cells`` in
``flow/dabih_teq4.tcl``): a smaller cell fits the larger one's site, and its
nets are routed again. The same stage routes again, from Metal2 up, a net
whose Metal1 access at a pin broke the spacing rule (``reroute_nets``, run
record Samples of other tags at the sample port).

The flow times the ports at the next stepping's budgets and keeps no margin
beyond them. At the placement, with ideal clocks, ``llr_ready`` keeps 1.81 ns
and the extrinsic input 1.76 ns at these budgets, more than four times the
0.41 ns that the block keeps. From ``llr_ready`` the block has 8.138 - 4.5 -
0.25 = 3.39 ns, less the capture clock's offset from the mean register
arrival from which the budget counts, less the scan flop's setup time. On
the routed layout at slow the capture clock arrives 0.168 ns before the
mean and the setup time is 0.354 ns, which leaves 2.866 ns, and the path
takes 1.364 ns through seven cells and 163 um of wire, for 1.501 ns of
slack. Its hold at fast is 0.149 ns. The extrinsic input keeps 1.249 ns
(``ext_valid`` to the ready flop) and the sample-in input 2.271 ns.

The sample-in path runs from the north pins into the port flops and the
skid buffer in their strip, 60 um under the pins, and from the skid buffer
into the preamble detector. Its flops stand in the west band, 1,607 of
2,084, and between the stacks in the centre column, 464 of them (routed
layout of release 1.6), as the base's stand in three clusters. The
derotator and the interpolator follow at the south end of the west band. The interpolated symbols are packed into the sample
store's write words by its logic in the channels of the sample stack. Every
stage after the port flops is a whole cycle from flop to flop, as in the
base.

Placement of the lanes
----------------------

The equalizer's data moves from the sample stack into the feedforward
window, from the window and the tap store into the lanes' operand and tap
registers, through the lanes' two multiplier stages, into the lane sum,
and through the feedback subtract and the slicer into the demapper in the
east band. The slicer's decision and error go back to every lane within a
cycle or two. The extrinsic means of the soft mapper come from the
extrinsic stack to the north. The placement is planned along that flow:

.. list-table::
   :header-rows: 1

   * - choice
     - what it keeps short
   * - window, tap store and operand registers at the south end of the
       centre column and the top of the south band, between the sample
       stack's read capture and the lanes
     - the fan-out of each operand register to its lane, which the synthesis
       estimate named as the longest path at four lanes (0.08 ns of slack)
   * - the four lanes in the south band, lanes 0 and 1 under the centre
       column and lanes 2 and 3 under the west end of the extrinsic stack
     - the operand and tap fan-out, with every lane's registers centred
       within about 770 um (Manhattan) of the operand registers
   * - the lane sum, feedback tap 1 and the slicer at the east end of the
       lanes, between the lanes and the demapper
     - the one-cycle decision feedback and the path to the demapper, at the
       cost of the lane products of lanes 0 and 1, which travel 750 to
       820 um to the sum
   * - the added width in the centre column and the added height in the
       south band
     - the equalizer's growth stays between the two stacks and next to the
       lanes, and the west and east bands keep the base's paths to the
       ports
   * - ``clk`` in the middle of the south edge
     - the tree's first levels to the lanes and the equalizer, which sit
       nearest the root

The placer is timing driven and holds no unit of the equalizer to a box.
A region that held the lane sum between the two lane pairs was tried and
gave less slack (run record Dabih-TEQ4), so the sum is left where the
placer takes it. In the routed layout the registers of lanes 0 and 1 centre
at x = 1,169 and 1,295 um, those of lanes 2 and 3 at 1,794 and 1,842 um, the
operand registers at 1,311 um and the lane sum at 1,983 um, all within
480 um of the south edge (``scripts/unit_centres.py`` on the routed DEF of
release 1.6). After routing, the path that binds is the lane sum, from the
product registers of lane 1 to the sum's register (0.750 ns at slow on
sign-off's parasitics), while the operand fan-out keeps 1.009 ns or more.
The burst ports, whose flops are not held at their pins, keep 2.72 ns or
more.

Spare cells and clock tree
--------------------------

The spare cells follow the rule of the base on the derivative's first
placement. It holds 33 islands, 14 of them in the closer boxes: 791 cells
with their ties, 14 flops, 8,201 um2 (release 1.5: 38, 19, 931, 19 and
9,825 um2, on its own first placement). The box of the pass control and the
registers is 409 by 927 um against the base's 278 by 739 um, because the
registers spread further in the derivative's first placement. Ten bins that
qualify get no island, because their centres lie on an SRAM or its
clearance: seven along the south ends of the stacks at y = 561 and 571 um,
two at (340, 1001) and (340, 1221) on the west stack's edge, and one at
(1660, 1001) on the extrinsic stack's west edge.

The clock tree is built from buffers and inverters of drive 4, 8 and 16
(``sg13g2_buf_4``, ``_8``, ``_16`` and ``sg13g2_inv_4``, ``_8``, ``_16``).
Left to its own choice the tree builder keeps to one family of buffers,
which on release 1.5's placement gave 2.74 ns of insertion, above the limit
of 2.7 ns, and 0.46 ns of skew. With the inverters beside the buffers each
level can take the cell whose delay matches its branch, and the tree
reached 2.28 ns of insertion and 0.25 ns of skew at the slow corner on that
placement, with about the same tree area and clock power (run record
Dabih-TEQ4), and 2.01 ns and 0.22 ns on this release's. A tree of the two
largest buffers alone gave 0.25 ns more setup slack on the lane sum, but
19% more tree power, 38% more tree area and less slack on the extrinsic and
``llr_ready`` inputs, so the mixed list was kept.

The layout of release 1.9
-------------------------

Release 1.9 synthesizes and lays out the derivative again from its RTL with
the lock check, the tag filter and its own ``ID``, on the same outline,
bands, stacks, port strips, pins, spare-cell rule and clock-tree cell list,
with the route stage's hold rule and the finish stage's resized cells and
routed net of the Ports subsection. The figures above that name release 1.6
were taken from that release's layout; those of release 1.9's layout are
these (record run of the derivative at commit 47c39f5, timing at slow on its
parasitics, run record Samples of other tags at the sample port):

- Synthesis gives 42,918 cells (43,319 in release 1.8). The tag filter adds
  a few gates, and the rest is synthesis's own choice on a changed input.
- The spare rule gives 37 islands, 19 of them in the closer boxes: 910
  cells with their ties, 19 flops and 9,633 um2. Eight bins that qualify
  get no island, along the south ends of the stacks and on the west
  stack's edge.
- The lane sum binds, from the product registers of lane 1 to the sum's
  register, at 0.662 ns. The operand fan-out keeps 0.867 ns.
- The sample-in input keeps 2.130 ns, on the tag filter's path from
  ``smp_tag[1]`` into ``smp_ready``, ``llr_ready`` 1.461 ns and the
  extrinsic input 1.532 ns. Every data input keeps at least 0.112 ns of
  hold at fast (``bst_start``).
- The carrier loop's phase update keeps 2.039 ns, the ``loop_freq`` D pins
  2.253 ns, the rotation stage 0.685 ns and the check's path from the pass
  distance to ``loop_freq`` 3.546 ns (release 1.8: 1.940, 2.103, 0.806 and
  4.087 ns).
- The clock tree reaches 2.226 ns of insertion and 0.283 ns of skew at
  slow (2.140 and 0.211 ns in release 1.8).

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - path
     - budget inside the block
     - design
   * - extrinsic port to its flops
     - 8.138 - 5.3 - 0.25 = 2.59 ns, less the clock's skew
     - flops at the east pins; the deinterleaver's address starts from the
       registered valid
   * - ``llr_ready`` to the LLR port flops
     - 8.138 - 3.7 - 0.25 = 4.19 ns, 3.39 ns after the ECO and in
       Dabih-TEQ4
     - a load enable of a few gates, the output stage placed by the east
       pins
   * - sample port, LLR outputs, ``smp_ready``, ``ext_ready``
     - from or to a flop
     - port flops at their pins
   * - decision feedback
     - one cycle
     - slicer, level select, carry-save subtract of the first feedback tap
   * - SRAM read
     - two cycles
     - data 6.3 to 6.7 ns after the clock at the slow corner leave no room in
       one cycle with the derate and uncertainty; a bank is never read in
       two consecutive cycles and the SRAM holds its data until its next
       read (assertions in the SRAM wrapper), so the read is a two-cycle path

Units
=====

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
   * - ``teq_sample_in``
     - sample port flops, a two-entry skid buffer and, except in the base, the
       drop of other tags
   * - ``teq_preamble``
     - tag filter, history queue, correlator, detection, timing and frequency
       estimate, search window
   * - ``teq_derotator``
     - phase accumulator, sine table and complex multiply
   * - ``teq_interp``
     - two samples to one symbol at the found fraction
   * - ``teq_sample_store``
     - packs three symbols a word, four SRAMs, read capture
   * - ``teq_lane``
     - one complex product a cycle in two pipeline stages, and the sign-LMS
       update of the tap it multiplies
   * - ``teq_dfe``
     - run control and acquisition, carrier loop and window rotation,
       feedforward window, feedback history, tap store, issue schedule, lane
       sum, feedback tap 1, slicer and error
   * - ``teq_soft_mapper``
     - extrinsic store reads, means and variances
   * - ``teq_demapper``
     - LLRs and the two-entry output stage with the LLR port flops
   * - ``teq_ext_in``
     - extrinsic port flops and the ready flop
   * - ``teq_deinterleaver``
     - phase control and the store address of each extrinsic
   * - ``teq_ext_store``
     - four SRAMs, masked writes, clearing, read capture
   * - ``teq_pass_ctrl``
     - burst port flops, burst and pass sequence, clock-gate enables
   * - ``teq_regs``, ``teq_cfg_port``
     - register file, burst copy, and the handshake crossing
   * - wrappers
     - ``teq_sram_512x64``, ``teq_clock_gate``, ``teq_sync``,
       ``teq_reset_sync``

Unit interfaces
---------------

The signals between units are named in the top module. Their timing rules:

- A valid/ready pair transfers in every cycle where both are high. Every
  other ``valid`` signal between units is a one-cycle pulse with no
  back-pressure.
- The preamble unit sends the rotated samples' sources in order from
  ``x[b0]``, at most one a cycle, ``out_first`` on ``x[b0]``, and exactly
  ``2N`` of them. ``nco_start``, ``nco_inc`` and ``mu`` are stable from ``out_first`` until
  the burst ends. The derotator and the interpolator keep a fixed latency.
- ``capture_done`` pulses once, after the word holding symbol ``N - 1`` has
  been written.
- A store read (``rd_req`` with ``rd_word``) returns ``rd_valid`` and
  ``rd_data`` exactly two cycles later, whatever else happens in between.
  ``rd_data`` comes from the banks, through the bank select, in the
  ``rd_valid`` cycle. The SRAM holds it until its next read, and the register
  of the reading unit that takes it ends the two-cycle path. This is the
  two-cycle path of the constraints.
  ``rd_req`` never reaches the same bank in consecutive cycles, and a store is
  never read and written in one cycle.
- The extrinsic store takes 512 cycles to clear after ``clear``. The first
  decoder phase can't start sooner, because capture takes longer.
- The extrinsic port unit forwards every beat that moves at the port. The
  deinterleaver's ``open`` tells it when to offer ``ext_ready``: ``open`` is
  high during a phase except while the next beat at the port would be the
  phase's beat ``4 D``, and it falls once the ending beat reaches the
  deinterleaver. The port unit keeps ``ext_ready`` up for that last beat
  itself and drops it after a beat with ``ext_last``, so no beat of the next
  phase is taken early.
- A lane computes ``prod`` two cycles after ``in_valid`` and ``tap_new`` one
  cycle after it. While ``hold`` is high, a lane keeps every register, and the
  equalizer presents no new input.
- ``eq_stall`` comes from a flop. A beat that the equalizer presents while it
  is low is taken. The equalizer stops its whole pipeline and the lanes while
  it is high.
- ``core_ready`` is high from the end of a training, once the window and
  history of the first data symbol are loaded and the lanes have drained,
  until ``core_pass``. Every ``core_pass`` clears the soft mapper's queue,
  because the equalizer may leave entries of the previous pass untaken.
  ``pass_done`` pulses when the beat with ``llr_last`` is taken at the port.
