Sardinia-SKD specification
==========================

Sardinia-SKD is a steered-kernel denoiser for one 12-bit luma plane. It takes
one pixel per clock from an AXI4-Stream source, keeps six lines in SRAM, and
replaces each pixel by a weighted mean of its 7x7 neighbourhood. The weights
form an anisotropic Gaussian whose axes follow the local structure tensor, so
edges are smoothed along their direction and kept across it. The block is one
flat hard macro, ``skd_top``, clocked by ``clk`` at 740.7 ps (1.35 GHz) and
configured over a scan-style register ring on ``ring_clk`` (100 MHz).

The ports, the register ring and the rules where requests meet are given in
the interface specification (doc/interface.rst). This document fixes the
arithmetic, the pipeline, the memories, clocking, resets and the floorplan.
The reference model (model/skd_model.py) follows it bit for bit.

Notation
--------

All quantities are integers. ``x >> n`` is an arithmetic shift right, which
rounds towards minus infinity, and ``x << n`` a shift left. ``floor(a / b)``
is the integer quotient rounded towards minus infinity. ``bitlen(x)`` is the
number of bits of a positive integer (``bitlen(1) = 1``, ``bitlen(0) = 0``).
``clamp(x, lo, hi)`` is ``min(max(x, lo), hi)``.

A frame has ``W`` columns and ``H`` rows (``16 <= W <= 4096``,
``8 <= H <= 4095``). Pixel ``p(x, y)`` lies in column ``x`` and row ``y``, and
rows are numbered in the order in which they arrive. Column offsets ``dx``
count to the right and row offsets ``dy`` downwards.

Arithmetic
----------

Borders
~~~~~~~

Every neighbourhood reads the frame extended by replication. For any
``x`` and ``y``, ``P(x, y) = p(clamp(x, 0, W-1), clamp(y, 0, H-1))``. Every
formula below reads ``P``.

Gradients
~~~~~~~~~

The 3x3 Sobel gradients at ``(u, v)`` are::

  gx(u, v) = P(u+1, v-1) + 2 P(u+1, v) + P(u+1, v+1)
           - P(u-1, v-1) - 2 P(u-1, v) - P(u-1, v+1)
  gy(u, v) = P(u-1, v+1) + 2 P(u, v+1) + P(u+1, v+1)
           - P(u-1, v-1) - 2 P(u, v-1) - P(u+1, v-1)

Both lie in -16,380 to 16,380 and are 15-bit signed.

Structure tensor
~~~~~~~~~~~~~~~~

The tensor of output pixel ``(x, y)`` sums the gradient products over the
5x5 positions ``u = x-2 .. x+2``, ``v = y-2 .. y+2``::

  J11 = sum gx^2        33-bit unsigned (at most 6,707,610,000)
  J22 = sum gy^2        33-bit unsigned
  J12 = sum gx * gy     34-bit signed

The sums are exact.

Normalization of the tensor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eps`` is the configuration field ``EPS`` times 256. The trace is formed
exactly and then all four terms are shifted by one common amount, so that the
shifted trace has its top bit at bit 15::

  T     = J11 + J22 + eps                34-bit unsigned
  k     = bitlen(T) - 16                 -16 .. 18
  X_s   = X >> k      if k >= 0          for X in T, J11, J22, J12
  X_s   = X << (-k)   if k < 0

When ``T = 0`` all shifted terms are 0. Otherwise ``T_s`` lies in 32,768 to
65,535, ``J11_s`` and ``J22_s`` are 16-bit unsigned and ``J12_s`` is 17-bit
signed. Because cos2t, sin2t and the anisotropy are ratios, the common shift
changes them only by the truncation of the low bits.

Steering
~~~~~~~~

::

  Dx   = J11_s - J22_s                   17-bit signed
  Dy   = 2 * J12_s                       18-bit signed
  R    = Dx^2 + Dy^2                     35-bit unsigned
  D    = floor(sqrt(R))                  18-bit unsigned
  rT   = floor(2^32 / T_s)               18-bit unsigned, 0 when T_s = 0

The anisotropy is a 10-bit fraction, clamped by the field ``CLAMP`` (a 6-bit
fraction, at most 63/64, so the kernel stays positive semidefinite)::

  an_raw = (D * rT) >> 22
  an     = min(an_raw, CLAMP * 16)       0 .. 1,008

