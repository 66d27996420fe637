Primula-ENC implementation plan
===============================

Primula-ENC is the sin/cos interpolation and absolute-position engine of an
industrial encoder ASIC. It takes four tracks of 14-bit sine and cosine
samples, one pair per track in every cycle of the 155 MHz core clock, and
delivers one 32-bit absolute single-turn position word per cycle. It is
hardened in IHP SG13G2 as one top, ``primula_enc``, holding four copies of the
logic-only partition ``track_tile``, eight 256x32 SRAMs and the top's own
logic.

Each tile corrects offset, gain and quadrature phase of its track, subtracts
an adaptive estimate of the harmonics of orders 2 to H, computes the angle
within the period in a pipelined CORDIC, adds the sector correction returned
by the top, and runs a second-order tracking observer that estimates angle
and velocity and projects both ahead by a programmed number of cycles. The top
merges the four tracks into the absolute position (nonius unit), keeps a
correction table and a learning table for every track (table unit), and holds
the register port.

This document is the specification of the function, the number formats and
the cycle timing. The ports, registers and contention rules are given in
``doc/interface.rst``. The bit-exact reference model (``model/``) and the RTL
(``rtl/``) are both written from these two documents.

Parameters
----------

============ ======= ====================================================
name         value   meaning
============ ======= ====================================================
``H``        2       highest harmonic order subtracted (1 to 5 accepted)
tracks       4       periods per revolution 4096, 4095, 4080 and 3840
core clock   6.45 ns ``clk_core``, 155 MHz
reg clock    40 ns   ``clk_reg``, 25 MHz, asynchronous to ``clk_core``
============ ======= ====================================================

H is a parameter of the package ``primula_pkg`` and is read back in the
``PARAM`` registers. It is set from the first synthesis of each level, nearest
to 130,000 cells in all, with the tile's routed cell area under about
0.52 mm2 (section Sizing). The harmonic path holds ``N = 4(H-1)`` coefficients. At
H = 1 the harmonic path, the LMS unit and their registers are absent and the
harmonic estimate is 0.

Number formats and operators
----------------------------

========================== =============================================
quantity                   format
========================== =============================================
ADC sample                 14-bit two's complement
conditioned sample         16-bit two's complement, saturated
angle within a period      24-bit unsigned, 2^24 is one period, wraps
observer angle ``A``       32-bit unsigned, 2^32 is one period, wraps
observer velocity ``V``    32-bit two's complement, 2^-32 period per cycle
position                   32-bit unsigned, 2^32 is one revolution
velocity output            24-bit two's complement, 2^-40 revolution per cycle
correction angle           16-bit two's complement, 2^-22 period
sine table value           12-bit two's complement, 2047 is 1.0
harmonic coefficient       16-bit two's complement, conditioned-sample LSB
========================== =============================================

The following operators are used throughout. All arithmetic is exact on
integers unless an operator limits it.

=================== ===========================================================
operator            definition
=================== ===========================================================
``rnd_n(z)``        ``floor((z + 2^(n-1)) / 2^n)``, rounding half up
``sat_w(z)``        ``z`` clipped to ``[-2^(w-1), 2^(w-1) - 1]``
``wrap_w(z)``       ``z mod 2^w``, in ``[0, 2^w)``
``swrap_w(z)``      ``wrap_w(z)`` read as a w-bit two's-complement number
``z >>> n``         ``floor(z / 2^n)`` (arithmetic shift right)
``sgn(z)``          -1 if ``z < 0``, else +1
=================== ===========================================================

Every product is exact before it is rounded. Corrected samples saturate and
angles wrap. Shifts by the observer gains are arithmetic shifts, not rounded.

Timing convention
-----------------

Every register of the datapath is written on the rising edge of ``clk_core``.
The stage number of a register is the number of the edge, counted from the
ADC input register as edge 1, at which it receives a given sample. A value
"at stage n" means the content of the stage-n register for that sample. A
register read in the equation of stage n is the value it holds just before
edge n.

A sample presented at the ADC ports in cycle ``c`` (with ``adc_valid`` high)
is captured at edge 1, leaves the tile at edge 23 and appears on the position
output after edge 29, so ``pos_valid`` is high in cycle ``c + 29``.

Tile pipeline
-------------

============ ====== ===========================================================
stage        edges  function
============ ====== ===========================================================
input        1      ADC pair and valid registered
conditioning 2-5    offset, gain, quadrature phase, saturation to 16 bits
harmonic     6      harmonic estimate subtracted, saturated
CORDIC       7-19   quadrant step, 24 micro-rotations two a stage
sector       20     correction added, magnitude scaled
observer     21     angle and velocity update
projection   22-23  angle + P x velocity, output registers
============ ====== ===========================================================

The sine word is called y and the cosine word x. Every register of stages 1
to 19 that holds a word of the sample path is a slice register, named
``slice_x_<stage>``, ``slice_y_<stage>`` or ``slice_z_<stage>`` (CORDIC angle)
in the RTL. A valid bit ``v`` travels with every sample.

Input and conditioning
~~~~~~~~~~~~~~~~~~~~~~

Configuration registers are named as in ``doc/interface.rst`` (``OFF_SIN``,
``GAIN_SIN`` and so on).

====== ========================================================================
stage  content
====== ========================================================================
1      ``y1 = adc_sin``, ``x1 = adc_cos``, ``v1 = adc_valid``
2      ``y2 = sat16(4 y1 - OFF_SIN)``, ``x2 = sat16(4 x1 - OFF_COS)``
3      partial products of stage 4 (the split is the RTL's own)
4      ``py = y2 GAIN_SIN``, ``px = x2 GAIN_COS``, ``pq = y2 QUAD`` (exact)
5      ``y5 = sat16(rnd14(py))``, ``x5 = sat16(rnd14(px + pq))``
====== ========================================================================

``GAIN_SIN`` and ``GAIN_COS`` are unsigned with 14 fractional bits (0x4000 is
1.0). ``QUAD`` is signed with 14 fractional bits and adds a share of the sine
to the cosine, which corrects a quadrature phase error.

Harmonic subtraction
~~~~~~~~~~~~~~~~~~~~

Stage 6 holds ``y6 = sat16(y5 - HS)`` and ``x6 = sat16(x5 - HC)``, where
``HS`` and ``HC`` are the harmonic estimate registers (below) just before
edge 6.

CORDIC
~~~~~~

X and Y are 26-bit two's complement, Z is a 24-bit angle.

Stage 7 (quadrant step): if ``x6 < 0`` then ``X = -256 x6``, ``Y = -256 y6``,
``Z = 2^23``; otherwise ``X = 256 x6``, ``Y = 256 y6``, ``Z = 0``.

Stages 8 to 19 carry out micro-rotations ``i = 2(s - 8)`` and ``i + 1`` at
stage s, one after the other. A micro-rotation i is:

* if ``Y >= 0``: ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)``,
  ``Z' = wrap24(Z + ATAN[i])``;
* otherwise: ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)``,
  ``Z' = wrap24(Z - ATAN[i])``.

``ATAN[i] = round(2^24 atan(2^-i) / 2 pi)``:

===== ========= ===== ========= ===== ========= ===== =========
i     ATAN      i     ATAN      i     ATAN      i     ATAN
===== ========= ===== ========= ===== ========= ===== =========
0     2097152   6     41718     12    652       18    10
1     1238021   7     20860     13    326       19    5
2     654136    8     10430     14    163       20    3
3     332050    9     5215      15    81        21    1
4     166669    10    2608      16    41        22    1
5     83416     11    1304      17    20        23    0
===== ========= ===== ========= ===== ========= ===== =========

At stage 19, ``phi = Z`` is the raw angle of the pair ``(x6, y6)`` and ``X``
is its magnitude times the CORDIC gain (1.64676) times 256. X stays below
2^25 for every input, so no overflow occurs.

Sector correction and magnitude
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile keeps the last correction angle delivered with ``cor_valid`` high in
the register ``COR`` (reset to 0). Stage 20 holds:

* ``theta20 = wrap24(phi + 4 COR)``;
* ``MAG = min(65535, rnd24(39797 X))``, the amplitude of the pair in
  conditioned-sample LSB (39797 is 2^24 / (256 x 1.64676), rounded).

Observer
~~~~~~~~

The observer holds ``A`` (32-bit angle, the angle predicted for the next
sample to reach stage 20) and ``V`` (32-bit velocity per cycle). Both are
updated at every edge 21, whether a sample is valid or not, so the velocity
is defined per ``clk_core`` cycle and gaps in ``adc_valid`` do not scale it.
The gains ``KA`` (0 to 15) and ``KV`` (0 to 31) are taken from ``OBS_GAIN``.

* First valid sample after reset (flag ``init`` set): ``A = 256 theta20``,
  ``V = 0``, ``E = 0``, ``init`` cleared.
* Other valid sample: ``E = swrap24(theta20 - floor(A / 256))``,
  ``A = wrap32(A + V + ((256 E) >>> KA))``,
  ``V = swrap32(V + ((256 E) >>> KV))``.
* No valid sample: ``A = wrap32(A + V)``, V unchanged.

The innovation ``E`` of a valid sample is the track's residual. With each
valid sample the observer also records ``MAGREF = MAG`` and updates the settle
counter ``SC`` (8 bits, reset 0): ``SC = min(255, SC + 1)`` if
``|E| < SETTLE_TOL``, else ``SC = 0``. The track is settled while
``SC = 255`` and in fault while ``MAGREF < MAG_MIN``. After reset the track is
not settled and ``MAGREF`` is 0 (in fault).

The angle and velocity update must close in one cycle. ``KA`` and ``KV`` are
static while tracking, so their shifters only select.

Projection and outputs
~~~~~~~~~~~~~~~~~~~~~~

