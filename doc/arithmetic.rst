.. ===========================================================================
.. arithmetic.rst  Number formats and the solver's arithmetic
.. ===========================================================================

=====================
Vellum-MDE Arithmetic
=====================

1 Overview
==========

Each pixel is solved by regularized weighted least squares in fixed point. The
top turns counts into logarithms and weights, each slice forms the pixel's
normal system and its inverse, and eight red-black sweeps couple the pixel to
its neighbors. This document defines each operation to the bit. The
reference model (``model/mde_model.py``) follows these definitions, and the
RTL is bit-exact with the model.

The formulas use the notation below.

* ``>>`` is an arithmetic shift right, which rounds toward minus infinity.
* ``bitlen(v)`` is the number of bits of a non-negative integer, and 0 for 0.
* ``sat(v, w)`` clamps ``v`` to the signed ``w``-bit range
  [-2^(w-1), 2^(w-1) - 1].
* ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for ``s > 0`` and ``v * 2^(-s)``
  for ``s <= 0``.

2 Number Formats
================

The formats below are used at the ports, in the registers and in the memories.

=====================  ========  ==========  ==========================================
Quantity               Bits      Format      Meaning
=====================  ========  ==========  ==========================================
Count N                16        unsigned    photons in one energy bin
Log value L            12        u4.8        log2 N
Weight code W          4         code        0 for no weight, k for weight 2^(k-1)
Sensitivity A          16        s3.12       basis attenuation in log2 units
Air-scan offset O      16        u8.8        log2 of the unattenuated counts
LAMBDA                 16        u8.8        regularization weight
VNC_WATER, _CALCIUM    16        s2.14       map coefficients
KEDGE_THRESHOLD        16        signed      compared with the K-edge value / 32
K entry                21        s1.20       lambda times the inverse system
c entry                21        s9.12       solution without neighbor term
Estimate x             21        s9.12       basis value
=====================  ========  ==========  ==========================================

3 Log Lanes
===========

Each of the eight bins of a count beat passes through one log lane. For a
count N of at least 1, let ``e = bitlen(N) - 1`` and let ``f`` be the eight
bits below the leading one, ``f = ((N << (15 - e)) >> 7) & 255``. The lane
then gives the log value and the weight code as follows.

* ``L = min(4095, 256 * e + f + CORR[f >> 4])``
* ``W = min(e + 1, 15)``

For N = 0, L = 0 and W = 0. The correction table below holds the rounded
difference between log2(1 + m) and m at the centre of each sixteenth.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Index  0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
CORR   3    9    14   17   20   21   22   22   21   20   18   16   13   10   6    2
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Bin b of a tile word holds L in bits [16b+11:16b] and W in [16b+15:16b+12].

4 Memory Words
==============

One word of each slice memory holds one pixel, as follows.

===================  ================================================================
Memory               Word
===================  ================================================================
Calibration k (0-2)  A for basis k, bin b in [16b+15:16b]
Calibration 3        O for bin b in [16b+15:16b]
Tile bank, filled    L and W of each bin (section 3)
Tile bank, solved    x0, x1, x2 of a black pixel in [20:0], [41:21], [62:42], rest 0
Normal system A      K00, K01, K02, K11, K12, K22 in 21-bit fields from bit 0
Normal system B      c0, c1, c2 in [20:0], [41:21], [62:42], bit 63 zero
Estimates            x0, x1, x2 of a red pixel, as normal system B
===================  ================================================================

Basis 0 is water, basis 1 calcium and basis 2 the K-edge material.

5 Build
=======

5.1 Data terms
--------------

For each bin b, ``y_b = sat(O_b - L_b, 16)``. Bin b is active when W_b > 0.
``Wmax`` is the largest W_b, and ``Weff = max(Wmax, 1)``. For an active bin,
``d_b = Wmax - W_b``. With i and j in 0..2, the sums are as follows.

* ``H_ij = sum over active b of (A_bi * A_bj) >> d_b``
* ``g_i = sum over active b of (A_bi * y_b) >> d_b``

Each product is shifted separately before the sum. The six entries of H
(00, 01, 02, 11, 12, 22) and the three of g take 72 products.

5.2 Regularized system
----------------------

The pixel's neighbor count n is 4, less one for local row 0 and less one for
local column 0, because those lie on the module's outer edge. The regularized
diagonal is ``M_ii = H_ii + n * (LAMBDA << (17 - Weff))`` and ``M_ij = H_ij``
off the diagonal.

