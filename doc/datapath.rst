.. ============================================================================
.. datapath.rst : evaluator lane arithmetic, word map and test files
.. ============================================================================

=======================================
Transcendental slot: lane datapath
=======================================

1. Design
=========

Each of the six evaluator lanes computes one FP32 result per cycle by
piecewise quadratic interpolation. The reduced argument selects a segment
of a table function, and the lane evaluates

    P = C0 + C1 * x + C2 * x^2

where ``x`` is the signed offset of the argument from the centre of a pair
of adjacent segments. The two words of a pair hold the same ``C0``, and
each holds its own ``C1`` and ``C2``. This is the constraint
``y_Lk = y_Rk`` of "Floating Point High Performance Low Area SFU",
section 3. All three terms are summed in one carry-save tree.

The coefficients are a weighted minimax fit with the shared ``C0``. The fit
quantizes ``C2`` first and refits the other two, then quantizes ``C1``, and
finally chooses ``C0`` and small moves of ``C1`` and ``C2`` against the
bit-exact datapath over every argument of the pair. The segments are not
uniform. Narrow segments are used where the function bends most (the low
end of the RCP and RSQ ranges) and where LOG2 needs a small absolute error.

A lane holds two tables of 256 words of 64 bits, A and B, loaded through
the configuration port. The lane has a pipeline of seven stages, from the
operand in cycle 2 to the result in cycle 8.

2. Functions and range reduction
================================

2.1 Table functions
-------------------

An operand ``x = (-1)^s * 1.m * 2^e`` is unpacked with ``m`` as a 23-bit
fraction and ``e`` unbiased. A subnormal operand is normalized first, so
that ``e`` reaches -149. The lane evaluates seven table functions. Each one
approximates a scaled function ``P`` of an argument ``a``, with the
offset ``x`` in units of ``2^-23`` or ``2^-24``.

==========  ===================  ========================  ==============  ======
Table       Used for             P approximates            Argument a      Unit
==========  ===================  ========================  ==============  ======
rcp         RCP                  2 / (1 + a)               m, 23 bits      2^-23
rsq_even    RSQ, e even          4 / sqrt(1 + a)           m, 23 bits      2^-23
rsq_odd     RSQ, e odd           4 / sqrt(2 (1 + a))       m, 23 bits      2^-23
log2        LOG2 outside band    4 log2(1 + a)             m, 23 bits      2^-23
exp2        EXP2                 2^a                       t, 24 bits      2^-24
sin         SIN                  sin(pi a / 2)             u, 24 bits      2^-24
near_one    LOG2 in band         2 log2(1 + d) / d         d + 1/16        2^-24
==========  ===================  ========================  ==============  ======

The log2 table holds ``4 log2(1 + m) - 4m``, and the exact term ``4m`` is
added in the tree. This keeps ``C0`` and ``C1`` of LOG2 small, so they
carry more fraction bits.

2.2 RCP and RSQ
---------------

RCP evaluates ``2 / (1 + m)`` and scales it by ``2^-(e+1)``. RSQ takes the
parity of ``e``. An even exponent uses rsq_even and an odd one uses
rsq_odd, since ``x = 2 (1 + m) 2^(e-1)``. The result is scaled by
``2^-floor(e/2)``.

2.3 LOG2
--------

Outside the near-one band, ``log2 x = e + L`` with ``L = log2(1 + m)``.
The lane forms the fixed-point sum from the integer ``e`` and the 31
fraction bits of ``L``. When ``e`` is negative, the magnitude
``(|e| - 1) + (1 - L)`` is built from the one's complements of ``e`` and
``L``, which costs ``2^-31`` and no adder. Section 5 covers the band.

2.4 EXP2
--------

The operand is converted to a fixed-point ``|x|`` with 26 fraction bits,
and the bits shifted out below are kept as a sticky bit. With ``i`` the
integer part and ``f`` the top 24 fraction bits:

* for ``x >= 0``, ``2^x = 2^i * 2^f``;
* for ``x < 0`` with a nonzero fraction, ``2^x = 2^(-i-1) * 2^(~f)``, where
  ``~f`` is the 24-bit one's complement;
* for a negative integer, ``2^x = 2^(-i)`` exactly.

A truncated argument stands for the interval of one LSB above it, so the
exp2 table is fitted at ``a + 1/2`` LSB. The argument error is at most
``2^-25`` and costs at most 0.35 ulp.

2.5 SIN
-------

