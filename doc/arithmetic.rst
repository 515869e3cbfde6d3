Manitou-PMON arithmetic
=======================

Every result of the block is defined here on integers, step by step, so that
the reference model and the RTL agree bit for bit. Shifts written ``>>>``
are arithmetic (floor), ``>>`` are on unsigned values, and no step rounds
unless it says so. Widths are the smallest that hold every reachable value.
The RTL may carry more bits where the value is the same.

Component order
---------------

A bin holds eight components in the order of ``train_data``: H11 real, H11
imaginary, H12 real, H12 imaginary, H21 real, H21 imaginary, H22 real, H22
imaginary (index 0 to 7). The same order is used for the sums in the banks
(component c in bits 24c+23 to 24c of the 192-bit bin word) and for the
normalized mantissas (component c in bits 16c+15 to 16c).

Accumulation
------------

Each sum is 24-bit two's complement. The first beat of a bin in a window
writes the sign-extended beat; later beats add with saturation to the range
-2^23 to 2^23 - 1. A bin that no beat of the window reached reads as zero.
A saturation of any component raises the window's saturation flag.

Normalization
-------------

For one bin, let ``n`` be the smallest count of redundant sign bits over its
eight sums (for a 24-bit value v, the number of leading bits after the sign
bit that equal it, 0 to 23). Each mantissa is the 16-bit value
``(v << n) >>> 8``, taken on a 32-bit signed intermediate. Where all eight
sums are zero, ``n`` = 24 and every mantissa is zero. ``n`` is the bin's
shift (5 bits); the sum is about mantissa x 2^(8 - n).

Solver, per slot
----------------

Slot k (0 to 511) takes A = bin k and B = bin k+1 as normalized mantissas
(for slot 511, B is all zero). Complex products are
``(xr + j xi)(yr + j yi) = (xr yr - xi yi) + j (xr yi + xi yr)``, and every
product and sum below is exact.

M = B adj(A), 8 real sums of four products, 34-bit signed::

    M11 = b11 a22 - b12 a21        M12 = b12 a11 - b11 a12
    M21 = b21 a22 - b22 a21        M22 = b22 a11 - b21 a12

H^H H of A, 34-bit signed::

    p    = a11r^2 + a11i^2 + a21r^2 + a21i^2
    q    = a12r^2 + a12i^2 + a22r^2 + a22i^2
    r_re = a11r a12r + a11i a12i + a21r a22r + a21i a22i
    r_im = a11r a12i - a11i a12r + a21r a22i - a21i a22r

The trace is taken from M renormalized as one block: ``m`` is the smallest
count of redundant sign bits over its eight 34-bit values (0 to 33, or 34
where all are zero), and each value becomes the 16-bit ``(v << m) >>> 18``
on a 64-bit signed intermediate. Call the results N11 to N22. Then, with
complex 17-bit sums shifted back to 16 bits and applied to the real and
imaginary parts separately::

    t = (N11 + N22) >>> 1

The half difference of the diagonal is taken exactly, 34-bit signed::

    D = (M11 - M22) >>> 1

At a small phase difference D, M12 and M21 are far smaller than the
diagonal, so they are renormalized as a group of their own: ``ms`` is the
smallest count of redundant sign bits over the six 34-bit values D_re,
D_im, M12_re, M12_im, M21_re and M21_im (0 to 33, or 34 where all are zero),
and each becomes the 16-bit ``(v << ms) >>> 18``. Call the results dr, di,
n12r, n12i, n21r and n21i. ``ms`` is never below ``m``, and the scale of the
group against the block is carried as::

    s_shift = min(31, ms - m)                       5-bit unsigned

s^2 is formed at the scale of the group, 34-bit signed::

    s2_re = dr dr - di di + n12r n21r - n12i n21i
    s2_im = dr di + di dr + n12r n21i + n12i n21r

The slot passes on t, s2, s_shift, p, q, r and the two shifts (of A and B).

CORDIC
------

One CORDIC form serves every operation: 18 iterations (i = 0 to 17),
coordinates x and y of 40 bits signed, angle z of 22 bits signed in units of
pi / 2^20 (so pi is 2^20). The angle table is
``atan_i = round(atan(2^-i) x 2^20 / pi)``::

    262144 154753 81767 41506 20834 10427 5215 2608 1304 652
    326 163 81 41 20 10 5 3

Vectoring ``vec(x0, y0)`` returns a magnitude and an angle. If x0 < 0, the
vector is negated first and z starts at 2^20 when y0 >= 0, else at -2^20;
otherwise z starts at 0. Each iteration then does::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i

with the right-hand sides taken from the values before the iteration. The
magnitude is the final x (about K times the true one, K = 1.6467602581) and
the angle the final z. Where x0 = y0 = 0 the angle is defined as 0.

Rotation ``rot(x0, a)`` turns the vector (x0, 0) by the angle a (within
plus or minus 2^19, so no pre-rotation is needed), starting from z = a::

    if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
    else:       x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i

and returns the final x and y, about K times the true ones.

Two gain constants undo K: ``KINV = round(2^16 / K) = 39797`` and
``KINV3 = round(2^16 x K^-1.5) = 31012``.

DGD of a pair
-------------

