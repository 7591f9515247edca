Numerics
========

This chapter fixes the integer arithmetic of every unit, so that the RTL and
the bit-exact model in ``model/fde_model.py`` agree bit for bit. Every value is
a two's complement integer. A value written with a block exponent E stands for
the real number ``m * 2^E``, where m is the stored integer.

Operators
---------

.. list-table::
   :header-rows: 1

   * - Operator
     - Definition
   * - ``rnd(x, s)``
     - ``(x + 2^(s-1)) >>> s`` for s > 0, x for s = 0, ``x << -s`` for s < 0.
       Round half up, arithmetic shift.
   * - ``rnd15(x)``
     - ``rnd(x, 15)``, for products with a Q15 operand
   * - ``sat16(x)``
     - x clamped to [-32768, 32767]
   * - ``satN(x)``
     - x clamped to [-2^(N-1), 2^(N-1) - 1]
   * - ``bitlen(p)``
     - number of bits of the unsigned value p: 0 for p = 0, 12 for 4095, 13
       for 4096
   * - ``sig(x)``
     - width of the shortest two's complement form of x: 1 for 0 and -1, 16
       for 32767 and -32768, 17 for 32768
   * - ``peak``
     - ``max(|I|, |Q|)`` over the values named, 0 to 32768

A complex value in memory is 32 bits, ``{Q[15:0], I[15:0]}``. A complex
product ``a * b`` has the components ``aI*bI - aQ*bQ`` and ``aI*bQ + aQ*bI``,
each formed exactly (33 bits) before any rounding. Rounding and saturation of a
complex value act on each component.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``A``
     - 4096
     - Amplitude of each component of a written-back decision
   * - ``H_FRAC``
     - 12
     - Fraction bits of a channel estimate (Q3.12)
   * - ``X_EXP``
     - 5
     - Fixed block exponent of the solver's output
   * - ``D_NORM``
     - 34
     - ``log2`` of the mean decision spectrum power, ``512 * 2 * A^2``
   * - ``FIRST_SHIFT``
     - 2
     - Shift of the first pass of every transform

Sine table
----------

One table serves as the transform's twiddles and the slicer's phasors. For
k = 0 to 511::

    tab(k) = ( c(k), s(k) )
    c(k)   = clamp(floor(32768 * cos(2 pi k / 512) + 0.5), -32767, 32767)
    s(k)   = clamp(floor(32768 * sin(2 pi k / 512) + 0.5), -32767, 32767)

The table is Q15. The value +1 is held as 32767 and -1 as -32767, so a
conjugate is always representable. ``model/fde_model.py`` gives the table as
``sine_table()``, and ``model/unit_vectors.py`` writes it as a ``memh`` file.
The transform uses k = 0 to 255 and the slicer all 512 entries.

MAC lane
--------

MAC mode forms ``p = a * b``, or ``conj(a) * b`` where ``conj_a`` is set, and
``acc = (clear ? 0 : acc) + p``. Both are exact. The accumulator has 40 bits
per component. No use in this chip sums more than four products of 16-bit
operands, so it never wraps.

Butterfly mode forms, per component::

    t  = rnd15(w * b)                 18 bits, never saturated
    x0 = sat16(rnd(a + t, shift))
    x1 = sat16(rnd(a - t, shift))

Saturation happens only at ``x0`` and ``x1``. The transform's shift rule below
keeps every butterfly output inside 16 bits, so in the transforms the
saturation never acts.

Transforms
----------

A transform is 512 points, in place, on 1 to 4 complex streams (elements)
that share the transform's shifts. It has nine radix-2 stages with the
multiply-first butterfly (``a + W b``, ``a - W b``). The stages are grouped
into five memory passes of 1,024 cycles: a single-stage pass first, then four
double-stage passes (radix-2 squared).

Forward transform (``inverse`` = 0): natural order in, transform order out.
Stage j (0 to 8) has half-span ``len = 256 >> j``. The element at address i
with ``(i / len)`` even is ``a``, its partner at ``i + len`` is ``b``. The
butterfly's group is ``g = i / (2 len)``, and its twiddle is::

    W = conj(tab(brv8(g)))

where ``brv8`` reverses the 8-bit value g. Address i of the output holds bin
``brv9(i)``. This order is the transform order, and every spectrum in the chip
(receive banks, channel estimates, working blocks) is held in it.

Inverse transform (``inverse`` = 1): transform order in, natural order out.
Stage j has half-span ``len = 1 << j``. The partner rule is the same. With
``m = i mod len``, the twiddle is::

    W = tab(m << (8 - j))

Neither direction scales by 1/512. The forward output is
``sum_n x(n) W512^(nk)`` and the inverse output ``sum_k X(k) W512^(-nk)``, both
times ``2^-E`` where E is the transform's exponent.