The operand counts turns. The fraction of ``|x|`` in quarter turns gives
the quadrant ``q`` (two bits) and the position ``u`` (24 bits, truncated).
Even quadrants use ``u`` and odd quadrants use its one's complement, which
again stands for the LSB interval above it, so the sin table is fitted at
``a + 1/2`` LSB. The result is negative when ``s`` XOR ``q[1]`` is set.
Operands of magnitude ``2^23`` or more are integers and give +0.

Note that the absolute target leaves small operands with a poor relative
error. Below ``2^-26`` turns the truncated position is zero, and the
result is +0 for either sign. From ``2^-26`` to ``2^-25`` turns the result
is ``2^-24.3`` with the operand's sign, instead of ``2 pi x``. Both stay
within ``2^-22`` of the exact value.

3. Word map
===========

3.1 Regions
-----------

Each of rcp, rsq_even, rsq_odd and log2 is divided into sixteen regions
by ``a[22:19]``. A region with segments of ``2^-j`` (``j`` of 6, 7 or 8)
holds ``2^(j-4)`` words from its base address upwards. The base is aligned
to the region size, so the word address is the base OR'ed with
``a[18:23-j]``. Region ``k`` covers arguments from ``k/16`` to
``(k+1)/16``. The regions are listed below.

=========  ==========  =====  ===========  =======  ==========
Function   Regions     Table  Addresses    Segment  Words
=========  ==========  =====  ===========  =======  ==========
rcp        0 to 11     A      0 to 95      2^-7     8 each
rcp        12 to 15    A      136 to 151   2^-6     4 each
rsq_even   0 to 3      A      96 to 127    2^-7     8 each
rsq_even   4 to 15     A      152 to 199   2^-6     4 each
rsq_odd    0           B      16 to 23     2^-7     8
rsq_odd    1           A      128 to 135   2^-7     8
rsq_odd    2 to 15     A      200 to 255   2^-6     4 each
log2       0           B      24 to 31     2^-7     8
log2       1           B      0 to 15      2^-8     16
log2       2 to 6      B      32 to 71     2^-7     8 each
log2       7 to 10     B      104 to 119   2^-6     4 each
log2       11 to 13    B      72 to 95     2^-7     8 each
log2       14 to 15    B      120 to 127   2^-6     4 each
near_one   all         B      96 to 103    2^-6     8
exp2       all         B      128 to 191   2^-6     64
sin        all         B      192 to 255   2^-6     64
=========  ==========  =====  ===========  =======  ==========

Regions of several sixteenths take consecutive blocks in the order of
``a``. The exp2 and sin addresses are ``128 + a[23:18]`` and
``192 + a[23:18]``. The near_one address is ``96 + a[20:18]``. Both tables
are full, with RCP using 112 words, RSQ 152, LOG2 112 and the band 8.

Every operand of a defined function reads one table of its lane, chosen
by its function and region as listed above, special operands included.
RCP and RSQ read table A, except that RSQ with an odd exponent in region 0
(``m`` below 1/16) reads table B. LOG2, both outside and in the band, EXP2
and SIN read table B. The other table is not enabled for that operand, and
an operand of a reserved function enables neither table.

3.2 Offset
----------

Segment ``2k`` and ``2k+1`` form a pair whose centre is the boundary
between them. With ``b = 23 - j`` (or ``24 - j`` for the 24-bit units),
the offset is the two's complement number ``{~a[b], a[b-1:0]}``. The
even word of a pair serves negative offsets and the odd word positive
ones.

3.3 Word format
---------------

Each word holds the three coefficients as below.

=======  ==========  ============================================  =========
Bits     Field       Format                                        Weight
=======  ==========  ============================================  =========
63:36    C0          unsigned, 28 bits                             2^-26 (*)
35:14    C1          two's complement, 22 bits, per unit of x      2^-20
13:0     C2          two's complement, 14 bits, per unit of x^2    2^-11
=======  ==========  ============================================  =========

(*) ``2^-28`` in the log2 table. The weights are in units of ``P`` and of
the real offset.

The table images are ``tests/cases/table_a.hex`` and
``tests/cases/table_b.hex``.

4. Pipeline
===========

4.1 Stages
----------

Cycle 0 is the grant. The lane receives its operand in cycle 2, and every
register below is written at the end of its cycle. Each stage's data
registers are clocked through one clock gate enabled by that stage's valid
bit.