For slot k (0 to 510)::

    (R1, phi) = vec(s2_re, s2_im)
    u         = (isqrt(R1) x KINV3) >> 16        isqrt: floor of the square root
    (s_re, s_im) = rot(u, phi >>> 1)
    s' = s >>> s_shift                            each part, taken as 18-bit signed
    l1 = t + s',  l2 = t - s'                     18-bit signed, each part
    P_re = l1_re l2_re + l1_im l2_im
    P_im = l1_im l2_re - l1_re l2_im              P = l1 conj(l2)
    (R3, theta) = vec(P_re, P_im)
    DGD = (|theta| + 16) >> 5                     16-bit unsigned, 32768 = pi

The absolute value makes the result independent of which eigenvalue is
called l1, which otherwise flips with the common phase of the two bins. DGD
is 0 where P is zero. Slot 511 has no pair and gives DGD 0.

PDL of a bin
------------

For slot k (0 to 511), on the H^H H terms of bin k::

    (R2, _)  = vec(r_re, r_im)
    rn       = (R2 x KINV) >> 16
    hd       = (p - q) >>> 1
    (R4, _)  = vec(hd, rn)
    rho      = (R4 x KINV) >> 16
    h        = (p + q) >> 1
    mu1 = h + rho,  mu2 = max(h - rho, 0)

If h = 0 the bin has no power: PDL is 0 and the bin is left out of the mean
and peak PDL. Otherwise, if mu2 = 0, PDL is 65535. Otherwise::

    PDL = min(65535, ((L(mu1) - L(mu2)) x 49321) >> 22)     1/256 dB

where 49321 = round(2^14 x 10 log10(2)). L is a base-2 logarithm with 16
fractional bits, for x >= 1: with e the position of the leading one of x and
``f = floor(x x 2^16 / 2^e) - 2^16`` (0 to 65535), index ``j = f >> 10``
and remainder ``g = f & 1023``::

    L(x) = e x 2^16 + T[j] + (((T[j+1] - T[j]) x g) >> 10)
    T[j] = round(2^16 x log2(1 + j/64)),  j = 0 to 64

Weight
------

Pair k gets a weight from the power of bin k relative to a full-scale bin
of the window being solved. A full-scale beat sums to about 2^(11 + W) over
a window of 2^W frames (W = ``WINDOW_LOG2``), which gives a shift of about
12 - W::

    trace = (p + q) >> 18                               16 bits, of bin k
    ref   = 2 x max(0, 12 - W)
    w     = trace >> min(16, max(0, shift_A + shift_B - ref))

so every 6 dB of amplitude that a pair lies below full scale divides its
weight by four, and a bin with no power (shift 24) gives weight 0 to both
pairs it belongs to.

In ``pmon_eco1`` and ``pmon_eco2`` (ECO 1) a pair is also dropped at a
filter edge, where the two bins of a pair differ by more than about 12 dB::

    w = 0  where |shift_A - shift_B| > 2

A difference of exactly two keeps the pair. The difference is taken on the
whole shifts (0 to 24), with its sign, before the comparison. A field of four
bits would wrap (18 - 2 reads as 0, 5 - 7 as 14), keep pairs that must be
dropped and drop pairs that must be kept. ``pmon`` has no such rule.

Fit and record
--------------

Over the pairs k = 0 to 510, with x = 2k - 511 and y = DGD of pair k, the
sums are exact::

    S0 = sum w     S1 = sum w x     S2 = sum w x^2
    Sy = sum w y   Sxy = sum w x y

and the record fields are::

    den       = S0 S2 - S1^2
    num       = S0 Sxy - S1 Sy
    slope     = den > 0 ? clamp(trunc(256 num / den), -32768, 32767) : 0

where trunc rounds toward zero. The mean DGD and the no-result flag differ
between the revisions:

.. list-table::
   :header-rows: 1

   * - Revision
     - Mean DGD
     - No result
   * - ``pmon``
     - ``S0 > 0 ? floor(Sy / S0) : 0``
     - ``S0 = 0``
   * - ``pmon_eco1``, ``pmon_eco2``
     - ``den > 0 ? floor(Sy / S0) : 0``
     - ``den = 0``

``den`` is never negative, and it is zero exactly when no two weighted pairs
lie at different x, which covers ``S0 = 0``. The ECO revision takes the
wider rule because the notch can leave a single pair with weight. Its mean
would then be the DGD of one pair and its slope undefined, so the record
reports no result instead. Over the bins k = 0 to 511 with h > 0, with
count C and sum of PDL Sp::

    mean PDL  = C > 0 ? min(4095, floor(Sp / C) >> 4) : 0
    peak PDL  = C > 0 ? min(4095, max(PDL) >> 4) : 0

Accuracy
--------

These steps are exact where the specification needs them to be, so the
tolerance of the results comes from the 16-bit mantissas, the 18 CORDIC
iterations and the logarithm table. Against the ideal values computed in
floating point from the same sums, the reference model holds these
tolerances on its test cases:

.. list-table::
   :header-rows: 1

   * - Result
     - Tolerance
   * - per-pair DGD
     - 2% of the value plus 3 units (about 0.3 mrad)
   * - per-bin PDL
     - 0.05 dB plus 1% of the value, below 40 dB
   * - mean DGD
     - 1% plus 3 units

The per-pair DGD tolerance holds up to 25 dB of PDL, at small DGD as at
large (the model's tests draw phase differences of 2 mrad to 1.5 rad a bin
pair). At 30 dB it is missed by 15 of
3,066 pairs in the model's test (the worst by 5.0 times). The test stays in
the model's suite as a listed miss.