.. list-table:: Passes
   :header-rows: 1

   * - Pass
     - Forward stages (len)
     - Inverse stages (len)
     - Shift
   * - 0
     - 0 (256)
     - 0 (1)
     - ``FIRST_SHIFT`` = 2
   * - 1
     - 1, 2 (128, 64)
     - 1, 2 (2, 4)
     - from the peak of pass 0's output
   * - 2
     - 3, 4 (32, 16)
     - 3, 4 (8, 16)
     - from the peak of pass 1's output
   * - 3
     - 5, 6 (8, 4)
     - 5, 6 (32, 64)
     - from the peak of pass 2's output
   * - 4
     - 7, 8 (2, 1)
     - 7, 8 (128, 256)
     - from the peak of pass 3's output

Block floating point
~~~~~~~~~~~~~~~~~~~~

The peak of a pass's input is the peak of everything the previous pass wrote,
over all active elements. The transform measures it on the values it writes.
The first pass has no measured input, so its input peak is given as full scale
(32768) and its shift is fixed at 2. A double-stage pass takes its shift S
from its input peak P::

    S = clamp(bitlen(P) - 12, 0, 3)

.. list-table:: Pass shift
   :header-rows: 1

   * - Input peak P
     - S
     - First stage shift
     - Second stage shift
   * - 0 to 4,095
     - 0
     - 0
     - 0
   * - 4,096 to 8,191
     - 1
     - 1
     - 0
   * - 8,192 to 16,383
     - 2
     - 1
     - 1
   * - 16,384 to 32,768
     - 3
     - 2
     - 1

The first stage of a pass takes ``ceil(S/2)`` and the second ``floor(S/2)``.
The thresholds keep every value inside 16 bits. A stage at most doubles the
largest modulus, and a modulus is at most sqrt(2) times the peak. With
``P < 4096 * 2^S`` the output modulus of a double stage is below
``4 sqrt(2) * 4096 = 23,170``, and after its first stage below 23,170 too,
since ``S - ceil(S/2) <= 1``. The first pass gives at most
``2 sqrt(2) * 32768 / 4 = 23,170``. Rounding adds a few LSB. The thresholds
are powers of two so that S is a leading-one position.

The transform's exponent is the sum of its five shifts (2 to 14), and its
output peak is the peak of the last pass's output. Both are reported with
``done``.

.. list-table:: Transforms of a block
   :header-rows: 1

   * - Phase
     - Direction, elements
     - Exponent
     - Peak used by
   * - ``PH_FFT_RX``
     - forward, 4 hydrophones
     - ``exp_rx``
     - --
   * - ``PH_IFFT``
     - inverse, U users
     - ``exp_time``
     - ``peak_time``: phase detector
   * - ``PH_FFT_DEC``
     - forward, U users
     - ``exp_dec``
     - --

Units of the spectra
--------------------

The received spectrum Y of hydrophone h is the forward transform of its 16-bit
samples, ``Y = mY * 2^exp_rx``. The decision spectrum D of user u is the
forward transform of its written-back decisions (amplitude A),
``D = mD * 2^exp_dec``. Its mean power per bin is ``2^D_NORM``. The channel
estimate ``H_uh`` is Q3.12 and maps D to Y: ``Y_h = sum_u (H_uh / 2^12) D_u``.
It is stored in the channel memories in transform order.

The noise variance field is the variance of one component (I or Q) of the
noise of a time sample, in LSB squared of the sample port. This is also the
per-component noise variance per bin of the received spectrum normalized by
``1/sqrt(512)``. A field value of 0 is taken as 1. In the units above the
MMSE regularization ``sigma^2`` (noise power over decision power per bin) is
``noise_var / A^2 = noise_var * 2^-24``, which is exactly one LSB of
``H^H H`` per unit of ``noise_var``.

MMSE solve
----------

Each bin k is solved alone. Users are numbered 0 to U-1, and only the U x U
system is formed.

Lane products
~~~~~~~~~~~~~

With ``H_uh`` the channel memories' word for bin k and ``Y_h`` the receive
bank's, the lanes form, exactly, for ``i >= j``::

    R_ij = sum_h conj(H_ih) * H_jh        (40 bits, LSB 2^-24)
    z_i  = sum_h conj(H_ih) * Y_h         (40 bits, LSB 2^(exp_rx - 12))

and the solver adds ``noise_var`` to each ``R_ii``. For U = 3 this is 6 x 4
covariance and 3 x 4 matched-filter products: 36, or 18 cycles of two lanes.
U = 2 takes 20 products and U = 1 takes 8. The imaginary part of ``R_ii`` is
exactly zero.

Solver numbers
~~~~~~~~~~~~~~