Stage 22 holds ``A22 = A`` and ``V22 = V`` as written at edge 21, and the exact
product ``PV22 = P V22``, where ``P`` is the tile's ``proj_cycles`` input
register (0 to 63). At edge 23, for a valid sample only, the output registers
load:

======================= =======================================================
output                  value
======================= =======================================================
``trk_angle``           ``floor(wrap32(A22 + PV22 + 128) / 256)``
``trk_velocity``        ``sat24(V22 >>> 4)``
``trk_residual``        ``sat16(E)`` of the sample
``trk_status[0]``       settled (``SC = 255`` after the sample)
``trk_status[1]``       fault (``MAGREF < MAG_MIN`` after the sample)
``trk_valid``           1
======================= =======================================================

In a cycle without a valid sample ``trk_valid`` is 0 and the other outputs
hold their values. All outputs reset to 0.

Harmonic estimate
~~~~~~~~~~~~~~~~~

The estimate runs beside the sample path from the observer state. Counting
from the observer registers just after edge ``t``, it fills the registers
below, and ``HS`` and ``HC`` just after edge ``t + 5`` are subtracted from the
sample that reaches stage 5 at that edge. That sample is 20 cycles younger
than the one the observer state predicts, hence the constant 20.

======= ======================================================================
edge    content
======= ======================================================================
t+1     ``THR = wrap24(floor(wrap32(A + 20 V + 128) / 256) - 4 COR)``
t+2     ``u_k = floor(wrap24(k THR) / 2^16)`` for k = 1 to H (8 bits)
t+3     ``S_k = SINT(u_k)``, ``C_k = SINT(wrap8(u_k + 64))``
t+4     exact products: ``HCOEF[j] S_k`` or ``HCOEF[j] C_k`` for each coefficient,
        ``MAGREF S_1``, ``MAGREF C_1``
t+5     ``HS = sat16(sum over k of rnd11(HCOEF[4(k-2)] S_k) + rnd11(HCOEF[4(k-2)+1] C_k))``,
        ``HC = sat16(sum over k of rnd11(HCOEF[4(k-2)+2] S_k) + rnd11(HCOEF[4(k-2)+3] C_k))``,
        ``FS = rnd11(MAGREF S_1)``, ``FC = rnd11(MAGREF C_1)``
======= ======================================================================

The sums run over k = 2 to H. ``COR`` is taken off because the harmonics in
the ADC pair follow the raw angle, not the corrected one. ``A``, ``V``,
``COR``, ``MAGREF`` and ``HCOEF`` are read as they stand at the edge that
fills the row, so the products at t+4 use the coefficients just before edge
t+4.

``SINT(u)`` is a quarter-wave table in logic. With ``q = floor(u / 64)`` and
``j = u mod 64``, ``SINT(u)`` is ``T[j]``, ``T[64 - j]``, ``-T[j]`` or
``-T[64 - j]`` for q = 0, 1, 2 or 3, where ``T[j] = round(2047 sin(pi j /
128))``:

.. code-block:: text

   T[0..15]  =    0   50  100  151  201  251  300  350  399  449  497  546  594  642  690  737
   T[16..31] =  783  830  875  920  965 1009 1052 1095 1137 1179 1219 1259 1299 1337 1375 1411
   T[32..47] = 1447 1483 1517 1550 1582 1614 1644 1674 1702 1729 1756 1781 1805 1828 1850 1871
   T[48..64] = 1891 1910 1927 1944 1959 1973 1986 1997 2008 2017 2025 2032 2037 2041 2045 2046 2047

Sign-error LMS
~~~~~~~~~~~~~~