The direction terms use a normalized reciprocal of ``D``. When ``D = 0``,
``cos2t = 1024`` and ``sin2t = 0``. Otherwise::

  e     = 18 - bitlen(D)                 0 .. 17
  Dn    = (D << e) >> 6                  2,048 .. 4,095
  rD    = floor((2^24 - 1) / Dn)         4,097 .. 8,191
  cos2t = clamp((Dx * rD) >> (20 - e), -1024, 1024)
  sin2t = clamp((Dy * rD) >> (20 - e), -1024, 1024)

cos2t and sin2t are fractions with 10 fraction bits.

Kernel coefficients
~~~~~~~~~~~~~~~~~~~

``STRENGTH`` is the strength s with 4 fraction bits (0 to 63/16). The
coefficients carry 8 fraction bits::

  an_cos = (an * cos2t) >> 10            -1,008 .. 1,008
  an_sin = (an * sin2t) >> 10            -1,008 .. 1,008
  a      = (STRENGTH * (1024 + an_cos)) >> 6      0 .. 2,000
  c      = (STRENGTH * (1024 - an_cos)) >> 6      0 .. 2,000
  b      = (STRENGTH * an_sin) >> 6               -993 .. 992

Weights
~~~~~~~

For each offset ``(dx, dy)`` with ``-R <= dx, dy <= R`` (``R = 3`` for the
7x7 kernel), the quadratic form has 8 fraction bits and is saturated at zero,
since rounding can take it slightly below::

  q  = max(a * dx^2 + 2 * b * dx * dy + c * dy^2, 0)    17-bit signed before the max
  q4 = q >> 4
  n  = q4 >> 4
  f  = q4 & 15
  w  = TABLE[f] >> n   if n < 16, else 0

``TABLE[f]`` is 2^15 * 2^(-f/16) rounded half up:

====  ======  ====  ======  ====  ======  ====  ======
f     value   f     value   f     value   f     value
====  ======  ====  ======  ====  ======  ====  ======
0     32,768  4     27,554  8     23,170  12    19,484
1     31,379  5     26,386  9     22,188  13    18,658
2     30,048  6     25,268  10    21,247  14    17,867
3     28,774  7     24,196  11    20,347  15    17,109
====  ======  ====  ======  ====  ======  ====  ======

The weight is 16-bit unsigned. The centre offset has ``q = 0`` and
``w = 32,768``, so the sum of weights is never zero.

Offsets ``(dx, dy)`` and ``(-dx, -dy)`` have the same ``q`` and share one
weight. The 24 pairs are taken with ``dy > 0``, or ``dy = 0`` and ``dx > 0``.
Each pair adds its two pixels first::

  pp(dx, dy) = P(x+dx, y+dy) + P(x-dx, y-dy)              13-bit unsigned

Accumulation
~~~~~~~~~~~~

::

  num = 32768 * P(x, y) + sum over pairs of w * pp        33-bit unsigned
  den = 32768 + 2 * sum over pairs of w                   21-bit unsigned

Normalization
~~~~~~~~~~~~~

The output is the quotient rounded half up and clamped to 12 bits::

  out = min(floor((2 * num + den) / (2 * den)), 4095)

This equals ``(floor(2 * num / den) + 1) >> 1``, so a divider that resolves
the 13-bit quotient ``floor(2 * num / den)`` gives the result exactly.

Window size
~~~~~~~~~~~

The parameter ``KERNEL`` in the package sets the filter window to 7 (planned,
``R = 3``, 24 pairs) or 5 (``R = 2``, 12 pairs). The tensor window is not
affected. The sums above then run over the pairs of the smaller window.

Datapath pipeline
-----------------

The datapath is a chain of five pipelines of fixed latency. A valid bit
travels with the data through every stage, and a stage's data registers load
only in a cycle in which its valid bit is set. The pipeline never stalls, and a
result leaves a module exactly its latency in ``clk`` cycles after its input,
whatever the gaps between inputs. Only the valid bits are reset. The
latencies are parameters of the package ``skd_pkg``.

==================  =======  ===========================
Module              Latency  Package parameter
==================  =======  ===========================
``skd_tensor``      4        ``TENSOR_LATENCY``
``skd_steer``       23       ``STEER_LATENCY``
``skd_weights``     3        ``WEIGHTS_LATENCY``
``skd_accumulate``  2        ``ACCUMULATE_LATENCY``
``skd_normalize``   7        ``NORMALIZE_LATENCY``
Total               39
==================  =======  ===========================

In the tables below, stage n is the logic that the data passes in the n-th
cycle after it enters the module, and the registers at its end.

Structure tensor
~~~~~~~~~~~~~~~~