The solver works on numbers of mantissa and exponent. A solver number is a
complex mantissa ``(mI, mQ)`` of 16 bits each with one signed exponent e of
10 bits. Its value is ``m * 2^e``. Pivots and reciprocals are solver numbers
with ``mQ`` = 0.

``norm(S, L)`` turns an exact complex integer S with LSB ``2^L`` into a solver
number. With ``n = max(sig(SI), sig(SQ))`` and ``k = n - 16``::

    m = S >>> k   (k > 0, floor),   S << -k   (k <= 0)
    e = L + k

If S is zero, the result is zero with ``e = -512``. A nonzero result has at
least one component outside [-16384, 16383].

``msub(a, b, c)`` forms ``a - b * c``, where b or c may be conjugated. The product
``P = b.m * c.m`` is exact, with ``eP = b.e + c.e``. Both terms are aligned to
the LSB exponent ``L = max(a.e - 24, eP - 7)``::

    A' = a.m * 2^(a.e - L)      (floor where the exponent is negative)
    P' = P   * 2^(eP - L)       (likewise)
    result = norm(A' - P', L)

A zero operand contributes zero: ``msub(a, b, c) = a`` where b or c is zero,
and ``norm(-P, eP)`` where a is zero. ``mul(b, c) = norm(P, eP)``. Where the
result is a pivot, its ``Q`` component is set to zero before ``norm``.
``A' - P'`` needs 41 bits per component. Two-term sums are two ``msub`` steps
in the order given below, each normalized.

The solver's inputs are ``norm(R_ij, 0)``, taken after ``noise_var`` is added
to the diagonal, and ``norm(z_i, 0)``.

Reciprocal
~~~~~~~~~~

``recip(d)`` of a pivot d gives ``r = (y, 0) * 2^(-d.e - 29)``, where y is
formed from the mantissa ``m = d.mI`` (16384 to 32767) by a 64-entry seed
table and one Newton step::

    i    = (m >> 8) - 64
    y0   = SEED[i] = floor((2^30 + mid) / (2 mid)),  mid = 256 i + 16512
    p    = m * y0
    t    = (2^30 - p) >> 14
    y    = clamp((y0 * t) >> 15, 16384, 32767)

The reciprocal saturates at its exponent limit: a pivot below 1 (``d.mI <= 0``,
or ``d.e < -14``) is taken as 1, and gives ``r = (32767, 0) * 2^-15``. A pivot
is never below ``noise_var`` in exact arithmetic, so the limit only catches
rounding in a nearly singular bin. The unit is two 16-bit multiplies and a
table, about six pipeline stages.

Factor and solve
~~~~~~~~~~~~~~~~

For U = 3 the solver forms, in this order (``~`` marks a conjugate,
``Re`` a pivot result)::

    d0  = R00                            r0 = recip(d0)
    L10 = mul(R10, r0)                   L20 = mul(R20, r0)
    d1  = Re msub(R11, ~R10, L10)
    c21 = msub(R21, L20, ~R10)
    r1  = recip(d1)
    L21 = mul(c21, r1)
    d2  = Re msub(Re msub(R22, ~R20, L20), ~c21, L21)
    r2  = recip(d2)

    v0 = z0
    v1 = msub(z1, L10, v0)
    v2 = msub(msub(z2, L20, v0), L21, v1)
    w0 = mul(v0, r0)      w1 = mul(v1, r1)      w2 = mul(v2, r2)
    x2 = w2
    x1 = msub(w1, ~L21, x2)
    x0 = msub(msub(w0, ~L20, x2), ~L10, x1)

That is 7 factor products and 9 substitution and scaling products on the
solver's own multiplier. U = 2 keeps the rows and columns 0 and 1 (2 and 4
products), and U = 1 computes only ``d0``, ``r0`` and ``x0 = mul(z0, r0)``.

Output
~~~~~~

The solution of user i is written to element i of the working pair, at the
bin's address, with the fixed exponent ``X_EXP``. With ``x = (m, e)`` and
``k = e + 7 + exp_rx``::

    out = sat16(m << k)      (k >= 0)
    out = rnd(m, -k)         (k < 0)

A zero solution gives zero. ``fde_solver`` reports no exponent: the block
exponent of its output is ``X_EXP`` in the units of D, for every block.

Slicing pass
------------

The pass runs in time order, n = 0 to 511, with three slots per n. Slot u
serves user u, and slots of users at or above U are idle, so the pass always
takes 1,536 slots. Each user has a phase loop: a 16-bit phase accumulator
``theta`` (unsigned, 2^16 per turn) and a 24-bit signed frequency register
``nu`` (2^24 per turn per symbol, 8 fraction bits below ``theta``).

Update lag
~~~~~~~~~~