=====  ==================================================  ===============
Cycle  Work                                                Registers
=====  ==================================================  ===============
2      leading zeros of the fraction (5 bits), shift of    48 bits
       the EXP2 and SIN fixed point (6 bits)
3      unpack, classify, normalize, fixed point of EXP2    106 bits
       and SIN, band test, table function, word address
       and offset; the address goes to the macro
4      word read in the macro; square of the offset;       120 bits, and
       ``|d|`` normalized; EXP2 exponent                   the 64-bit word
5      C0 + C1 x + C2 x^2 + 4m in one carry-save tree      146 bits
       (26 rows of 48 bits, seven 3:2 layers)
6      carry-propagate add, exact and clamped P, LOG2      160 bits
       merge, leading zeros (39 bits), band product
       ``|d| * g`` in carry-save (13 rows of 49 bits)
7      normalization shift, band product add and           42 bits
       one-bit normalization, exponent
8      subnormal shift, rounding, overflow, special        out_result
       results, packing
=====  ==================================================  ===============

4.2 Arithmetic
--------------

The tree works in units of ``2^-44`` of ``P``, modulo ``2^48``. With the
offset ``x`` and its operand ``X1 = 2x`` for 23-bit units and ``X1 = x``
for 24-bit units (20 bits), the lane computes

* ``S = floor(X1^2 / 2^18)``, 19 bits;
* ``T = C1 * X1 + 8 * C2 * S + C0 * 2^18 + L``, where the log2 table takes
  ``C0 * 2^16`` and adds ``L = m * 2^23``, and the others have ``L = 0``;
* ``P = floor(T / 2^15)``, a signed number with 29 fraction bits.

Exact results of RCP, RSQ, EXP2 and SIN replace ``P`` (section 6.2). A
negative ``P`` is taken as 0, and a log2 ``P`` of ``2^31`` or more as
``2^31 - 1``. The magnitude ``M`` has 39 bits. For LOG2 outside the band
it is ``{I, F}``, with ``I = e`` and ``F = P[30:0]`` for ``e >= 0``, and
with the one's complements ``~e[7:0]`` and ``~P[30:0]`` for ``e < 0``.
For the other functions ``M = P``.

With ``k`` the leading zeros of ``M``, the mantissa is bits 38:15 of
``M << k``, the guard bit is bit 14 and the sticky bit is the OR of bits
13:0. The biased exponent is ``B - k``, with ``B`` given below.

========  ==============================
Function  B
========  ==============================
RCP       135 - e
RSQ       134 - floor(e / 2)
LOG2      134
EXP2      136 + i, 135 - i or 136 - i (2.4)
SIN       136
========  ==============================

A zero ``M`` gives +0.

5. Near-one band
================

A table with an absolute error bound cannot meet 2 ulp of LOG2 close to 1,
where the result is small. For ``x`` in ``[15/16, 17/16)``, that is
``e = 0`` with ``m < 1/16`` or ``e = -1`` with ``m >= 7/8``, the lane
evaluates ``log2 x = d * g(d)`` with ``g(d) = log2(1 + d) / d`` and
``d = x - 1``. The difference ``d`` is exact. Its magnitude is
``m[18:0] * 2^-23`` for ``e = 0`` and ``(2^20 - m[19:0]) * 2^-24`` for
``e = -1``.

The near_one table argument is ``a = d * 2^24 + 2^20``, which is
``{1, m[18:0], 0}`` for ``e = 0`` and ``m[19:0]`` for ``e = -1``, so no
adder is needed. Eight words cover ``d`` in ``[-1/16, 1/16)``.

``|d|`` is normalized to 21 bits ``D`` with its leading one at bit 20
(``z`` leading zeros). The product ``Q = D * G`` with ``G = P[30:3]`` is
formed in carry-save in cycle 6 and added in cycle 7. If ``Q[48]`` is set,
the mantissa is ``Q[48:25]``, the guard bit ``Q[24]`` and the sticky bit
the OR of ``Q[23:0]``, else one bit lower with the exponent one less. The
biased exponent is ``125 - z`` for ``e = 0`` and ``124 - z`` for
``e = -1``. The sign is that of ``d``.

The lane takes the leading one of ``Q`` at bit 48 or 47, which holds only
while ``G`` lies in ``[2^27, 2^28)``, that is while the polynomial value of
a near-one word lies in ``[1, 2)``. Every near-one word of the fitted
tables does, since ``g(d)`` lies between 1.39 and 1.50 over the band. A
near-one word whose value at some offset falls outside that range gives a
LOG2 result that this document does not define, and the reference model,
which normalizes any product, differs from the lane there. Tests that load
other table images leave such operands out.