Each window step presents three columns of seven rows. The Sobel gradients
are taken on the middle column for rows 1 to 5, and the module keeps the
column sums of the last five steps. The tensor given for a step is therefore
centred three columns behind the newest column. The outputs of the first four
steps after a reset rest on column sums that were never formed.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      gx and gy for rows 1 to 5
2      gx^2 and gy^2, and gx * gy in two parts split at bit 8 of gy
3      column sums of the three products, shifted into a history of five
4      J11, J22 and J12 as sums of the five column sums
=====  ======================================================================

Steering
~~~~~~~~

Since bitlen(D) is ceil(bitlen(R) / 2), the scale e is known from R. The
radicand is shifted left by 2e before the square root, so the root of the
shifted radicand has 18 bits, and D is that root shifted right by e. Its
leading 12 bits, with the bits below D's length cleared, equal Dn after six
of the nine digits, so the reciprocal of D starts while the root is finished.
Because the magnitudes of Dx and Dy do not exceed D, Dx * 2^e and Dy * 2^e fit in 19 bits,
and cos2t and sin2t take the fixed shift ``(Dx * 2^e * rD) >> 20``, which
equals the specification's ``(Dx * rD) >> (20 - e)``.

The square root and both reciprocals are restoring digit recurrences that
resolve one radix-4 digit, two result bits, in each stage.

=========  ===================================================================
Stage      Work
=========  ===================================================================
1          T = J11 + J22 + eps
2          bitlen(T) and the common shift of T, J11, J22 and J12
3          Dx = J11_s - J22_s
3 to 11    rT = floor(2^32 / T_s), nine digits
4          Dx^2 and J12_s^2, each in three parts split at bit 9
5          R = Dx^2 + 4 J12_s^2
6          e = 18 - ceil(bitlen(R) / 2) and the radicand R * 4^e
7          Dx * 2^e and Dy * 2^e
7 to 15    square root of R * 4^e, nine digits, the leading six by stage 12
12         mask of the root bits below D's length
13 to 19   rD = floor((2^24 - 1) / Dn), seven digits
16         D, the root shifted right by e
17         D * rT in two parts split at bit 9 of rT
18         an_raw = (D * rT) >> 22
19         an = min(an_raw, 16 CLAMP)
20         Dx * 2^e * rD and Dy * 2^e * rD, each in two parts split at bit 7
21         cos2t and sin2t, shifted by 20 and clamped, or 1024 and 0 when D = 0
22         an_cos and an_sin
23         a, b and c
=========  ===================================================================

The fields ``EPS``, ``CLAMP`` and ``STRENGTH`` are read from the inputs only
on the step that carries the start-of-frame marker. Stage 1 uses ``EPS`` from
the input on that step and keeps a copy of each field for the rest of the
frame. Stages 19 and 23 keep their own copies of ``CLAMP`` and ``STRENGTH``,
loaded from stage 1's copies as the marker enters them. Two markers must therefore
be at least 23 steps apart, which every frame allows.

Weights
~~~~~~~

Pair p follows the order of the Weights section above, dy = 0 with dx = 1 to
R first, then each dy from 1 to R with dx from -R to R.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      a k^2 and c k^2 for k = 1 to R, 2 b m for every product m of two
       offsets from 1 to R, and the pair sums pp
2      q for each pair from the shared terms, saturated at zero, and
       w = TABLE[f] >> n, or 0 when q is 4,096 or more
3      w * pp in two parts, w * pp[12:7] and w * pp[6:0]
=====  ======================================================================

The weight array hands its results to the adder trees on these ports, with
pair p at bits ``p * width`` upwards.

==========================  ===============  ================================
Port                        Width            Contents
==========================  ===============  ================================
``out_centre_pixel``        12               P(x, y)
``out_pair_weights``        16 a pair        w
``out_pair_products_high``  22 a pair        w * pp[12:7]
``out_pair_products_low``   23 a pair        w * pp[6:0]
==========================  ===============  ================================

Accumulation and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===================================================================
Stage      Work
=========  ===================================================================
A1         sums of ``(w * pp[12:7]) * 128 + w * pp[6:0]`` over groups of three
           pairs, and sums of w over groups of six pairs
A2         num = 32768 P(x, y) + the group sums, den = 32768 + 2 sum(w)
N1 to N6   digits of floor(2 num / den), from the remainder num >> 13, with
           3 den formed in N1
N7         last digit, (q + 1) >> 1 and the clamp to 4,095
=========  ===================================================================

Stages A1 and A2 are ``skd_accumulate`` and stages N1 to N7 are
``skd_normalize``. Because num is a weighted mean of pixels, num >> 13 is
below den and the quotient fits 14 bits.