The error of a sample compares the cleaned pair with the fundamental rebuilt
from the observer. At edge 7 of a valid sample, while ``LMS_ENABLE`` is set,
the accumulator bank ``G[0..N-1]`` (18-bit two's complement) adds the
sample's gradient:

* ``es = sgn(y6 - FS)``, ``ec = sgn(x6 - FC)``, with ``FS`` and ``FC`` of the
  same sample (the values subtracted with its ``HS`` and ``HC``);
* for k = 2 to H: ``G[4(k-2)] += es S_k``, ``G[4(k-2)+1] += es C_k``,
  ``G[4(k-2)+2] += ec S_k``, ``G[4(k-2)+3] += ec C_k``, with the sample's own
  table values.

A frame counter counts the accumulated samples. At the edge that accumulates
the sixteenth sample of a frame, the sums including that sample are copied to
the holding bank ``HOLD[0..N-1]``, ``G`` and the counter are cleared, and an
update sweep starts. At the j-th edge after the copy (j = 1 to N),
coefficient ``j - 1`` is updated on the one shared multiplier:

``HCOEF[j-1] = sat16(HCOEF[j-1] + rnd14(MU HOLD[j-1]))``

At H = 5 the sweep takes 16 cycles and exactly fills the shortest frame. A
register write to a coefficient at the edge of its sweep update wins, and
that frame's update of the coefficient is lost. While ``LMS_ENABLE`` is
clear, no sample is accumulated and ``G`` and the counter are cleared; a
sweep under way completes. The coefficient, accumulator and holding
registers sit behind a clock gate that is open only while LMS is enabled, a
sweep runs, the bank is being cleared or a coefficient is written.

The LMS removes a harmonic only where the observer does not follow the angle
error that the harmonic causes. In case ``suppression``, track 0 carries a
second harmonic of 2% in its sine channel and 1% in its cosine channel, whose
angle error at orders 1 and 3 of the track's period reaches the position
words. ``model/harmonic_residual.py`` fits that error from the case's words
(commit ea92c13, every word equal between RTL and model), with LMS off and
4,000 cycles after LMS is enabled with ``MU`` 8. Amplitudes are in LSB of
``pos_position``.

============== ======= ====== ======== ======== ========
speed          LMS off LMS on order 1  order 3  total
period / cycle LSB     LSB    dB       dB       dB
============== ======= ====== ======== ======== ========
0.008          1297    28     -29.0    -51.9    -33.2
0.003          2434    1772   +5.3     -27.3    -2.8
============== ======= ====== ======== ======== ========

At 0.003 period per cycle the observer follows part of the order-1 error, so
the fundamental rebuilt from it holds that part, and the sign error no longer
shows it. The coefficients of tile 0 then lie 417 LSB from the injected ones,
against 19 LSB at 0.008, and the order-1 error ends above its level with LMS
off.

The observer follows a larger share of that error as the speed falls, so the
sign error loses the part that points towards the injected coefficients. At
low speed the coefficients then move away from them for as long as the LMS
runs, and at standstill they drift without bound until the track's angle
leaves the nonius tolerance. The release 1.1 column of the table below shows
both: a cold start at standstill ends at an RMS error of 10,315 LSB, and
coefficients learned at 0.008 leave 1,580 LSB of error at 0.001 period per
cycle.

Speed gate (ECO 1)
~~~~~~~~~~~~~~~~~~

The LMS adapts only while the track turns at least at the speed that
``LMS_MIN_SPEED`` (``LMS_CTRL[7:4]``, reset 0) sets. The speed is taken from
the observer velocity ``V`` as

``s = floor(m / 2^22)``, with ``m = V`` for ``V >= 0`` and ``m = -V - 1``
(the ones' complement) for ``V < 0``,

so that one step of ``s`` is 2^-10 period per cycle of the track. The register ``below_min_speed`` (reset 0) runs on the free core clock
and is loaded at every edge from ``V`` and ``LMS_MIN_SPEED`` as both stand
before that edge:

* it is set when ``s < LMS_MIN_SPEED``;
* it is cleared when ``s > LMS_MIN_SPEED``;
* it keeps its value when ``s = LMS_MIN_SPEED``.

A setting N therefore closes the gate below N x 2^-10 period per cycle and
opens it again from (N + 1) x 2^-10. With a setting N above 0 written after
a core reset, where ``V`` starts at 0, the gate stays closed until the track
reaches (N + 1) x 2^-10.
The band of one step keeps the gate from following the small swing of ``V``
that the harmonic itself causes. A gate that opened and closed with that swing
would accumulate samples in only part of each period of the harmonic and bias
the coefficients.

At edge 7 the LMS uses ``adapt = LMS_ENABLE and not below_min_speed``, with
both values as they stand before the edge, in place of ``LMS_ENABLE`` in the
rules of the accumulation. A sample is accumulated only while ``adapt`` is
set, and while it is clear ``G`` and the frame counter are cleared, so no new
frame completes. A sweep under way completes, and register writes to the
coefficients still apply. Coefficients learned at speed therefore stay in use
when the shaft slows down. The clock gate's enable is unchanged: it opens on
``LMS_ENABLE``, on the cycle after ``LMS_ENABLE`` falls, during a sweep and on
a coefficient write.

A write of ``LMS_CTRL`` reaches ``below_min_speed`` at the edge after the
register takes the new value, and ``adapt`` one edge later. A core reset
clears the field and ``below_min_speed``.

At 0 the LMS adapts at every speed once the gate is open, which it is from
a core reset on. After a higher setting the gate opens when the track first
turns at 2^-10 period per cycle or faster. From a core reset with the field
left at 0 the function is exactly that of release 1.1. At H = 1 the field is
absent and reads 0.

The gate costs each tile five registers (the field and ``below_min_speed``),
nine XOR gates for the ones' complement, a 9-bit magnitude comparison and an
equality test against the field, one AND gate, and four bits of the
read-back multiplexer. The observer's ``V[31:22]`` gains one load each.

Case ``lms_speed`` measures the gate at setting 7 (closed below 0.0068 and
open from 0.0078 period per cycle) on track 0 of case ``suppression``'s
set-up with ``MU`` 8. The case, its generator and ``model/lms_speed.py`` are
part of ECO 1's patch (``eco/eco1/``). ``model/lms_speed.py`` fits the order
1 to 3 error of the position words in
windows of 2,000 cycles. The ECO 1 column comes from the case's vectors,
which the RTL matches word for word (run R52), and the release 1.1 column
from the same stimulus with ``LMS_CTRL[7:4]`` cleared
(``model/lms_speed.py --release``). A cold start runs from a core reset with
zero coefficients, the LMS-on window following 1,500 cycles of convergence
(5,000 at 0.008). The slowdown learns at 0.008 and keeps the LMS enabled
down to 0.003 and 0.001 and through a reversal to -0.008. Totals are in LSB
of ``pos_position``, and at standstill the RMS error is given.

================== ======= =========== ======= ==========
window             LMS off release 1.1 ECO 1   ECO 1 dB
================== ======= =========== ======= ==========
cold, 0 (RMS)      7.2     10315.4     7.2     0.0
cold, 0.001        3014.6  3101.4      3014.6  0.0
cold, 0.002        2849.7  2198.2      2849.7  0.0
cold, 0.003        2434.7  1739.2      2434.7  0.0
cold, 0.004        2080.7  1205.2      2080.7  0.0
cold, 0.006        1601.7  547.1       1601.7  0.0
cold, 0.008        1297.6  35.2        30.2    -32.7
cold, 0.01         1084.9  108.2       110.7   -19.8
slowed to 0.003    2434.7  455.8       83.8    -29.3
slowed to 0.001    3014.6  1580.5      76.2    -31.9
reversed to -0.008 \-      484.0       4.5     \-
================== ======= =========== ======= ==========

Below the threshold the gate keeps the coefficients at what was learned at
speed, or at zero from a cold start, so the error never ends above its level
with the LMS off. The price is that a cold start between 0.004 and 0.0078
period per cycle learns nothing, where release 1.1 gained up to 9 dB within
1,500 cycles. With the case generated at setting 5 (``SPEED_GATE`` in
``model/gen_cases.py``) the slowdown ended at -14.9 and -16.7 dB, short of
the target, because the gate closed later in the deceleration, where the
coefficients are already biased. The shaft held at the threshold after
learning (7/1024 period per cycle for 4,000 cycles) ends at 67.8 LSB.

Top pipeline
------------

====== ========================================================================
edge   content
====== ========================================================================
24     top capture of every tile's ``trk_*`` outputs
25     beats ``b1 = wrap24(a0 - a1)``, ``b2 = wrap24(a0 - a2)``,
       ``b3 = wrap24(a0 - a3)`` with ``a_i`` the captured ``trk_angle``
26     vernier level 3 (below)
27     vernier level 2
28     vernier level 1, rounding check; nonius result: position,
       velocity, status, valid
29     output registers ``pos_*``
====== ========================================================================

Nonius
~~~~~~

The tracks have 4096, 4095, 4080 and 3840 periods per revolution, so the
beats b1, b2 and b3 turn 1, 16 and 256 times a revolution and track 0 turns
4096 times. Three vernier levels, each of ratio 16, find the turn counts from
the finest level up. Each level L takes a coarse angle C and a fine angle F
whose turn count is 16 times C's, and gives:

* ``w = wrap28(16 C - F + 2^23)``;
* digit ``k_L = floor(w / 2^24)`` (4 bits);
* residual ``r_L = wrap24(w) - 2^23`` (the distance to the nearest whole
  turn, 2^24 being one turn of F).

Level 3 takes ``(b3, a0)``. Level 2 takes b2 against b3 as refined by level
3, ``R3 = 2^20 k3 + floor(a0 / 16)``, and level 1 takes b1 against b2 as
refined by level 2, ``R2 = 2^20 k2 + 2^16 k3 + floor(a0 / 256)``. A coarser
level therefore always rounds against the digits already found, so a finer
beat that has just crossed a turn cannot leave a digit one off without a
large residual.

====== ====================================================
edge   content
====== ====================================================
26     level 3: ``k3``, ``r3``
27     level 2: ``k2``, ``r2``; ``|r3|`` checked
28     level 1: ``k1``, ``r1``; ``|r2|`` and ``|r1|`` checked
====== ====================================================

The 36-bit position is ``k1, k2, k3, a0`` (from the most significant end),
and the output position is its upper 32 bits, a 12-bit period index of track
0 and 20 angle bits. The word is inconsistent when any ``|r_L|`` exceeds
``NONIUS_TOL``, which is a static setting.

The output velocity is track 0's ``trk_velocity``, whose unit is 2^-28 period
of track 0 per cycle, that is 2^-40 revolution per cycle.

``pos_status`` bits:

=== ==========================================================
bit meaning
=== ==========================================================
0   rounding inconsistent in this word
1   some track not settled
2   some track in fault (magnitude below ``MAG_MIN``)
3   correction applied (``COR_ENABLE``)
=== ==========================================================

The output registers load only with a valid word, hold otherwise, and reset
to 0. ``pos_valid`` is high exactly 29 cycles after the sample's
``adc_valid``.

Table unit
~~~~~~~~~~

The table unit has one lane for each track. Lane k reads the nonius result
at edge 28 (position, valid) and track k's residual, delayed to match.

Correction lookup. The correction table word of sector ``s`` holds the offset
in bits 15:0 and the slope in bits 31:16, both signed. The lane keeps two
entries, each with a sector tag, a valid bit and the word, and a
most-recently-used bit. For a valid position with sector
``s = floor(pos / 2^24)``:

* at edge 29, if an entry is valid with tag s (a hit), the word is taken from
  it and travels with the position, and that entry becomes the most recently
  used; otherwise (a miss) the lane issues a lookup: the SRAM address and
  read enable registers load s at edge 29, the SRAM reads at edge 30 and the
  word is captured at edge 31 and used for this position;
* at edge 31 a lookup's word fills an entry: the entry whose tag is s if it
  is valid, else an invalid entry (entry 0 first), else the entry that is not
  the most recently used. The filled entry becomes valid and the most
  recently used, unless the sector was written by the register port after
  the lookup was issued, in which case it is left invalid.

Several positions in a new sector can each miss before the first lookup
fills, and each then reads the table itself. Core reset clears both valid
bits, so the first position after reset is always looked up.

Interpolation, with ``u = floor(pos / 2^8) mod 2^16`` the 16 bits below the
sector:

* edge 32: the exact product ``slope u`` and the offset;
* edge 33: ``cor = sat16(offset + rnd16(slope u))``; ``cor_valid`` is the
  position's valid bit and ``cor_angle`` is ``cor`` while ``COR_ENABLE`` is
  set, else 0.

The tile captures ``cor_*`` at edge 34, so the table loop from the observer
register (edge 21) to the tile's correction register takes 13 cycles of the
14 allowed.

Learning. The learning table word of sector s holds a 24-bit two's-complement
residual sum in bits 23:0 and an 8-bit count in bits 31:24. While
``LEARN_ENABLE`` is set, every valid position adds its track's
``trk_residual`` to the word of its sector: if the count is 255 the word is
left unchanged (until software clears it), else the sum gains the residual
and the count gains 1. The sum wraps in 24 bits, and from a cleared word a
sum of 255 residuals always fits. A position is learned if ``LEARN_ENABLE``
is set just before edge 29. The updates of a lane are carried out in order
by a read-modify-write pipeline with forwarding, and the SRAM is read only
where no later value is held in the pipeline. The accumulate datapath sits
behind a clock gate that is open while learning is enabled or any stage holds
a valid update, so the pipeline drains before the clock stops. SRAM port
registers, arbitration and read return run on the free clock.

Latency
-------

=============================== ========================================== ======= =====
path                            stages                                     planned limit
=============================== ========================================== ======= =====
sample to position word         tile 23, top capture 1, nonius 4, output 1 29      34
observer register to ``cor_*``  projection 2, top capture 1, nonius 4,     13      14
register                        address 1, SRAM 1, capture 1,
                                interpolation 2, tile capture 1
=============================== ========================================== ======= =====

A stage added anywhere on the table loop must be paid for elsewhere on it.

Sizing
------

The first synthesis of the tile was counted at every H from 1 to 4, with the
top's own logic at 17,679 cells (the SRAMs and the tile boxes included).

===== ============ ============== =============== =================
H     tile cells   tile area um2  total cells     tile at 62% mm2
===== ============ ============== =============== =================
1     17,183       243,515        86,411          0.39
2     27,054       356,696        125,895         0.58
3     32,464       424,133        147,535         0.68
4     38,002       491,721        169,687         0.79
===== ============ ============== =============== =================

H = 2 lies nearest to 130,000 cells. Placement adds about 20% to the
synthesized area (scan flops, repair buffers), and the clock tree and hold
repair add more, so H = 3 would bring the tile's routed cell area to about
0.55 mm2, over its ceiling of 0.52 mm2, while H = 2 stays near 0.45 mm2. The
counts are from the run recorded in ``runs/sizing.rst``.

Reset
-----

A core reset (``rst_core_n``) clears every core register: the observer starts
again from the first valid sample, the table entries are invalid, the LMS
coefficients return to 0 and the configuration to its reset values. SRAM
contents survive. The registers that drive each SRAM's MEN, WEN and REN take
a reset that is asserted and released on a ``clk_core`` edge, and the
address, data and mask registers have no reset, so the macro pins change
only where timing is checked. The registers that feed those pin registers in
the same cycle (the lanes' slot pipeline, entries, capture and forwarding
registers, the table unit's waiting state, the nonius result that gives the
lanes position and valid, and the register file's access registers and
``LEARN_ENABLE``) take an edge-aligned asynchronous reset. In normal mode
the last flop of the core reset synchronizer, which also resets MEN, WEN and
REN, asserts it at the first ``clk_core`` edge after ``rst_core_n`` falls, so
these registers keep their values through that edge, and with ``scan_mode``
high it follows ``rst_core_n``. An SRAM access in flight at a reset
completes or is dropped whole. A register-clock reset (``rst_reg_n``) returns
only the register port's ``clk_reg`` side to idle and leaves its held access
as it was. Their interaction with register accesses is given in
``doc/interface.rst``.

Floorplan
---------

The four tiles stand in a row along the south edge of the top, and the SRAMs
and the top's own logic fill the band above them. Data enters each tile at
its south edge and flows north through the slice columns to the tile's north
edge, which faces the band.

Tile. The outline is 1:1.5 (width to height) and sized so that the placed
cells, with 15% allowed for the clock tree and repair, fill 62% of the core.
At the first placement (run R22) the synthesized tile of 356,736 um2 gave an
outline of 702.72 x 1054.62 um (0.741 mm2). The routed tile of run R48 has
454,491 um2 of cells against 392,867 um2 of scan netlist, a growth of 15.7%,
in an outline of 703.68 x 1058.40 um, and its core holds 62.1%. The tile
repairs setup after routing on its extracted parasitics, since repair on the
estimates at global route took 2.8% more area (run record R42). Run R35 had
454,823 um2 of cells against 391,593 um2 of scan netlist, a growth of 16%,
and a core at 62.5%. Every register of stages 1 to 19 is placed by
the slice script in its column, one column per bit in bit order from the
west, with x and y interleaved and the CORDIC angle east of them, and in its
row band by stage, stage 1 at the south edge. The observer, LMS and
configuration registers are placed freely in the north part. Tiles route
signals on Metal1 to Metal4. Their grid is Metal1 rails tied by Metal4
straps to Metal5 straps, which are the tile's supply pins.

Top. The tiles are separated by plain channels of 19.68 um (the largest
multiple of the site width up to 20 um). The core has a south margin of
30.24 um for the ADC input buffers and their hold delay, with rows and
Metal1 rails, and margins of 39.84 um west and east. The band height is
derived from the top's cell area A (with scan flops) as

``band = (g A / 0.62 + A_SRAM + 300 x 300 um2) / core width``

with ``A_SRAM`` = 583,020 um2 for the eight SRAMs, and never less than two
SRAM rows, a channel and 20 rows of logic. The growth g from the scan
netlist to the routed band is measured, not assumed. With g = 1.15 the
routed band of run R34 held 459,785 um2 of cells against A = 391,825 um2, a
growth of 17.3%, and 63.8% of its free area, so g is 1.18. Run R35 then gave
a band of 483.8 um, a die of 2990.08 x 1608.70 um (4.81 mm2) and a routed
band at 62.2%.

The row of tiles fixes the width: four tiles of 702.72 um, three channels
and the two side margins give a core 2949.6 um wide. The height is the south
margin, the tile and the band, so the top is 1.86:1 rather than 2:1. A 2:1
die of this width would leave a band of about 370 um, which cannot hold two
SRAM rows, the channel and the top's cells at 62%. A 2:1 die with this band
would be 3,217 um wide and 5.18 mm2, over the 5 mm2 limit, with the tiles
spread apart. The die stays within the 4.85 mm2 outline goal.

The keep-out of 300 x 300 um at the north-east corner of the core holds a
hard placement blockage and routing blockages on Metal1 to Metal5, and the
grid stops at its edges. The rows beside it stop 0.96 um short of its metal,
so that a pin at a cell's east edge keeps a track for its via. Every SRAM
lies west of it, in R0 with its pins facing south. The lower row holds the learning table of track 0 at the west
end and the four correction tables. The learning table of track 0 (702.8 um)
is as wide as tile 0, so the correction table of track 0 stands over the west
part of tile 1, and those of tracks 1 to 3 over their own tiles. The north
row holds the learning tables of tracks 1 to 3, and its west end is left to
the register port, the register file and the output stage. The lanes, the
interface registers and the nonius lie in the strip between the lower row
and the tiles. The lower row starts on an even row. A correction table ends
0.42 of a row below a row edge, and on an odd row the first row above it
would be flipped, with its cells' N-well 2.2 um from the SRAM's own, which
breaks the well spacing rule NW.b1 (run record R45).

Pins. The ADC inputs are on the south edge, each track's pins under its tile
and under the column of the stage-1 register they feed. Clocks, resets, the
position outputs, the register port and the scan ports are on the west edge.
A tile has its clock entry at the centre of its north edge and all its other
pins but the ADC inputs on the north edge.

The top routes signals on Metal1 to Metal5. Its grid is Metal1 rails where
top cells stand, Metal5 straps in the band, Metal5 straps across the SRAMs'
Metal4 supply pins, and TopMetal1 and TopMetal2 straps over the whole die,
joined to the tiles' Metal5 pins by TopVia1 and fed over a TopMetal1 and
TopMetal2 ring. The static drop limit of 3% is shared as 1% inside a tile and
2% at the top, since the drops add.

Clocking
--------

``clk_core`` runs the datapath, the tables and the core side of the register
port. ``clk_reg`` runs only ``reg_port``, and the two meet at the
synchronizers of the request, acknowledgement and core-ready levels and at
the held address, data and read words that those levels qualify.

Each tile has its own ``clk_core`` tree below an entry buffer at its clock
pin. Its insertion delay is measured in the tile's run and carried in the
tile's Liberty views, and the top's tree starts each tile entry that much
earlier. The top's tree runs from the west edge along the band's logic strip
to the four tile entries, the SRAM clock pins and the top's registers. The
SRAM clock pins are placed about 0.7 ns ahead of the lane registers. That
advance is sized from the SRAMs' input hold at the slow corner (about 1 ns on
address and mask against about 0.4 ns from a lane register) and it also
helps the SRAMs' 5.3 ns read, while their input setup has about 5 ns to
spare. Skew between a top register and a tile register on one path must stay
within 150 ps at the slow corner. It is the difference of the two registers'
clock arrivals in flat timing of both routed levels, without the derates
and uncertainty that the path's slack already takes. After routing, flat
timing sets a trim for each tile entry at the middle of the spread of its
register pairs, and the ECO puts a clock buffer sized to it ahead of the
tile's clock pin (run record R34). ``clk_reg`` has a small tree at the west
end.

In scan shift both clocks run at 40 ns with ``scan_mode`` high. Every
register is a scan flop, and each clock domain has chains of its own: two in
each tile, two for the top's ``clk_core`` registers and one for its
``clk_reg`` registers. In scan mode the resets come straight from the reset
ports, and ``scan_en`` opens every clock gate. The tester switches
``scan_en`` between shift and capture under the shift clock, so shift mode
times it from its port budget of 18 ns to every scan flop and clock gate,
against ``clk_core`` and, for chain 10, ``clk_reg``. The tile's share of that
budget is 24 ns at its pin. In func ``scan_en`` is held at 0.

Corners
-------

Setup is signed off at the slow corner and hold at the fast and slow
corners, each in both modes. The standard cells are timed with the kit's own
Liberty, revision 0.1.4. Release 1.0 was timed with the flow platform's copy,
revision 0.1.3, whose pin capacitances were single values
(``runs/r39_kit_liberty.rst``). Parasitics are extracted with the kit's rules
and the technology LEF's via resistances, and the slow and fast files scale
the nominal capacitance by 1.12 and 0.88.

================== ============================== ============================ ========== ===============
corner             standard cells (kit, 0.1.4)    SRAMs (kit)                  RC         used for
================== ============================== ============================ ========== ===============
slow_1p08V_125C    sg13g2_stdcell_slow_1p08V_125C ``*_slow_1p08V_125C``        maximum    setup, hold
typ_1p20V_25C      sg13g2_stdcell_typ_1p20V_25C   ``*_typ_1p20V_25C``          nominal    power, clock slew
fast_1p32V_m40C    sg13g2_stdcell_fast_1p32V_m40C ``*_fast_1p32V_m55C``        minimum    hold
================== ============================== ============================ ========== ===============

RTL freeze
----------

The RTL is frozen at commit 5df6fc8. At that point the testbench covered 96%
of the lines and 92% of the branches at the top and 99% and 96% in the tile,
every mutation bar was met, and the first whole sign-off of the tile had
called for one last change (the two-port collision assertion, which made the
gate-level runs from an all-ones start fail). A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in
``runs/``.

Spare cells and decap
---------------------

Release 1.3 adds spare cells and decoupling capacitance to the routed
layouts of release 1.2 at both levels, so that a later fix can be made by
changing metal and vias only. No placed cell moves. The routes of the
existing nets are not laid again on purpose, but the incremental router
reroutes every net whose wires it has to clear for a spare, a tie or a tie
net: run R56 rerouted 195 nets in the tile and 329 at the top (the frozen
check's ``nets_rerouted``). The spares use free sites, take their inputs from tie cells and
leave their outputs open. Decap cells then take every free site that the
deck allows, and plain fill the rest.

Spare mix. The spares are grouped by function. A fix of ECO 1's kind
needs new registers that take a reset and join a chain, the AND-OR gates of
a read-back multiplexer and its decode, simple gates, and drive for a wire
that crosses a group's reach. Every cell is from the kit's own library and
of the families that the design already uses.

========= =================================================== ===========================================
function  kit cells                                           use in a fix
========= =================================================== ===========================================
reg       ``sg13g2_sdfrbpq_1``                                register with reset and scan input
cplx      ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``,             AND-OR logic, read-back and decode
          ``sg13g2_o21ai_1``
simple    ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,              enables, AND and OR with an inverter
          ``sg13g2_nand3_1``
mux       ``sg13g2_mux2_1``                                   selection, XOR with an inverter
inv       ``sg13g2_inv_4``                                    inversion, drive
buf       ``sg13g2_buf_4``                                    drive across up to 300 um of wire
tie       ``sg13g2_tielo``                                    holds the spares' inputs
========= =================================================== ===========================================

Sizing. The spares of one tile cover a change of ECO 1's size and mix
made in metal only, with at least half as much again in every function.
ECO 1 added 5 registers, 58 gates and 2 tie cells, and 6 fanout buffers.
Its AND, OR and AND-OR cells (``and2``, ``or2``, ``a21o`` and the like) are
counted where a spare with an inverter stands in for them. The top's own
logic is 17,720 cells against 27,265 in a tile (both synthesized), so the
top carries 0.65 of a tile's count in every function, raised where the
reach below needs more.

========= ============ ============ ============
function  ECO 1        tile         top, least
========= ============ ============ ============
reg       5            8            5
cplx      24           40           26
simple    26           40           26
mux       1            8            5
inv       7            12           8
buf       6            12           8
========= ============ ============ ============

Distribution. The groups sit on a grid of about 140 x 131 um. The tile's
core is divided into 5 x 8 grid cells of 139.2 x 131.4 um with one group in
each. The top's core is divided into cells of the same size, and each grid
cell that holds top standard cells takes one group. A group is placed around
the standard cell nearest to its grid cell's centre, which in the tile is
the centre itself. A cell anywhere in a grid cell then lies within
69.6 + 65.7 = 135.3 um of the centre, which leaves about 15 um for the
spread of the group. Each function is given to groups greedily until every
standard cell has a spare of that function within 280 um, and the counts of
the table are then made up at the groups farthest from that function's
other spares. The limits are:

* no standard cell more than 150 um (Manhattan, centre to centre) from a
  spare of some group;
* no standard cell more than 300 um from a spare of each function.

Standard cells here are the placed core cells other than fill, decap,
antenna diodes, spares and ties. Spares take only free sites. In the tile
they stay out of every row that holds a slice register, so that the slice
columns keep their rows. The top's rows are cut at the keep-out and the
SRAM halos, so no spare can stand there. A site is also not used where a
Metal1 shape of a signal net (wire, via landing or patch) comes within 0.22
um of the cell's outline (the Metal1 spacing beside wide metal), so that no
existing route has to move. Where no such site lies within 20 um of the
anchor, the spare takes the nearest free site, and the router moves the
routes that it covers.

Connection. Every spare input is tied to a ``sg13g2_tielo`` of its own
group, with at most eight inputs on each tie net, the cells' fanout limit.
Outputs are left unconnected. A spare register has its clock, data, scan
data, scan enable and reset tied low, so it is held in reset, loads no clock
leaf and is on no chain. This costs the clock tree, the chains and the
timing nothing now. A fix that uses one must connect its reset to the
level's core reset, its clock to a leaf with room under the fanout limit of
8 (or to a spare ``sg13g2_buf_4`` on a leaf), its scan enable to
``scan_en`` and its scan input and output into the nearest chain, at the
cost of a few picoseconds of skew on that leaf. Spares are named
``spare_gNN_FUNCTION_K`` and ties ``spare_gNN_tie_K`` (group NN, index K),
and each tie drives a net of its name with ``_net`` added. Spares and ties are placed
fixed.

Sign-off sees the spares as follows. Their outputs have no net, so the
structure check finds no constant or undriven net, and the equivalence
check finds them outside every compared cone. A register with a tied clock
belongs to no clock domain and forms no crossing, and sign-off's timing
checks take its clock pin as constant. The tie nets are within the fanout
limit and a few micrometres long. The spares are on no scan chain, and the
scan shift check traces only the chains. The frozen check's ``logic`` and
``clock_tree`` items see each spare register as a new register, so the
configurations list ``spare_*`` under ``except`` with that reason. The
floorplan check allows a scan flop off the chains only where it is named
``spare_*`` and its clock, data, scan and reset inputs are all on tie cells.
The router stage's own check (``flow/check_route.tcl``) reports the spare
registers as unclocked, and it is not run on the spare levels. No other
entry was needed, and the spares were not changed for a check.

Utilization. The tile's core holds 455,293 um2 of cells (62.25%) in release
1.2, and the top's band 62.1%. The spares and ties of the table add about
2,000 um2 to a tile and somewhat less to the band, so both stay within
62% +- 1 as the floorplan check measures them.

Decap. The route stage fills free sites with plain fill only, with a
comment that decap cells break rule M1.b. Run R54
(``runs/r54_decap_deck.rst``) did not bear that out for decap placed after
routing: with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every free site of
ECO 1's routed tile, the kit's deck found no marker. No signal route crosses
a free site on Metal1, but Via1 landings and short Metal1 wires reach into
the outline of 798 of the decap cells, between their supply fingers, and the
closest pairs stand at exactly the 0.18 um of M1.b. A decap cell is
therefore placed only where no Metal1 shape of a signal net comes within
0.22 um of its outline, which keeps at least 0.35 um to the cell's own
Metal1, first ``sg13g2_decap_8`` and then ``sg13g2_decap_4``, and plain fill
takes the remaining sites. In the tile with spares this places 12,076 decap
cells, where a limit of 0.18 um would place 12,304 and every free site
about 13,300 (R54, before the spares). The margin keeps free tracks beside
the decap for the Metal1 of a later fix. From the kit's cell netlists with
its typical transistor models (1.2 V, 25 C, at 155 MHz;
``scripts/decap_capacitance.sh``) a ``sg13g2_decap_4`` holds 17.9 fF and a
``sg13g2_decap_8`` 35.5 fF. At the workload's power a tile switches
42.8 mW / (1.2 V x 155 MHz) = 230 pC per cycle, an equivalent switched
capacitance of 192 pF, and the top's own logic 48.7 mW, 262 pC and 218 pF.
The capacitance that the decap adds at each level is given in the results
below.

Stage. Each level has one stage on its routed release 1.2 database: ECO 1's
final tile, and the release top, which ECO 1 kept. The stage removes the
fill, places the spares and ties in the sites that the plan gives, routes
the tie nets incrementally, places the decap, puts the fill back and then
runs extraction, the GDS and the tile's views. The top takes the new tile
views. ``scripts/spare_plan.py`` chooses the sites from the start DEF, and
``scripts/check_spares.py`` judges the final DEF against the figures above.

Results. Run R56 (``runs/r56_release_1_3.rst``) gave these figures, from
``scripts/check_spares.py``, the floorplan check and the stage.

============================== ======================== ========================
figure                         tile                     top
============================== ======================== ========================
groups                         40                       82
reg                            12                       30
cplx                           40                       28
simple                         40                       82
mux                            11                       27
inv                            12                       28
buf                            12                       27
tie cells                      55                       112
farthest cell from a spare     135.9 um                 140.8 um
farthest from each function    293.7 um (reg)           292.4 um (cplx)
spare area (with ties)         1,980 um2 (2,379 um2)    4,015 um2 (4,828 um2)
utilization                    core 62.6%               band 62.6%
decap (``decap_8``,            8,320, 3,756: 362 pF     23,076, 2,915: 871 pF
``decap_4``) and capacitance
decap against the switched     1.9 times                4.0 times
capacitance
============================== ======================== ========================

Every function of the tile holds at least one and a half times ECO 1's
count. The top holds more than 0.65 of a tile's count in every function,
because its cells stand in long strips (the south margin, the band's strip,
the channel between the SRAM rows and the register port's corner), and the
reach of 300 um, not the logic count, sets how many it needs.

ECO 2
-----

ECO 2 latches each track's fault in its tile, as ``FAULT_SEEN`` and
``FAULT_LATCH`` in ``TRACK_STATUS[3:2]`` (``doc/interface.rst``). It is made
on release 1.3's routed tile in metal only: spare cells are rewired, and no
cell is added, removed, moved or resized. The top's logic and layout are
release 1.3's, and the top takes the new tile views.

Logic. The change has seven registers in ``tile_config``, all on the free
``clk_core`` and the core reset. Four copy the bus inputs at the edge at
which the bus input registers load, so that the new logic loads the tile's
input nets, which have about 0.86 ns of setup slack, and not the outputs of
``address``, ``write_request`` and ``write_data``, which drive the gain and
quadrature products on the tile's worst paths.

======================== ===================================================
register                 next value
======================== ===================================================
``status_select``        ``cfg_addr == 0x23``
``status_write``         ``cfg_write & cfg_addr == 0x23``
``status_wdata[1:0]``    ``cfg_wdata[3:2]``
``fault_latch``          L' = ``status_write ? status_wdata[1] : fault_latch``
``fault_armed``          L' & (``fault_armed`` | ``status_22[0]``)
``fault_seen``           L' & ((``fault_armed`` & ``status_22[1]``) |
                         (``fault_seen`` & ~(``status_write`` &
                         ``status_wdata[0]``)))
======================== ===================================================

The read-back adds ``status_select & fault_seen`` and ``status_select &
fault_latch`` into bits 2 and 3 of the word that ``cfg_rdata`` loads. Any
other address reads 0 in those bits, so an OR ahead of the two read
registers is enough. The flag reads settled and fault from
``u_projection.status_22``, the stage-22 register that loads both every
cycle and feeds ``trk_status``, not from the observer's nets. The magnitude
compare that drives fault had only 0.172 ns of setup slack in release 1.3,
which the stage's load rule below found, so the flag follows the track's
status one cycle late. The RTL of the patch (``eco/eco2/rtl.patch``) has
exactly these registers, so equivalence compares the layout with the
synthesized patch register for register.

Gates. Spare cells are inverting except the multiplexer, so AND, OR and the
two-level terms are built as below, with tied inputs where a cell stands in
for a smaller function (a NOR from ``a21oi`` or ``a22oi`` with inputs joined,
a NAND2 from ``o21ai`` with one input left on its tie). The decode takes the
six address bits and the write strobe, and the rest follows the table.

============== ============================================= ============
net            function                                      spare
============== ============================================= ============
decode_a       nand3(addr[5], addr[1], addr[0])              simple
decode_b       nor2(addr[4], addr[3])                        simple
decode_c       nor2(decode_a, addr[2])                       cplx
select_next    decode_c & decode_b (multiplexer, A0 tied)    mux
write_n        nand3(decode_c, decode_b, cfg_write)          simple
write_next     not write_n                                   inv
latch_next     ``status_write`` ? ``status_wdata[1]`` :       mux
               ``fault_latch``
latch_n        not latch_next                                inv
armed_hold     nor2(``fault_armed``, ``status_22[0]``)        cplx
armed_next     nor2(latch_n, armed_hold)                     simple
clear_n        nand2(``status_write``, ``status_wdata[0]``)   simple
seen_hold      a22oi(``fault_armed``, ``status_22[1]``,       cplx
               ``fault_seen``, clear_n)
seen_next      nor2(latch_n, seen_hold)                      simple
read2_n        a21oi(``status_select``, ``fault_seen``,       cplx
               read mux bit 2)
read2          not read2_n, to ``cfg_rdata[2]``'s D          inv
read3_n        a21oi(``status_select``, ``fault_latch``,      cplx
               read mux bit 3)
read3          not read3_n, to ``cfg_rdata[3]``'s D          cplx
============== ============================================= ============

This is 7 registers and 17 gates: 6 ``cplx``, 6 ``simple``, 2 ``mux`` and 3
``inv``, against 12 registers and 115 gates and buffers in a tile's spares.

Mapping. Each gate is given a spare by hand in ``eco/eco2/gates.txt``, the
stage's input. The top drives ``cfg_addr`` late: at the slow corner it
reaches the tile's pins about 6.15 ns after the edge with 1.07 ns of slew,
and release 1.3's tile needs it there about 0.08 ns after its clock pin, so
these paths have about 1.96 ns of slack at the top. The decode and the two
registers that it feeds (``status_select`` and ``status_write``) therefore
stand in the groups next to the bus input buffers (groups 37, 38 and 32), so
that the new paths from the pins stay within a few hundred micrometres and
four gates. The two ``status_wdata`` registers take the next nearest spare
registers (groups 39 and 35) straight from their input nets. The read gates
stand in the groups nearest ``cfg_rdata[2]`` and ``cfg_rdata[3]`` (39, 38,
32 and 37). Only groups 38, 32, 39 and 35 hold a spare register within 350
um of the bus inputs, so the three flag registers take those of groups 20,
29 and 18, up to 600 um away, with their gates beside them. These paths
start and end inside the tile and have most of the period to spare. The
stage writes ``mapping.txt``, which gives for each gate its spare and
group, its distance from the logic it joins, and the nets cut and made, and
for each register its clock leaf, reset net, chain and chain position.

Connections of the new registers.

* Clock: the nearest leaf of the free ``clk_core`` tree (no clock gate on its
  way from the port) that drives fewer than eight sinks and no register that
  a tile port feeds or that feeds a tile port, so the crossing skew (141 of
  150 ps) stays as it is.
* Reset: the nearest net of the core reset tree with room under the fanout
  limit of 8.
* Scan: each register joins the chain at a link of its clock leaf (a sink
  whose scan input comes from another register's output), between that
  register and its predecessor. Its scan enable takes the nearest net of the
  ``scan_en`` tree with room. The chain grows by one register at each of
  seven links, which the chain file and the scan shift check then trace.

Loads. No net of a path with under 0.2 ns of setup slack takes a new load.
The stage times release 1.3's tile with its own extraction before the edit
and lists every net that it loads (the input nets, the two ``status_22``
outputs, the two read mux outputs, the chain links, the clock leaves, reset and scan
enable nets) with its worst slack, and stops when a data net is under
0.2 ns. The cut pins are the D pins of ``cfg_rdata[2]`` and ``cfg_rdata[3]``
and the scan inputs of the seven chain links.

Stage. One scripted stage on release 1.3's final tile (``make eco2``), in
four steps, with no cell added, removed, moved or resized.

1. ``flow/eco2_edit.tcl`` moves spare inputs from their tie nets to the
   logic nets, gives the spare outputs new nets, cuts the pins above, and
   takes away the wires of every net whose pins changed. A tie net left
   without loads loses its wires and keeps its tie as its only pin, so its
   tie cell stands like the tie of an unused spare. It writes the nets to
   route, the changed nets and ``mapping.txt``.
2. ``flow/eco2_wires.tcl`` routes those nets in a session of their own in
   which every other net's wires are held as special wires, so that the
   router cannot move them. A special wire keeps only the layer's least
   spacing, so the held wires of the 13 clock nets with the tree's
   double-spacing rule are widened by the rule's extra spacing, and the new
   ``eco2_*`` nets take the same rule. Without the widening a rerouted read
   mux net ran 71 um beside the trunk ``clknet_2_1_0_clk_core`` at 0.22 um
   on Metal4, added 6 fF to it and took 9 ps from the tile's worst path. A
   router marker counts only where a routed net is one of its sources;
   markers between held wires, supply and cells come from the widening
   alone. Where markers remain, the held non-clock nets within 1 um of them
   are freed and the round runs again. ``eco/eco2/freed_nets.txt`` holds the
   32 nets that two such rounds freed, so the stage starts with them freed
   and routes 107 nets in one round, with the same result.
3. ``scripts/splice_nets.py`` takes the wiring of the routed and freed nets
   into the edit's DEF and leaves every other net's wiring as it was. It
   lists the freed nets whose wiring changed (30 of 32).
4. ``flow/eco2_final.tcl`` reads the spliced DEF, fails if any cell differs
   from release 1.3's, checks the spliced wiring against the router's rules
   and for antennas, and stops on any violation. An antenna violation is
   repaired by routing, with the net's long run moved up a layer near the
   gate, never by a diode (none arose). Extraction, the GDS and the tile's
   views follow as for release 1.3.

The top is release 1.3's top, retimed with the new views, and its layout
stays byte-equal.

Sign-off. ``track_tile_eco2`` starts from release 1.3's final tile and
keeps ports, pins, pin order, outline, placement and base layers, with only
Metal1 to Metal4 and Via1 to Via3 allowed to change. ``primula_enc_eco2``
keeps the top's netlist, as ECO 1's top did. Both use release 1.3's limits.
A worst slack that moves by more than 5 ps from release 1.3's is explained
with its paths. ``scripts/mask_list.py`` compares release 1.3's and ECO 2's
tile GDS layer by layer (KLayout XOR) and lists the changed layers, which is
the mask list for the order. It fails when any layer below Metal1 differs.

Checks. The own checks of release 1.3 run on the ECO 2 hierarchy: routed
floorplan and utilization, table loop at 13, flat timing of both modes at
both corners with the skew, the IR sum, scan shift through all 11 chains
with the new registers in them, slices, equivalence with the synthesized
patch, the four-state run and the spare check. The spare check reports the
spares left. Where the used spares leave a standard cell farther than 300
um from a spare of some function, it is listed, and the limit stays.

The case ``fault_latch`` runs beside the locked cases on the ECO 2
configurations, as ``live_resets`` does. Every locked case regenerates
byte-equal under the patched model, because both bits reset to 0 and
nothing reads them.

Spares left. After ECO 2 a tile keeps 5 registers (groups 3, 4, 5, 6 and
13, all in the lower 300 um of the core), 34 ``cplx``, 34 ``simple``, 9
``mux``, 9 ``inv`` and 12 ``buf``, and the top keeps all of its spares.

Results. Sign-off of the work tree (R59, ``runs/r59_eco2.rst``) and the
record (R62, ``runs/r61_release_1_4.rst``) give the following, against
release 1.3 (R56).

============================================== =========== ===========
figure                                         release 1.3 ECO 2
============================================== =========== ===========
tile setup, slow                               +0.0403 ns  +0.0398 ns
tile hold, fast                                +0.097 ns   +0.098 ns
top setup, slow                                +0.0655 ns  +0.0655 ns
top hold, fast                                 +0.101 ns   +0.101 ns
flat crossing skew, slow                       141 ps      135 ps
cells added, removed, resized, moved (tile)    182, 0,     0, 0, 0, 0
                                               0, 0
nets rerouted (tile)                           195         112
changed layers (mask list)                                 Metal1 to
                                                           Metal4,
                                                           Via1 to Via3
============================================== =========== ===========

The 112 rerouted nets are the 24 new nets, the 51 release nets whose pins
changed, the 7 tie nets that lost their loads and wires, and 30 held nets
that the router freed beside its markers and laid again. The loads that the
stage added went on nets with at least 0.203 ns of release slack (the clock
leaf of ``status_wdata_1``) and 1.74 ns for a data net (the read mux bit 2).

Release 2.0
-----------

Release 2.0 is an all-layer revision of release 1.4. Its RTL is release
1.4's (the base with ECO 1 and ECO 2) with one patch, ``eco/lp/rtl.patch``,
that adds clock gates, and both levels are laid again from synthesis by the
released flow on release 1.4's outlines and pins. Every port, register read,
position word and SRAM word is release 1.4's at every edge. The target is
the workload's power of ``primula_enc_lp``, the tiles counted at their own
runs' power, at most 209.2 mW, 5% under release 1.4's 220.3 mW (R62).

Power. Run R64 (``runs/r64_power_breakdown.rst``) breaks release 1.4's power
down from sign-off's per-instance report. The clock network dominates. A
register's clock pin takes about 7 uW whether its data moves or not, and the
tree's own buffers take 11.5 mW of a tile's 42.9 mW and 18.1 mW of the top's
48.7 mW. The tree is built of ``buf_8`` and ``buf_16`` alone, with leaves of
five or six registers, so each leaf spends more in its own cell than in the
clock pins that it drives. Logic and repair buffers take 12.5 mW of a tile
and 1 mW of the top, hold buffers 0.07 mW, and the SRAMs 3.8 mW in
sign-off's view. The measures rank as follows.

============================ =========== ============================================
measure                      estimate    made
============================ =========== ============================================
clock tree                   32 mW       leaves sized by load from ``buf_2`` up and
                                         clustered up to 120 um, in both levels
clock gating                 8 mW        the groups below
learning write-back          under 4 mW  no: the target is met without it, and it
skipped at count 255                     would change the SRAM enable registers
sizing after routing         under 1 mW  no
a tile
hold repair                  0.07 mW     no: the tile has no hold buffer, and the
                                         top's 742 are mostly the SRAM inputs' delays
operand isolation            none        no: no stage is idle at one word a cycle
============================ =========== ============================================

Clock gates. Every gate is a ``clock_gate`` (``sg13g2_slgcp_1``) with
``scan_en`` on its test enable, so every chain shifts in shift mode. Each
enable is a register or a decode of one or two levels of registers, and it
holds whenever any register of the group loads, so that every register
loads at exactly release 1.4's edges and every contention row of
``doc/interface.rst`` holds. Each register keeps its load condition inside
the gate. The enabled cycles are those of the workload (R64).

======================= ========================= ================================ ===== =========
gate                    where                     enable                           regs  enabled
======================= ========================= ================================ ===== =========
``u_config_gate``       ``tile_config``           ``write_request``                134   0.05%
``u_coefficient_gate``  ``lms_unit``              ``sweep_active |                 64    11%
                                                  coefficient_write``
``u_access_gate``       ``reg_file``              ``state == IDLE &                45    0.7%
                                                  request_sync``
``u_setting_gate``      ``reg_file``              ``top_write``                    25    0.01%
``u_wdata_gate``        ``table_lane``, each      ``(cor_request | learn_request)  64    0.05%
                        lane                      & access_write``
``u_rdata_gate``        ``table_lane``, each      ``slot_access[3]``               32    0.02%
                        lane
======================= ========================= ================================ ===== =========

The configuration words are ``OFF_SIN``, ``OFF_COS``, ``GAIN_SIN``,
``GAIN_COS``, ``QUAD``, ``OBS_GAIN``, ``LMS_CTRL``, ``SETTLE_TOL`` and
``MAG_MIN``; the top's settings are ``CTRL`` and ``NONIUS_TOL``. The
coefficients (``HCOEF``) move from the LMS gate, which is open in 88% of
the workload, to a gate of their own on the free clock. The LMS gate keeps
its 151 accumulator, bank and sweep registers, and each lane's learning
gate keeps its own. Release 2.0 has 26 clock gates, 18 of them new: three
in each tile and 14 at the top.

These stay on the free clock: the tile's bus input registers and read data,
and every other register that a tile port feeds or that drives one; at the
top, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` and ``rdata``, which pair with
them across the tile edge; ``PROJ`` and the projection count; ECO 2's seven
registers, because the arming loads on the track's settled bit, which no
register write enables; the lanes' learning write-back (enabled in 43% of
the cycles) and entry words, which are no settings; and groups under eight
registers.

Clock tree. A leaf takes at most 8 registers, the Liberty fanout limit. At
2,418 registers a tile needs about 300 leaves, and with a fanout of up to 8
above them three branching levels reach the root, so the tree is 7 or 8
cells deep with the entry buffer and the trunk's repeaters. Sink clusters of
60 um, as released, left most leaves with five or six registers, because the
slice registers stand one a column across the core; clusters of up to 120 um
fill a leaf with eight. A leaf's load is then eight clock pins of 2.9 fF and
some 30 fF of wire, which a ``buf_2`` drives within the slew limit of 150 ps,
so leaves
are sized by load from ``buf_2`` up and ``buf_8`` and ``buf_16`` serve the
upper levels. Gates are placed at their sinks by the placer, and each gated
group forms leaves of its own below its gate. The tree builder's skew bound
is 0.08 ns, against 0.15 ns as released, because with the smaller leaves the
arrivals at the tile's port registers spread over 139 ps and the crossing
skew reached 183 ps (R66). The tile's port registers and the top's registers
that pair with them are on no gate, so they stay on free leaves.

Tile entries. The trims are redone from flat timing of the routed top with
the new tile, and the ECO stage sizes each trim buffer from ``buf_4`` up on
the tile pin's whole arrival, so that a trim between two buffer steps is met
within about 20 ps.

Implementation. The released flow, floorplan script and constraints lay both
levels; the floorplan takes release 1.4's outline and pins from its final
DEF, and the top's SRAMs and tiles then stand where they stood. Spares and
decap follow by release 1.3's stage and plan. Releases 1.1 to 1.4 still build
byte-equal from the same scripts.

Results. Sign-off of the record (R68, ``runs/r68_release_2_0.rst``) against
release 1.4 (R62):

================================= =========== ===========
figure                            release 1.4 release 2.0
================================= =========== ===========
workload power, block             220.31 mW   182.66 mW
workload power, one tile          42.89 mW    35.91 mW
clock tree, one tile              11.54 mW    5.47 mW
clock tree, top                   18.08 mW    11.39 mW
tile setup, slow                  +0.040 ns   +0.035 ns
top setup, slow                   +0.066 ns   +0.047 ns
top hold (shift removal), fast    +0.025 ns   +0.009 ns
flat crossing skew, slow          135 ps      129 ps
clock tree cells, tile / top      587 / 914   397 / 972
hold buffers, tile / top          0 / 742     0 / 1,004
================================= =========== ===========

Release 3.0
-----------

Release 3.0 is the block's 170 MHz grade: release 2.0's function at a core
period of 5.88 ns, so that a chip can deliver the 29-cycle latency in 171 ns
rather than 187 ns. It drops into the chip in release 2.0's place, with the
same ports, pins, pin order and outline at both levels, and release 2.0 stays
the 155 MHz grade. The grade's RTL is release 2.0's, unchanged. Its two
patches give the design files the grade's clock and constraints
(``eco/hs/design.patch``) and add the setting-write case ``live_writes``
(``eco/hs/model_tests.patch``). Both levels are laid again from synthesis by
the released flow, with the grade's settings, on release 2.0's outlines and
pins (``make hs``).

Timing breakdown. Run R70 (``runs/r70_timing_breakdown.rst``) timed release
2.0's routed layouts at 5.88 ns at the slow corner. The tile misses by up to
0.535 ns at 789 ends, as a wall across every unit: the CORDIC holds 460 of
them, and the loops, the conditioning and the harmonic products miss by 0.36
to 0.50 ns. The worst paths are logic of 20 to 40 cells with little wire, and
release 2.0's netlist was built for 6.45 ns, with narrow carry networks where
that period left time. The top misses by up to 0.523 ns at 172 ends, in the
lanes' interpolation multiply behind ``cor_capture`` (491 fF) and on paths
from registers behind the top's clock gates, whose clocks come 0.22 to 0.35
ns late. No crossing and no port path fails. The measures rank as follows.

============================ ====================== ================= ============================================
measure                      timing, estimated      area, estimated   made
============================ ====================== ================= ============================================
synthesis for 5.88 ns        0.5 ns on the wall     -3,500 to +5,500  yes, at the highest effort: 357,726 um2
                                                    um2               against 361,188 at 6.45 ns
router effort, repair        not estimated          not estimated     yes: high effort, and the tile's slack
margins                                                               beyond 0.24 ns given back as area
SRAM clock advance 1.5 ns    +0.8 ns on SRAM reads  -5,000 um2        yes
clock leaves from buf_4 in   up to 0.1 ns in the    +1,000 to 3,000   yes, at both levels
90 um clusters               tile                   um2
copies of ``cor_capture``    0.3 ns on the lanes    +4,100 um2        no: over the band's room, and the top
                                                                      closes without them
loop restructuring           0.1 to 0.2 ns          +2,000 to 6,000   no: the loops close with the rest
                                                    um2
retiming in the pipelines    none                   none              no: the CORDIC's twelve stages are alike
============================ ====================== ================= ============================================

Since the RTL does not change, no loop term is precomputed (HS-01 does not
arise), no register moves between stages and none is copied (HS-04 does not
arise), and every register pairs with release 2.0's by name.

Area budgets. The outlines are frozen, so each level may fill its core up to
63%. Release 2.0's tile holds 454,273 um2 of cells in a core of 731,385 um2
(62.1%), which leaves 6,582 um2. Its top's north band holds 62.7% of 744,808
um2, which leaves 2,234 um2. The band's hold cells (13,481 um2, of which 243
cells drive SRAM pins) are the area that the SRAM clock advance recovers
before any is spent. The floor of 61% binds too: the layouts that met 5.88
ns in the least area filled only 59.7% of the tile (R71O), and the area up to
the floor was spent on the clock leaves and on a routed margin of 0.2 ns.

Constraints. The grade's SDC (``constraints/170``) are release 2.0's with
``clk_core`` at 5.88 ns, crossings and asynchronous inputs bounded by 5.88 ns,
and the flow's bound on ``scan_en`` at two core periods (11.76 ns). The
top's port budgets stay in nanoseconds: 2.6 ns on ADC inputs, 3.2 ns on
position outputs, 18 ns on the register port and in shift. The tile's
budgets are split again from the top's in release 2.0's proportion, since
R70 found no crossing short at 5.88 ns with release 2.0's split:

========================= ============= ============= =============
tile port                 release 2.0   release 3.0   share of the
                          (6.45 ns)     (5.88 ns)     period
========================= ============= ============= =============
``adc_*`` input           3.4 ns        3.1 ns        53%
inputs from top registers 2.0 ns        1.8 ns        31%
outputs to top registers  4.0 ns        3.6 ns        62%
========================= ============= ============= =============

Flat timing of the grade's routed levels (R73) confirms the split, with
+0.295 ns on paths into the tiles and +0.591 ns on paths out of them at the
slow corner.

SRAM clock advance. The SRAMs read in 5.13 to 5.44 ns (single-port) and 5.25
to 5.57 ns (two-port) from their clock at the slow corner, with input setup
up to 1.27 ns and input hold up to 1.38 ns. With the SRAM clock an advance A
ahead of the lane registers, a read leaves a register behind the SRAM
5.88 + A - 5.57 - 0.2 - 0.15 ns (uncertainty and register setup), an input
leaves 5.88 - A - 1.27 - 0.2 ns for clock-to-output and logic, and new data
launched at the edge reaches an SRAM pin A + 0.3 ns or more after the SRAM's
edge, against a hold of 1.38 + 0.05 ns. At release 2.0's 0.7 ns the read
leaves 0.66 ns, which R70 found short by 0.188 ns, and hold needs delay
cells at most inputs. At 1.5 ns the read leaves 1.46 ns, an input 2.91 ns,
and hold is met without delay cells. The grade takes 1.5 ns
(``HS_SRAM_ADVANCE``). Delay cells at SRAM pins fell from 243 to 3.

Clock tree. Release 2.0's leaves from ``buf_2`` up in clusters of 120 um met
5.88 ns in the tile (R71O) but left it under the 61% floor, with a slowest
register clock slew of 132 ps at the slow corner at the tree stage. Leaves
from ``buf_4`` up in clusters of up to 90 um take the area up to the floor
where it buys margin: the tile's insertion delay falls from 1.69 to 1.42 ns,
which is less time under the 5% derates, and the slowest register slew at
the tree stage from 132 to 91 ps (R71O5). The top takes the same leaves. The
skew bound stays 0.08 ns. Sign-off reads the worst clock-pin slew at the
typical corner against its limit of 150 ps: 65 ps in the tile and 61 ps at
the top (R76), against 108 and 104 ps in release 2.0.

Implementation. Both levels are synthesized at the highest effort against
the grade's SDC, and every router stage runs at high effort on four
threads, at which count the results repeat exactly. The tile's placement and
tree stages keep a setup margin of 0.24 ns and give the slack beyond it back
as area, because the tree and the routes cost the tile 0.3 to 0.45 ns, and
the tile's ECO stage closes the routed design to 0.2 ns. The top pads hold to
0.05 ns from routing on, since its SRAM pins meet hold by the clock advance,
and its ECO stage closes to 0.1 ns, where flow and sign-off agree within a
few ps; with 0.1 ns of hold and 0.2 ns of setup the mended top of release
3.1 filled 63.8% of its band (``runs/r78_mends.rst``). The attempts
and the spread of their results are in R71 and R72
(``runs/r71_grade_170.rst``). Spares and decap follow by release 1.3's stage
and plan, with full reach. The top of release 3.1 takes two stages more on
its routed layout: diodes where the router's antenna ratio comes within 25%
of the rule, since sign-off's check counts more of a tile input's wire than
the router's, and the tile trim buffers sized again from flat timing of the
routed top, since the ECO stage's repair moves the top's register clocks
after the trim (``flow/README.rst``, Antenna ECO and Clock ECO;
``runs/r79_release_2_1_3_1.rst``).

Results. Sign-off of the record (R76, ``runs/r75_release_3_0.rst``) against
release 2.0 (R68):

================================= =========== ===========
figure                            release 2.0 release 3.0
================================= =========== ===========
core period                       6.45 ns     5.88 ns
tile setup, slow                  +0.035 ns   +0.170 ns
top setup, slow                   +0.047 ns   +0.046 ns
top hold (shift removal), fast    +0.009 ns   +0.037 ns
flat crossing skew, slow          129 ps      114 ps
workload power, block             182.66 mW   205.12 mW
routed utilization, tile / band   62.1% /     61.9% /
                                  62.7%       61.9%
hold buffers, tile / top          0 / 1,004   18 / 569
clock tree cells, tile / top      397 / 972   450 / 940
================================= =========== ===========

ECO 3
-----

ECO 3 carries the four mends of releases 2.1 and 3.1 (Reset, above, and
``doc/interface.rst``, Resets and the register port and Contention) onto
release 1.4 as a metal-only change of its routed top, which makes release
1.5. The mends change only the top, so the tiles and their views stay
release 1.4's. No cell is added, removed, moved or resized: spare cells of
release 1.3 take new connections, existing pins move between nets, and the
changed nets are routed with every other wire held. The RTL is release 1.4's
with ``eco/mends/rtl_14.patch``, the same mends as release 2.1's, and its cases
and model come with ``eco/mends/model_tests.patch``.

Logic. Each mend becomes a small change of release 1.4's netlist, found on
its cells and written by hand in ``eco/eco3/gates.txt``.

============================== ==============================================
mend                           change in release 1.4's top
============================== ==============================================
core reset before ``reg_ack``  a spare register holds ``core_live``: it is set
                               by the capture term that already loads
                               ``reg_rdata`` (``REQUEST``, ``reg_req``, both
                               synchronized levels high) and cleared by a
                               multiplexer of the core reset and, with
                               ``scan_mode`` high, the register-clock reset.
                               ``reg_ack``'s next value takes ``core_live``
                               where ``CHECK`` would raise it. In
                               ``ACKNOWLEDGE`` with ``reg_ack`` low, the state
                               goes to ``DRAIN`` without a request and to
                               ``RETRY`` with one, and the count clears where
                               ``ACKNOWLEDGE`` sees the request low
learning access without bound  the time-out term of ``table_unit`` loses the
                               correction-table address bits: one input of the
                               gate that forms ``wait_count == 255`` with them
                               moves to a tie-high net
held access at a register-     ``held_write``, ``held_addr`` and
clock reset                    ``held_wdata`` (45 registers) take their reset
                               pins from tie-high nets
SRAM write at the first edge   the 1,208 registers that feed the SRAM pin
of a core reset                registers in the same cycle take a new reset,
                               ``rst_edge_n``: a spare multiplexer of the
                               synchronizer's last flop and, with
                               ``scan_mode`` high, ``rst_core_n``
============================== ==============================================

The first mend uses 15 spares beside the register port: 1 register, 5
multiplexers (the flag's reset, the acknowledgement and the three state
bits), 5 NOR gates, 2 inverters, 1 buffer for the state bits' select and 1
NAND3. The two count registers' output
inverters keep their inputs and lose their loads, as a spare's output does.
The register port stands in the north-west corner of the band, where the
spare groups are sparse, so the gates lie 200 to 930 um from it. Those paths
run in ``clk_reg`` at 40 ns. The new register joins chain 10 ahead of
``state[2]``, on that register's clock leaf.

Reset split. The core reset tree of release 1.4 has 831 nets, 830 of them
driven by buffers and inverters, and 3,567 sinks: 3,563 reset pins and the
four tiles' reset inputs. The 1,208 registers of the fourth mend
(``eco/eco3/edge_registers.txt``) share 464 of those nets with registers
that keep the core reset, and the top's 27 spare buffers could not drive
them afresh. The stage's planner (``scripts/eco3_plan.py``) therefore
regroups the reset pins among the tree's own buffers:

* The nets of the 48 subtrees (79 nets) that reach only such registers take
  the new reset as they are.
* Each other leaf net takes the new reset where most of its registers need
  it, or where an edge register finds no such net within 200 um of its
  driver, choosing the net that displaces the fewest other registers; 108 of
  242 leaf nets take it.
* Every reset pin whose net takes the other reset moves to the nearest net
  of its own kind with room under the fanout limit of 8, at most 200 um from
  that net's driver, where each buffer more on its way counts as 40 um of
  wire: 875 pins move, 580 of them edge registers.
* The driving buffer of every edge net with registers leaves its parent and
  hangs on a new tree of spares, so that the buffer chains that served a
  subtree's way from the old root drop out (a buffer left without loads has
  its output opened). The tree groups them by halving the band: 23 drivers
  at the first level, buffers or, where no spare buffer lies within 200 um
  more, multiplexers with the select left tied low; then 5 and 2 spare
  inverters, the last two beside the new multiplexer, so that no net spans
  the die.

The new reset is launched by the synchronizer's last flop in ``func`` mode,
so its registers are timed for recovery and removal against ``clk_core`` as
the SRAM enable registers are. The other registers keep the core reset with
its asynchronous assertion.

Stage. ``make eco3`` runs the planner on release 1.4's final top, and
``flow/eco3_route.tcl`` applies its connections (``plan.txt``,
``flow/eco3_apply.tcl``) inside an incremental session of the global
router, frees tie nets left without loads as ECO 2 did, opens the outputs of
cells left without loads, and takes away the wires of every net whose pins
changed. The detailed router then lays those nets and may move other nets'
wires to make room. Two bounds keep the release's timing: no diode cell may
be used, so antennas are repaired with jumpers, and every net on a release
path with under 0.8 ns of setup slack keeps to a tenth more than its
release length and 10 um. ``flow/eco3_final.tcl`` then fails if any cell
differs from release 1.4's, checks the wiring and antennas again, and
extracts. ``scripts/changed_wiring.py`` lists every net whose wiring differs
from release 1.4's DEF. ``make eco3-equiv-edit`` proves the edit's netlist
against the mended RTL before any wire is laid.

Sign-off. ``primula_enc_eco3`` uses release 1.4's limits and starts from
release 1.4's final top, keeping ports, pins, pin order, outline, placement
and base layers, with only Metal1 to Metal5 and Via1 to Via4 allowed to
change. Its except list is written from the stage's lists
(``signoff/primula_enc_eco3_frozen.toml``, ``make eco3-frozen-table``), and
``make eco3-checks`` fails when the two part. The tiles are release 1.4's,
signed off as ``track_tile_eco2``. Equivalence compares the layout with a
synthesis of the mended RTL, and the RTL check with the mended RTL.

Results. Sign-off of the work tree (R87, ``runs/r86_eco3.rst``) passes at
both configurations with top setup +0.053 ns and shift hold +0.023 ns, and
the figures that ECO 3 moved are in ``doc/integration.rst`` (ECO 3). The
cases ``ack_reset``, ``learn_busy`` and ``held_access`` and the reset skew
bench fail on release 1.4's RTL and pass on the mended one and on the final
netlist (``make eco3-before``, ``make eco3-skew``, sign-off's benches).