The band edges were set against the quantized log2 table. With the band
ending at ``1 + 1/16``, the main table must hold 2 ulp of results down to
0.0875. A band ending at ``1 + 1/32`` would lower that to 0.0444, with an
ulp half as large, and the log2 table would need segments of ``2^-8`` over
a wider range than its words allow. The eight band words still keep the
error of ``g`` within 0.8 of ``2^-24`` relative (section 8.2).

6. Special and exact results
============================

6.1 Special operands
--------------------

Special operands give the results of the interface specification
(section 6.2), and a reserved function code gives the default NaN
0x7FC00000. The table below adds the cases that the lane decides from the
operand alone.

========  ==============================================  ==============
Function  Operand                                         Result
========  ==============================================  ==============
LOG2      1.0                                             +0
EXP2      ``|x| >= 256`` (e >= 8), ``x > 0``              +inf
EXP2      ``|x| >= 256``, ``x < 0``                       +0
EXP2      ±0 (and subnormals with flush to zero)          1.0
SIN       ±0                                              the operand
========  ==============================================  ==============

6.2 Exact results
-----------------

The following results are exact. They are checked by the accuracy proof
(section 8).

* RCP of ``±2^k`` is ``±2^-k``, including subnormal results for ``k = 127``
  and +inf for ``k <= -128``.
* RSQ of ``2^(2k)`` is ``2^-k``.
* LOG2 of ``2^k`` is ``k``, for every ``k`` from -149 to 127, with the fitted
  tables (word 24 of table B).
* EXP2 of an integer ``n`` is ``2^n`` for ``-149 <= n <= 127``.
* SIN of a multiple of 1/2 is +0. SIN of ``n + 1/4`` is +1 and SIN of
  ``n + 3/4`` is -1, for every integer ``n``.

6.3 Range limits
----------------

The bounds of EXP2 and RCP are listed below. They follow from round to
nearest, and flush to zero moves the lower ones as shown.

========  ========================================  ================================
Function  Operand                                   Result
========  ========================================  ================================
EXP2      ``x >= 128``                              +inf
EXP2      ``-150 < x < -126``                       subnormal, or +0 with flush
EXP2      ``x <= -150``                             +0
RCP       ``|x| <= 2^-128`` (subnormal, or zero)    ±inf
RCP       ``2^126 < |x|``                           subnormal, or ±0 with flush
========  ========================================  ================================

RSQ, LOG2 and SIN never overflow or underflow.

6.4 Zero results
----------------

A zero result of SIN is +0, except that SIN of ±0 returns the operand. The
zero results of the other functions are the signed zeros of the interface
specification, +0 for LOG2 of 1 and +0 for EXP2 below its range.

7. Rounding, subnormals and modes
=================================

Every result is rounded once, to nearest with ties to even, from the
mantissa, guard and sticky bits of section 4.2. A result whose biased
exponent is 0 or less is shifted right by ``1 - B + k`` (at most 25)
before rounding, with the bits shifted out joining the sticky bit. A
rounding carry from the largest subnormal gives the smallest normal
number. A biased exponent of 255 or more, or a rounding carry into it,
gives infinity.

With the flush bit set (mode register 0, bit 0), a subnormal operand is
taken as a zero of its sign before any other step, and a result whose
biased exponent before rounding is 0 or less is delivered as a zero of its
sign. The lane has no mode register other than index 0.

8. Accuracy
===========

8.1 Targets and proof
---------------------

Errors are measured against the exact result in double precision. An ulp
is that of the exact result, ``2^(floor(log2|y|) - 23)``, and ``2^-149``
below the normal range. ``make accuracy`` evaluates every one of the
``2^32`` operands of each function through the bit-exact model, with the
flush bit clear, and fails if any result is over its target, if any special
result differs, or if any exact result of section 6.2 differs. The results
of the current tables are listed below.

========  =============  ==============  =============  ===========
Function  Target         Worst error     At operand     Over target
========  =============  ==============  =============  ===========
RCP       1 ulp          0.8647 ulp      0x004069EF     0
RSQ       1 ulp          0.8587 ulp      0x01107FF9     0
LOG2      2 ulp          1.3040 ulp      0x3F39978E     0
EXP2      2 ulp          1.0725 ulp      0xBCD68080     0
SIN       2^-22 abs.     0.6766 * 2^-22  0x3DAFFF8A     0
========  =============  ==============  =============  ===========