For n >= 2 the phasor of symbol n of user u comes from u's loop state after
u's symbol n-2. Symbols 0 and 1 of a block use the state the block started
with, which is the state after the last symbol of the previous processed
block, or zero after a clear.

Per symbol
~~~~~~~~~~

With ``s`` the time sample (16-bit complex, element u, address n)::

    p    = ((theta + 64) >> 7) mod 512
    P    = tab(p)
    q    = rnd15(s * conj(P))                   18 bits, not saturated
    dI   = (qI < 0) ? -1 : +1                   zero counts as positive
    dQ   = (qQ < 0) ? -1 : +1
    a    = training ? training symbol : (dI, dQ)
    err  = qQ * aI - qI * aQ
    eps  = sat16(rnd(err << 14, bitlen(peak_time)))
    nu'    = sat24(nu + rnd(eps << 8, KI))
    theta' = (theta + rnd(nu, 8) + rnd(eps, KP)) mod 2^16
    wb   = ( rnd(aI * c(p) - aQ * s(p), 3), rnd(aI * s(p) + aQ * c(p), 3) )

The update of symbol n acts on the state after symbol n-1, and ``theta'``
uses the old ``nu``. ``wb`` (components at most 8,192, amplitude
``A`` times the phasor) is written back in place of s. The decision
``(dI, dQ)`` goes to the frame buffer, bit 0 set where ``qI < 0`` and bit 1
where ``qQ < 0``, even in a training block. ``exp_time`` is not needed.

The error is normalized by the time-domain peak, so the loop gain does not
depend on the signal level or on the convergence of the channel estimates.
Per accumulator LSB of phase error, ``eps`` is between about 1.2 and 2.4
LSB, depending on where the peak lies within its octave. With the reset gains
(KP = 4, KI = 9) the loop then has a natural frequency of 0.05 to 0.07 rad per
symbol and a damping of 0.8 to 1.1.

Loops across blocks
~~~~~~~~~~~~~~~~~~~

The state carries from block to block without a correction for the prefix or
any gap, so the phase turned between two blocks must stay well inside 45
degrees. Every clear of the channel estimates restarts all loops at zero. A
marked block (``loop_freeze``) is sliced with its starting state for every
symbol, and leaves the state unchanged.

Training sequences
------------------

Each user has a 15-bit Fibonacci LFSR with the polynomial ``x^15 + x^14 + 1``
(period 32,767). Each step outputs bit 14 and shifts in
``bit14 xor bit13`` at bit 0. A symbol takes two steps: the first bit gives I,
the second Q, and a bit of 1 maps to -1, 0 to +1.

.. list-table::
   :header-rows: 1

   * - User
     - Seed
   * - 0
     - ``0x0001``
   * - 1
     - ``0x7354``
   * - 2
     - ``0x6F0E``

The LFSRs restart from their seeds at every clear and run on from block to
block through the training blocks (1,024 steps a block for every user, U or
not). Restarting them at every block would send the same sequence in every
training block, which leaves the per-bin channel of two or more users
unidentifiable.

Channel update
--------------

The update runs on good blocks only. The decision FFT gives ``D_u`` with
``exp_dec``. With ``MU`` the update shift, for each bin and hydrophone::

    delta = exp_rx + 12 - exp_dec                   (0 to 24)
    acc_h = sum_u H_uh * D_u                        lanes, exact, LSB 2^(exp_dec - 12)
    e_h   = sat16(rnd((Y_h << delta) - acc_h, delta + 1))    LSB 2^(exp_rx + 1)
    g     = 21 + MU - exp_dec - exp_rx
    H_uh  = sat16(H_uh + rnd(conj(D_u) * e_h, g))   product on the lanes, exact

``(Y_h << delta) - acc_h`` needs 42 bits. A negative g is a left shift. Every
``H_uh`` of the bin is computed from the old estimates. The step is
``2^-MU |D_u|^2 / 2^D_NORM`` per bin, an LMS step normalized to the mean
decision power. The lanes do U x 4 products for ``acc`` and U x 4 for the
update: 24 for U = 3, 12 cycles of two lanes.

Marked blocks, clears and training
----------------------------------

A clear writes zero to every channel word and restarts the loops and the
LFSRs. The first T good blocks processed after a clear are training blocks
(T latched with each block). Marked blocks are processed from zeros for their
missing samples, with frozen loops and no update, and count toward nothing.

Precision
---------

The figures of the quality run are in the model chapter. A transform keeps
about 60 dB of signal-to-rounding ratio for inputs above 1,000 LSB RMS. The
fixed first shift costs weak inputs: at 60 LSB RMS the forward transform keeps
35 dB. The solver's outputs agree with a floating-point solve to a median
relative error of 2e-4. The phasor table
has 512 entries, so the derotation error is at most 0.35 degrees.