If ``m = max(M_00, M_11, M_22)`` is not positive, the pixel is singular and
both K and c are zero. Otherwise ``r_norm = bitlen(m) - 22`` and each entry is
scaled to ``M'_ij = sat(M_ij >> r_norm, 24)`` (a left shift by ``-r_norm``
when ``r_norm`` is negative). For g, ``r_g = max(0, bitlen(max |g_i|) - 23)``
and ``g'_i = g_i >> r_g``.

5.3 Inverse
-----------

The six cofactors of the symmetric M' take 12 products, and each difference
is shifted by 21.

* ``C00 = (M'11 M'22 - M'12 M'12) >> 21``
* ``C11 = (M'00 M'22 - M'02 M'02) >> 21``
* ``C22 = (M'00 M'11 - M'01 M'01) >> 21``
* ``C01 = (M'02 M'12 - M'01 M'22) >> 21``
* ``C02 = (M'01 M'12 - M'02 M'11) >> 21``
* ``C12 = (M'01 M'02 - M'00 M'12) >> 21``

The determinant takes three more, ``D = M'00 C00 + M'01 C01 + M'02 C02``. If D
is not positive the pixel is singular. Otherwise ``t_d = bitlen(D)`` and the
mantissa ``dm = D >> (t_d - 23)`` (a left shift when ``t_d < 23``) lies in
[2^22, 2^23).

The reciprocal of dm / 2^23 is formed in u2.21 by a table seed and two Newton
steps of two products each. The seed is indexed by ``dm[21:18]`` and equals
``round(2^27 / (33 + 2 * index))``, as listed below.

=====  =======  =====  =======  =====  =======  =====  =======
Index  Seed     Index  Seed     Index  Seed     Index  Seed
=====  =======  =====  =======  =====  =======  =====  =======
0      4067204  4      3273603  8      2739137  12     2354697
1      3834792  5      3121343  9      2631720  13     2274877
2      3627506  6      2982616  10     2532410  14     2200291
3      3441480  7      2855696  11     2440322  15     2130440
=====  =======  =====  =======  =====  =======  =====  =======

Each Newton step forms ``t = (dm * r) >> 22``, ``u = 2^23 - t`` and
``r = (r * u) >> 22``. The result after two steps is R.

The scaled inverse takes six products, ``Q_ij = (C_ij * R) >> 22``, for the six
entries of the symmetric matrix. The inverse of the unscaled M is then
``Q_ij * 2^(1 - t_d - r_norm)``.

5.4 Outputs
-----------

K takes six products and c takes nine.

* ``K_ij = sat(rnd(LAMBDA * Q_ij, Weff + t_d + r_norm - 38), 21)``
* ``c_i = sat(rnd(Q_i0 g'_0 + Q_i1 g'_1 + Q_i2 g'_2, t_d + r_norm - r_g - 17), 21)``

Here Q_10 = Q_01, and likewise for the other entries. A singular pixel writes
K = 0 and c = 0.

C, t, u, r, R and Q are kept as their low 24 bits, read as signed numbers.
They stay within that range while M' is positive definite. Rounding in H can
leave M' slightly indefinite when LAMBDA is 0, and the result of such a pixel
is then defined by this wrap. Sums of products are formed at full precision
before the single shift, rounding or saturation that follows them. A singular
pixel still takes its 112 products, and its intermediate values are undefined.

In all, the build takes 112 products a pixel. Each operand fits a signed
24-bit multiplier input, because A and y are 16 bits wide, M', C, dm, R, Q and
g' are at most 24 bits wide, and LAMBDA is taken as a positive 17-bit value.

6 Sweeps
========

Each pixel starts from its c. Each of the eight sweeps updates the red pixels
(local row plus local column even) and then the black ones, each color in
ascending local address. A pixel p with neighbors q is updated as follows.

* ``s_j = sum over neighbors q of x_j(q)``, at most four terms
* ``x_i(p) = sat(c_i + rnd(K_i0 s_0 + K_i1 s_1 + K_i2 s_2, 20), 21)``

A neighbor inside the slice gives its current value. A red update therefore
reads black values from the previous sweep (or c before the first), and a
black update reads red values from the same sweep. A neighbor across a seam
(local column 15 across the spine, local row 15 across the channel) gives its
value at the end of the previous sweep, or its c during the first sweep. A
missing neighbor on the outer edge adds nothing. The estimate is x after the
eighth sweep.

7 Map Former
============

The map former computes the values below for each pixel, with the coefficients
and the threshold copied at the drain start.

* ``vnc = sat(rnd(VNC_WATER * x0 + VNC_CALCIUM * x1, 14), 21)``
* ``kedge = x2``
* ``flag = 1`` when ``x2 > KEDGE_THRESHOLD * 32``