Over ``[0.98, 1.07]`` the worst LOG2 error is 1.164 ulp, at 0x3F7FFEA5.
The cases below were checked individually.

==========  ==========  ============  ==========
Function    Operand     Result        Error
==========  ==========  ============  ==========
LOG2        0x3F828F5C  0x3CEA09CD    0.689 ulp
LOG2        0x3F847AE1  0x3D4B4996    0.724 ulp
RSQ         0x3F83FFF5  0x3F7C176F    0.241 ulp
RSQ         0x3F82603D  0x3F7DA81A    0.297 ulp
==========  ==========  ============  ==========

``make flush`` checks the flush mode over every operand. A subnormal
operand must give the result of a zero of its sign, and any other result
must equal the result with the flush bit clear, or be a zero of the same
sign where that result is the smallest normal number or below.
``make selftest`` adds ``2^44`` to word 5 of table A (256 LSBs of an RCP
``C0``) and expects the proof to fail.

8.2 Error budget
----------------

The error before rounding, as found by the fit over every argument, is
listed below in the units of the target. Rounding adds at most half an
ulp, and the truncated EXP2 and SIN arguments add what section 2 gives.

==========  ================
Function    Before rounding
==========  ================
rcp         0.371
rsq_even    0.354
rsq_odd     0.361
log2        0.818
exp2        0.233
sin         0.439
near_one    0.793 (relative)
==========  ================

9. Generated files
==================

9.1 Commands
------------

The targets below are run in the model folder. ``make fit`` writes the
table images, ``make model`` adds the packets and vectors, and
``make accuracy``, ``make flush`` and ``make selftest`` run the checks.
The proof takes about 50 seconds a function on eight threads.

The lane bench ``model/sfu_lane_tb.v`` (sources in ``model/sfu_lane_tb.f``,
run from the project root) loads both tables through the configuration
port and compares every vector of both modes, back to back and again with
idle cycles between beats. It changes its inputs on the falling clock
edge.

9.2 Formats
-----------

Every generated file starts with one ``//`` line that names its generator,
so that it can be read with ``$readmemh``. The files are listed below.

=============================  ==============================================
File                           Content
=============================  ==============================================
``table_a.hex``                256 words of table A, 16 hex digits a line,
                               address 0 first
``table_b.hex``                the same for table B
``config_packets.hex``         1025 packets of 48 bits, 12 hex digits a line
``vectors_<f>.hex``            ``OPERAND RESULT``, 8 hex digits each, flush
                               bit clear
``vectors_<f>_ftz.hex``        the same with the flush bit set
``table_<i>_a.hex``,           images other than the fitted tables, for
``table_<i>_b.hex``            tests of the datapath's bits
``config_packets_<i>.hex``     the packets that load image ``<i>``
``vectors_<i>_<f>.hex``        short vector sets computed with image ``<i>``
=============================  ==============================================

``<f>`` is one of rcp, rsq, log2, exp2 and sin. The packet file holds, for
table A and then table B and for each address from 0 to 255, a broadcast
low-half write followed by a broadcast high-half write. Its last packet
writes 0 to mode register 0. A bench that tests flush mode writes 1 to
that register itself, while the slot is drained.

The vectors hold the special operands, both zeros, subnormals and the
extremes, the operands around every multiple of 1/64 of the fraction at
exponents 0 and -1 (0 and 1 for RSQ), the cases of section 8.1, the band
edges 0.9375 and 1.0625, 300 LOG2 operands between 0.98 and 1.07, the EXP2
bounds at 128, -126, -149, -150 and ±256, the RCP bounds around ``2^-128``
and ``2^126``, quarter turns of SIN, and about 2,400 random operands per
function. Each flush file keeps the subnormal operands, the operands whose
result is subnormal, and one other operand in eight.

``<i>`` is zero, an all-zero image, or random, a fixed pseudo-random image
whose near-one words are kept inside the range of section 5. The zero
image is loaded lane by lane and the random image by broadcast. Their
vector sets hold a few hundred operands a function: the special ranges,
the near-one band, EXP2 and SIN operands in ``[2^-27, 2^-26)``, and random
operands. Near-one operands whose product falls outside the range of
section 5 are left out.
