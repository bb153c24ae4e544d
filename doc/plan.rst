Chenango-TR block plan
======================

The tracker sits between the dispersion compensator and the polarization
equalizer of a 100G coherent receiver and removes residual sampling-time jitter
from the sample stream. Each cycle of the 1.08 GHz core clock it takes one word
of 64 lanes, 32 DP-QPSK symbols at two samples per symbol, and returns the same
word 69 cycles later, interpolated at a timing offset that it estimates from
the samples themselves. The block carries 1,536 bits in and 1,536 bits out per
cycle, qualified by a valid bit, with no backpressure.

The top level ``tracker`` holds eight copies of one hardened partition
``tracker_part`` (``u_part0`` to ``u_part7`` from left to right) and its own
logic: the hub at the left end, the sum chain stations and the hop registers in
the channels. The ports and registers are given in the Tracker interface
document. This document gives the function bit for bit, the pipeline, and the
physical plan.

Lanes and partitions
--------------------

Partition p owns lanes 8p to 8p+7, which are bits 192p+191 to 192p of each
sample bus, and so symbols 4p to 4p+3. A partition needs two lanes on each side
of its own. Lanes 8p-2 and 8p-1 come from the left neighbour's input stage and
are stored with the partition's own lanes. Lanes 8p+8 and 8p+9 come from the
right neighbour's read stage. For partition 0 the left lanes are lanes 62 and
63 of the previous word, and for partition 7 the right lanes are lanes 0 and 1
of the next word.

Pipeline
--------

A word sampled at ``smp_in_data`` at edge k of ``clk`` is launched on
``smp_out_data`` at edge k+69. The latency does not depend on any register
setting, and the limit is 72 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loads at edge
     - Content
   * - A
     - k
     - own 8 lanes and valid, at the partition pins
   * - B
     - k+1
     - 10-lane word: lanes 8p-2 and 8p-1 with their valid from ``ovl_in``, then the own lanes and valid
   * - SRAM write
     - k+2
     - B written at the pointer
   * - SRAM read
     - k+62
     - read address captured, pointer plus 4
   * - R
     - k+63
     - SRAM read data, with nothing in front of the register
   * - R2
     - k+64
     - own word
   * - R3
     - k+65
     - R2 joined with lanes 8p+8 and 8p+9 from ``rdx_in_data``, and the offset from ``offset``
   * - I1, I2, I3
     - k+66 to k+68
     - interpolator stages
   * - Output
     - k+69
     - own 8 lanes and valid, at the partition pins

The detectors run on stage B. Their stages D1, D2 and D3 load at edges k+2,
k+3 and k+4, and ``det_err`` loads at k+5. The timing tones of the same word
load at k+2 (T1) and the tone accumulators at k+3, and the error accumulators
take the errors of D2 at k+4. The steering weights are formed from the
accumulators once in every frame of 16 edges, and the coefficients follow in
stages T4 and T5, which load at every edge.

SRAM delay line
---------------

The four ``fakeregfile_64x64`` act as one word of 256 bits: bits 239:0 hold
the 10 lanes of stage B, bit 240 the own valid, and bits 255:241 are written as
zero. SRAM s holds bits 64s+63 to 64s. Both ports are always enabled and the
write mask is all ones. One 6-bit pointer advances every cycle. The write
address is the pointer and the read address is the pointer plus 4 (modulo 64),
so a word is read 60 cycles after it is written and the two ports never meet on
one address. The pointer is held at 0 while the partition is in reset, and the
SRAMs are written during reset as in every other cycle.

The SRAMs start with unknown contents, so the valid bit read in the first 60
cycles after the partition's reset ends must be ignored. Stage R takes the
SRAM read data with nothing in front, and a fill flag beside it, which is
cleared by reset and set at the edge at which the pointer reaches 60, is ANDed
into the valid of stage R2. Every word accepted after reset leaves with
``smp_out_valid`` high.

Stage R2 holds all 10 lanes of the SRAM word. Stage R3 holds the 12 lanes 8p-2
to 8p+9, with ``rdx_in_data`` bits 23:0 as lane 8p+8.

Stage A and stage B are cleared, data and valid, while the partition is in
reset, so the words written during and after reset carry zeros and no valid.
The other pipeline registers carry data without a reset. Their valid bits are
cleared by reset.

Detectors
---------

For each local symbol s from 0 to ``DET_SYMBOLS``-1, the partition runs a
Gardner detector on X, on Y and on the sum S = X + Y. Symbol s uses the stage B
lanes b[2s] (previous on-time sample), b[2s+1] (mid sample) and b[2s+2]
(on-time sample), where b[0] and b[1] are the lanes from ``ovl_in``. For each
polarization P of X, Y and S, with I and Q components:

.. code-block:: text

   eP = P.I[mid] * (P.I[prev] - P.I[cur]) + P.Q[mid] * (P.Q[prev] - P.Q[cur])

X and Y are 6-bit, so eX and eY lie within 13 bits. S.I = X.I + Y.I and
S.Q = X.Q + Y.Q are 7-bit, so eS is exactly four times the error of the
half-sum (X+Y)/2 and lies within 15 bits. The weighted error of the partition is

.. code-block:: text

   EP = sum of eP over the symbols s
   U  = cX * EX + cY * EY + cS * ES,  cX = 4 wX qX,  cY = 4 wY qY,  cS = wS qS

with the 4-bit two's complement weights wX, wY and wS of ``det_gain`` and the
steering weights qX, qY and qS of the partition (7-bit, -32 to 32, 16 for a
nominal detector). A symbol's errors count as zero when any of b[2s],
b[2s+1], b[2s+2] belongs to a word without valid (b[0] and b[1] take the
valid from ``ovl_in``, the others the own valid). EX and EY lie within 15
bits and ES within 17, cX and cY within 12 bits and cS within 10, and U within
26 bits.
The partition registers ``det_err = U >>> 7`` (arithmetic shift, bits 25:7,
19 bits) with ``det_valid`` equal to stage B's own valid. With every steering
weight at 16 this is the error of the plain weights,
``(4 wX EX + 4 wY EY + wS ES) >>> 3``.

D1 holds the products and D2 the errors eX, eY and eS of each symbol, zero
for a symbol without valid. D3 holds the sums EX, EY and ES, and ``det_err``
takes U from D3 and the coefficients as they stand at edge k+5, which were
formed from ``det_gain`` as it stood at edge k+4.

Timing tone and steering
^^^^^^^^^^^^^^^^^^^^^^^^

Each partition measures the symbol-rate line of the three detectors on
symbol 1 of every word, with b[2] as the on-time sample and b[3] as the mid
sample. The timing tone is the line's in-phase part,

.. code-block:: text

   tP = P.I[on]^2 + P.Q[on]^2 - P.I[mid]^2 - P.Q[mid]^2

and the Gardner error eP of symbol 1 (held in D2) is its quadrature part.
tX and tY lie within 13 bits and tS within 15 bits. The tones are registered
at T1 with the own valid of stage B. At every edge at which T1 holds a valid
word, each tone accumulator takes

.. code-block:: text

   AP = AP + tP - (AP >>> 10)

and at every edge at which D2 holds a valid word, each error accumulator
takes BP = BP + eP - (BP >>> 10). Each holds otherwise. AX, AY, BX and BY
are 23-bit and AS and BS 25-bit, which bounds them at 2^10 times the largest
tone or error. The six accumulators are cleared to zero while the partition
is in reset, and a DET_GAIN change does not clear them.

The steering weights come from the lines (AP, BP) taken in the frame of their
common line. With two principal states of equal power the lines of X, Y and S
are

.. code-block:: text

   LX = A + k B,   LY = A - k B,   LS = 2A - 2s B

where A is half the sum of the two states' lines, B half their difference, k
and s depend only on the rotation (k = cos 2a, s = sin 2a cos phi), and B
stands at right angles to A whatever the rotation and DGD. So LX + LY, the
line of X - Y turned a quarter turn and the line of X + Y - S turned a quarter
turn all lie along A. The partition tracks the direction n of A from these
three vectors, and takes the projections of the lines onto n and onto j n (n
turned a quarter turn). One multiplier steps through a frame of 16 edges,
counted by a step register that is cleared by reset and advances at every
edge. The operands are magnitudes of 8 bits with a sign, and a negative value
counts as -A-1.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - 0
     - the operand shift s, which is the bit length of the largest magnitude
       of the six accumulators less 8, and at least 8; and the last product
       of the weighted tone, with the shift of the frame before
   * - 1 to 10
     - the products of the accumulators above the shift, limited to 255, as
       they stand at that step, with nR, nI or -nI: AX nR, AY nR, BX nI,
       BY nI, -AX nI, -AY nI, BX nR, BY nR, -AS nI and BS nR. Steps 3, 4, 7, 8
       and 10 complete the projections aX and aY onto n and bX, bY and bS
       onto j n, each registered one edge before it enters the sums
   * - 12
     - the terms (T3), the class, the signs of the three vectors'
       projections and the new axis
   * - 13 to 15
     - the gain operands of X, Y and S from T3 and ``det_gain``, and at
       steps 14 and 15 the products of AX and AY with the first two

X and Y take alternate steps, so the accumulators rise by only one word
between the products of X and those of Y. The sums are

.. code-block:: text

   MX = aX + c bX,   MY = aY + c bY
   PA = aX + aY,   PD = bY - bX,   PC = bS - bX - bY

PA is the projection of LX + LY onto n, and PD and PC are those of the other
two vectors. The class c is +1 or -1 (class 0 or 1). It picks which state the
partition follows where X and Y each carry one: class 1, the reset value,
takes the state that leads, and class 0 the state that lags.

The next axis is 4 gA (LX + LY) + 4 gD j(LX - LY) + gC j(LX + LY - LS), with
gA, gD and gC the signs of PA, PD and PC in the frame before, read from the
operands of steps 1 to 4, 9 and 10. Its parts are shifted together so that
the larger magnitude takes bits 7:0 with its leading one in bit 7, and the
axis is turned over where the weighted tone V of the frame before is
negative. The axis resets to (128, 0) and holds where both parts are zero.

The weighted tone is the in-phase part of the line of the weighted error U,

.. code-block:: text

   V = 4 wX nX AX + 4 wY nY AY + wS nS AS

with the terms nP of T3 (below) in place of the steering weights, each with
its sign, and the weights wP of ``det_gain`` as the partition's pin register
holds them. At steps 13, 14 and 15 a gain operand register takes
(nP \* \|wP\|) >> 4 for X, Y and S in turn (at most 511 x 8 >> 4 = 255),
with the sign of nP wP, and the multiplier takes it with AX, AY and AS above
the operand shift at steps 14, 15 and 0. The products of X and Y count four
times. V (21 bits) and the gain operand are cleared by reset. The terms that
T3 loads at step 12 of one frame give the V that turns over the axis loaded
at step 12 of the next frame, whose sums took their signs gA, gD and gC from
the projections onto the same axis as those terms, so both refer to one
axis and the rule does not depend on the axis's sign. V takes the weights of
``det_gain`` with their signs, so the coefficients cP = wP qP keep the sign
that corrects towards the lock point whatever those signs are: a
``det_gain`` that reverses all three weights turns the axis over within four
frames of reaching the partition pins. The cross
term of S carries the most data noise of the three vectors, and where X and Y
carry the same data it leaves the line of X + Y, so it takes a quarter
weight.

The sum detector's term MS is c times the part of PC beyond half of \|PD\|,
and zero where PC is smaller. Where the sign of PC PA differs from c (the
class is wrong for the sum detector) MS is zero, unless \|PC\| is at least
twice \|PA\|. A frame in class 1 counts towards a change of class where the
class is wrong, 4 \|PC\| > 3 \|PD\|, 4 \|PA\| > \|PD\| + \|PC\| and 4 \|PC\| > \|PA\|. A
frame in class 0 counts where the class is wrong with the first two of those
conditions, or where 2 \|PC\| < \|PD\|. The class changes after 256 such frames
in a row (4,096 edges, four times the accumulators' time constant) and keeps
its value otherwise, and reset sets class 1.

At DGD 0 the cross and difference terms carry only data noise. At rotation
0 the noise of PC reaches about a third of \|PA\| (model runs, 95th
percentile 0.20), so class 1 counts only where the cross term exceeds a
quarter of the common one. Near a rotation of 0 or 90 degrees PC carries only
data noise while PD carries the difference of the two states, so a partition
in class 0 returns to class 1 and follows the state that leads, whatever the
input did before. Where \|PC\| lies between half and three quarters of \|PD\|
(about 13 to 18 and 72 to 77 degrees at phase 0) neither class counts, and
the class holds. In the model's runs of 100,000 words at DGD 0 and
rotations of 0, 20 and 45 degrees no partition changed class, and after
10,000 words at DGD T/4 and 45 degrees, where every partition takes class 0,
every partition was back in class 1 within 5,550 words at rotation 0 and
5,230 words at 90 degrees (model/class_runs.py, output in
model/class_runs.txt).

The partition's coefficients follow in three register stages, and T3 and T4
are cleared by reset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - T3
     - loads at step 12: the signs of MX, MY and MS, and their magnitudes
       above bit 4, shifted left by the number of leading zeros of their
       total D in 16 bits. T3 keeps bits 15:7 of each term (nX, nY and nS)
       and bits 15:9 of D (the mantissa m, 64 to 127, or 0 when D is 0)
   * - T4
     - loads at every edge: qP = (nP * R + 512) >> 10 for P of X, Y and S,
       negated where the term is negative, with R = round(16384 / (2m + 1))
       from a table of the 64 mantissas
   * - T5
     - loads at every edge: the coefficients cX = 4 wX qX, cY = 4 wY qY and
       cS = wS qS, from the ``det_gain`` register of the partition pins

So qX is 32 \|MX\| / D within rounding, and qY and qS alike. The magnitudes of
the three weights add up to 32 within rounding (at most 34), and X and Y take
16 each where their lines are equal. R is the reciprocal of the middle of
the mantissa's step, so the truncation of D does not bias the weights. T3
loads once a frame, after the last projection has entered the sums, so the
three weights change together. The weights are zero until the accumulators
pass 2^8 after a partition reset.

A common offset turns the three lines and A by the same angle, and the frame
turns with them, so the weights do not change with an offset that lasts. The
response of ``det_err`` to a lasting offset is that of the weights held at
their values, and slow jitter meets the same gain as fast jitter. In the
frame of A the weighted error of X and Y lies along n with its part
A.A = \|A\|^2 and along j n with c times k^2 \|B\|^2, and the sum detector, in
the class that suits it, adds to both parts, so the lock point lies between
the line of X + Y at DGD 0 and j n at DGD T/2, on the side that c picks. The
axis is defined wherever one of the three vectors is, which is everywhere but
where every detector has lost its line. Where X and Y each carry one state
(a rotation of 0 or 90 degrees), c makes the partition follow one of them.
X and Y then take \|A\| + \|B\| and \|A\| - \|B\| in proportion, so at DGD T/4 the
detector of the followed state works alone, and the lock point lies at the
optimum of that state. No weight switches
while the lines turn, except that the three change sign together where the
axis turns over, and a change of class, which happens only once the count
has passed.

Under a common offset of theta of line angle from the lock point the
weights hold, and the line of the weighted error turns by theta: U falls as
sin theta and V as cos theta, both in proportion to the weighted line at
the lock point. V changes sign 90 degrees of line angle either side of the
lock point, so the axis turns over midway between the two lock points of a
half symbol, at every DGD and rotation and in either class, and an offset of
up to nearly a quarter symbol (half a sample) on either side is corrected
towards the lock point. At an offset of a quarter symbol itself the two
lock points pull equally, and the data noise picks the side.

With a leak of 2^-10 per word the accumulators have a time constant of 1,024
valid words. The weights depend on the directions of the lines, which are
right long before the accumulators settle. On steady inputs the weights take
their final values within a few frames, and a step of one unit can occur
later while the accumulators still rise. A change of the weights is not
followed by a window clear.

Detector weights
^^^^^^^^^^^^^^^^

The principal states u and v reach X and Y as

.. code-block:: text

   X =  u cos a + v e^(j phi) sin a
   Y = -u e^(-j phi) sin a + v cos a

with the rotation a and the relative phase phi, where v lags u by the DGD
and zero offset is the optimum of u. At half-symbol DGD and phi = 0 the mean
errors are eX = eu cos 2a, eY = -eu cos 2a and e(X+Y)/2 = -(eu/2) sin 2a.
Fixed weights give a slope in proportion to (wX - wY) cos 2a - (wS/2) sin 2a,
which is zero where tan 2a = 2(wX - wY)/wS, so every fixed set loses all gain
at some rotation (at 22.5 degrees for (1, 0, 2)). The steering weights remove
the sign changes, and the sum detector restores gain near a = 45 degrees.

The model's gain table (model/detector_gain.py, output in
model/detector_gain.txt) measures the slope of the weighted error against a
common timing offset at the lock point, a falling zero of the error with the
weights settled at each offset, where a clock loop that reads ``loop_err``
holds the phase. It is taken relative to the same design at DGD 0 and
a = 0, for a from 0 to 180 degrees in steps of 5 degrees, phi of 0 and 90
degrees, and DGD from 0 to T/2 in steps of T/32. Each detector's mean tone
and error are measured at eight offsets across the symbol and fitted by the
symbol-rate line. The samples carry noise of 1 LSB rms before rounding, so
that they do not sit on the rounding grid. Steered is the gain with the
weights held at their values at the lock point, and followed the gain with
the weights settled at each offset. The weights are those of the class that
the held lines settle in.

.. list-table::
   :header-rows: 1

   * - DGD
     - Phase
     - Fixed (3, 2, 0)
     - Steered 0x522
     - Followed 0x522
   * - 0
     - 0 and 90
     - 0.99 to 1.01
     - 0.97 to 1.01
     - 0.98 to 1.00
   * - T/4
     - 0
     - 0.71 to 0.73
     - 0.84 to 1.00
     - 0.84 to 1.00
   * - 5T/16
     - 0
     - 0.56 to 0.58
     - 0.81 to 0.91
     - 0.75 to 0.90
   * - 3T/8
     - 0
     - 0.38 to 0.43
     - 0.75 to 0.95
     - 0.70 to 0.96
   * - T/2
     - 0
     - 0.00 to 0.20
     - 0.75 to 1.26
     - 0.75 to 1.25
   * - T/4
     - 90
     - 0.70 to 0.73
     - 0.69 to 1.00
     - 0.68 to 1.00
   * - 3T/8
     - 90
     - 0.38 to 0.43
     - 0.37 to 0.97
     - 0.37 to 0.96
   * - T/2
     - 90
     - 0.01 to 0.20
     - 0.03 to 1.00
     - 0.03 to 1.00

For every linear rotation and every DGD step up to T/2 the steered gain stays
within 0.74 and 1.26 of nominal and the followed gain within 0.70 and 1.25.
The followed gain is the gain against offsets that change much more slowly
than the accumulators. Since the weights hold under a common offset, it
differs from the steered gain only by the steps of one unit in which the
quantized axis moves the weights, and the lowest followed gain of each DGD
step is at most 0.06 below the lowest steered gain.

With a relative phase of 90 degrees the sum detector has no differential
part, and at a = 45 degrees X and Y see the same mixture of the two states,
so all three lines carry only the common part A. The gain there is that of
A, cos(pi DGD / T) of nominal: 0.37 at 3T/8, below 0.25 from 7T/16 (40 to 50
and 130 to 140 degrees) and 0.03 at T/2. This is a limit of the detector set
that the requirements fix, and no weighting of X, Y and (X+Y)/2 removes it.

The model's closed runs with the reset values (model/slow_jitter.py, output
in model/slow_jitter.txt) centre sinusoidal jitter of 0.06 symbol on the
lock point, after 9,000 words in which the partitions take their class.
At 3T/8 and 45 degrees they leave 0.15 of the jitter with a period of 3,000
words and 0.21 with 10,000 words, at 3T/8 and 30 degrees, where the class
condition is marginal, 0.26, at T/4 and 0 degrees 0.22, at 5T/16 and 0
degrees 0.18 with 3,000 words and 0.19 with 20,000 words, at T/2 and 45
degrees 0.38, and at DGD 0 0.25 at 10,000 words. Jitter slower than the
accumulators is reduced as faster jitter is.

Held at its lock point without jitter, the offset that the tracker applies
moves with the steps of the weights and with the data noise. In the model's
runs of 26,000 words (model/held_runs.py, output in model/held_runs.txt,
the first 10,000 words to settle) at DGD 3T/16 to 7T/16 it stays within
2.3/64 sample of its mean at rotations of 0, 10, 30, 45, 60, 90 and 135
degrees, except at 3T/8 and 30 and 60 degrees (5.7/64 and 5.3/64). A change
of class moves the lock point of the partition that changes. Where the lines
stand near the condition for a change (the cross term near 3/4 of the
difference term, about 18 and 72 degrees at phi = 0, or the common part near
a quarter of the other two, as at 3T/8 and 30 or 60 degrees), the count of
256 frames passes at different times in different partitions, so the offset
moves in up to eight steps over many thousand words. At 20 degrees from
3T/16 to 3T/8 the partitions were still changing class at the end of the
runs, and the offset moved by 4.2/64 to 10.5/64 sample from its mean in the
16,000 words measured (10.5/64 at 5T/16).

The same runs hold the input at offsets of 0.2 to 0.45 sample on either side
of the lock point nearest the optimum of u, 4,500 words each. The offset that
the tracker applies moves towards the lock point by 0.49 to 1.30 of the
held offset at every point run from DGD 0 to T/2 but one, in class 1 and in
class 0. At T/4 and 20 degrees the lines call for class 0
while the partitions start in class 1 and change one by one, so the lock
points of the two classes, 0.42 sample apart, pull against each other and
the late side moves away from the lock point of class 0 (-1.86 to -0.13 of
the held offset); the early side moves towards it.

With each class held, the followed error corrects towards the lock point up
to 0.24 symbol on either side of every lock point at every DGD step of T/32,
rotation step of 5 degrees and phase of the gain table (model/turn_over.py,
output in model/turn_over.txt), except at T/2 and phase 90 near 45 and 135
degrees (0.13 and 0.22 symbol), where the lines carry no tone.

DGD T/4 with u on X, v on Y and the reset values is the signal of the two
bounds that the testbench checks (cases ``dgd_quarter`` and
``dgd_quarter_held``). Its symbols are exactly 13 LSB and its samples sit on
the rounding grid, so the reset GAIN corrects a constant offset at DGD 0 of
that signal in full, and the offset that a nominal detector applies falls by
64/64 per sample of lateness. The lines of X and Y are equal and at right
angles, and the partitions follow u (class 1), so X takes the whole weight,
32, 0 and 0, and the gain at the lock point is 1.0 of nominal. The lock
point is the optimum of u, and the response to a held offset repeats every
half symbol.

Case ``dgd_quarter`` holds the optimum of u, so jitter of 1,500 words meets
the full gain, and what remains is the data noise and the 1/64 steps of the
offset. The case allows 0.5. Without jitter the offset moves only with the
steps of the weights. There X is at its optimum and Y's mean error at its
largest (the slope's 1/(2 pi) of a symbol), so one unit of weight moved
between X and Y moves the offset by 2/pi of 1/64 sample in that partition,
and a deviation of 4/64 needs steps of about six units in every partition at
once. The case allows 4/64.

Case ``dgd_quarter_held`` holds the input offset at eight points a quarter
sample apart across one symbol (-0.75 to +1.00 sample, 2,000 words each),
and takes the mean offset that the tracker applies over the last 1,000 words
of each hold. With the response repeating every half symbol, the holds lie a
quarter of its period apart, and the largest fall between two adjacent holds
is at least sin(pi/4)/(pi/4) = 0.90 of the slope times their spacing. A gain
of 0.25 of nominal at some phase gives a fall of at least
0.25 x 0.90 x 64 x 0.25 = 3.6/64, which is the case's bound. The case then
centres jitter of 0.12 sample and 10,000 words at +0.25 sample, an eighth of
a symbol from the lock point, where the slope is cos 45 degrees = 0.71 of
that at the lock point, so about 0.29 of the jitter remains, to which noise
and the 1/64 steps add. The case allows 0.5.

Case ``dgd_five_sixteenths`` uses the same signal at DGD 5T/16 and holds the
lock point nearest the optimum of u (-0.024 symbol in the model) for 10,000
words, then centres jitter of 0.12 sample and 3,000 words on it. The
partitions follow u, so X and Y take (\|A\| + \|B\|, \|A\| - \|B\|) in proportion,
about 27 and -5, and Y's mean error at the lock point is sin(112.5 degrees) =
0.92 of its largest. One unit moved between X and Y then moves the offset by
0.92 x 2/pi = 0.59 of 1/64 sample in that partition, and a deviation of 4/64
needs steps of about seven units in every partition at once. The case allows
4/64. The steered gain at the lock point is 0.91 of nominal, so about 0.1 of
the jitter remains with the noise and the 1/64 steps, and the case allows
0.5.

Case ``dgd_zero_held`` holds the input 0.30 sample late and then 0.30 sample
early at DGD 0 with the states on X and Y and the reset values, 4,500 words
each, on a signal whose samples do not sit on the rounding grid. 0.30
sample is 54 degrees of line angle, within the 90 degrees either side of
the lock point where the weights keep their sign, so the offset over the
last 1,500 words of each hold must have the sign that reduces the held
offset and leave at most half of it, and the output samples must lie closer
to the unrounded on-time samples than the input's (the case generator's
check). Case ``dgd_zero_quarter`` runs 20,000 words at DGD 0 and then DGD
T/4 at the optimum of u, and allows the offset 4/64 from its mean over the
last 8,000 words, with every partition in class 1 at the end (the
generator's check). Case ``class_return`` runs DGD T/4 at 135, 45 and then 0
degrees (6,000, 10,000 and 12,000 words): every partition must be in class
1 at the end of the first, in class 0 at the end of the second and in class
1 again at the end of the third (the generator's checks), and the offset
within 4/64 of its mean over the last 4,000 words.

The reset weights are (2, 2, 5), DET_GAIN = 0x522. The scale of the sum
detector is 2.5 times that of X and Y. The reset GAIN of 2393 (0x00959)
corrects a constant offset at DGD 0 in full with these weights and L = 48 for
symbols of exactly 13 LSB whose samples sit on the rounding grid, and 1.22 of
it on the signal of the table, whose samples do not. GAIN is positive because
the detector error falls when the samples are taken late, and it scales with
the inverse square of the signal level.

Sum chain
---------

The sum chain adds the eight partitions' errors of one word. Station p, in the
channel under partition p, adds ``det_err`` of partition p, delayed by 7-p
cycles, to the partial sum of station p+1 and registers the 22-bit result.
Station 7 starts the chain with partition 7's error and its ``det_valid``, and
every station passes that valid along. The word error E(w) of word w, with its
valid v(w), is in station 0's register after edge k+13.

Window
------

The window is a running sum over L words, with L from the core copy of WINDOW
(1 to 48). The history is a register file of 48 entries of 23 bits (E and v)
that takes one entry every cycle through a clock gate on each entry. An entry
holds zero for a word without valid.

Let t be the newest word in station 0. When a = 0 (L = 47 or 48), the
insertion tap is taken from station 0's register, as zero for a word without
valid, instead of the history. The window sum takes the words from t-a-L+1 to
t-a, with a = floor((48-L)/2), which places the window that
corrects word c on the words c-floor(L/2) to c+ceil(L/2)-1 for every L. The
corrected word is therefore always c = t-23, so the latency from the detectors
to the offset does not depend on L. With T the edge at which E(t) enters
station 0 (T = k+13 of word t), the hub pipeline is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Content
   * - T+1
     - history, taps
     - E(t) written; the insertion tap E(t-a) and the removal tap E(t-a-L) registered with their valids
   * - T+2
     - difference
     - E(t-a) - E(t-a-L), and the change of the valid count
   * - T+3
     - window sum
     - S = S + difference (28 bits); valid count V; fill flag
   * - T+4, T+5
     - gain and mean products
     - S * GAIN (48 bits); S * RECIP(L) (45 bits)
   * - T+6
     - estimate, ``loop_err``
     - tau estimate; ``loop_err`` and ``loop_err_valid`` at the pins

The estimate is

.. code-block:: text

   tau = sat7((S * GAIN + 2**23) >>> 24)

where GAIN is the 20-bit two's complement core copy of GAIN and sat7 limits to
-64 to 63. The mean error is

.. code-block:: text

   loop_err = sat16((S * RECIP(L) + 2**15) >>> 16),  RECIP(L) = floor((65536 + floor(L/2)) / L)

``loop_err_valid`` is high when the fill flag is set and V = L, with L of the
core copy at T+6. The fill flag is set when every word in the window was
written into the history after the last clear, that is when at least a+L
entries have been written since then. A count of entries written, saturating
at 48, is compared with a+L at T+3. While the flag is clear, the estimate
register keeps its last value, so the offset holds. GAIN and RECIP(L) are read
from the core copy at T+4.

The estimate register, the offset delay line, the broadcast register,
``loop_err`` and the products of T+4 and T+5 reset to zero with the hub.

Offset delay line and broadcast
-------------------------------

The estimate for word c is formed at edge k+42 of word c. A delay line of 21
entries of 7 bits, with a clock gate on each entry, takes it to the broadcast
register, which loads it at edge k+64 and drives ``offset`` of all eight
partitions. The broadcast register loads 0 instead while the core copy of
CTRL.bypass is set. Each partition registers ``offset`` at its pins with R3,
so word c is interpolated with the estimate formed from its own window.

Register sets in the core
-------------------------

The core runs a set of four values (bypass, WINDOW, GAIN and DET_GAIN), which
it takes from the APB side as described in the Tracker interface document. Let
q be the edge at which the core copy changes.

* The broadcast register uses the new bypass from edge q+1.
* The gain product uses the new GAIN from edge q+1 (at T+4).
* The hub's ``det_gain`` register, which drives every partition, loads the new
  weights at edge q+1.
* If WINDOW or DET_GAIN differ from the previous core copy, the window is
  cleared at edges q+1 to q+16: every history entry, the taps, the difference,
  the sum, the valid count, the count of entries written and the fill flag
  are set to zero. The products of T+4 and T+5 are not cleared, but the fill
  flags beside them are, so that no sum of the old window meets the new GAIN
  in the estimate register.
  The first error formed with the new weights enters the history at edge
  q+13. It takes four edges to reach ``det_err`` (the hub's ``det_gain``
  register, the partition's pin register, the coefficients and ``det_err``
  itself), eight through the sum chain and one into the history. The 16
  edges therefore cover every error formed with the old weights, with four
  edges to spare. The estimate register holds until the fill flag is set
  again.
* The window taps, RECIP(L) and the check V = L use the new L from edge q+1.
  RECIP(L) is looked up from the held set and captured with it.

Interpolators
-------------

The offset tau is a 7-bit two's complement value in units of 1/64 sample. Bit
6 gives the integer part i (-1 when set, else 0) and bits 5:0 the fraction mu,
so tau/64 = i + mu/64. Output lane n is the piecewise-parabolic Farrow
interpolation, with alpha = 1/2, at position n + tau/64. With m = n + i and the
samples x(m-1), x(m), x(m+1) and x(m+2) of one component:

.. code-block:: text

   c1 = -x(m+2) + 3*x(m+1) - x(m) - x(m-1)
   c2 =  x(m+2) -   x(m+1) - x(m) + x(m-1)
   y  = sat6(x(m) + ((mu * (64*c1 + mu*c2) + 4096) >>> 13))

sat6 limits to -32 to 31. All intermediate values are exact. I1 holds the
selected taps, c1, c2, x(m) and mu. I2 holds 64*c1 + mu*c2 (16 bits). I3 holds
the rounded product (mu * (64*c1 + mu*c2) + 4096) >>> 13 (9 bits), and the
output stage adds x(m) and saturates. At tau = 0 the
output equals the input lane. Each of the four components X.I, X.Q, Y.I and
Y.Q is interpolated alone, so a partition holds 16 complex interpolators. Lanes
m-1 to m+2 range over 8p-2 to 8p+9, the 12 lanes of stage R3.

Reset
-----

``rst_n`` and ``apb_presetn`` are asynchronous. Each passes a two-stage
synchronizer in the hub. The hub's core registers reset synchronously on the
synchronized core reset. A hub register copies it to every partition's
``rst_n``, and each partition registers that at its pin, so the partitions
leave reset two edges after the hub. The stations' valids reset with the hub.
Station data, the hop registers, the input-wrap register and the two sums of
each partition's steering frame, which every frame writes before it reads
them, have no reset.
Resets are synchronous everywhere else,
because no ASAP7 scan flop has an asynchronous reset. Every clock gate enable
includes its domain's reset and any clear, so gating never stops a reset.

Clocks, scan and clock gating
-----------------------------

The core clock is 925.9 ps at SS, 0.63 V and 100 C, with 28 ps setup and 8 ps
hold uncertainty and 5% OCV derates on cells and nets. The SRAM has only a
typical view and takes a 10% derate. The APB clock is 10 ns and asynchronous
to the core. In the ``shift`` mode both clocks run at 10 ns from their own
pins with ``scan_en`` at 1.

Scan is full, with 18 chains. Chains 2p and 2p+1 run through partition p,
chain 16 through the hub's core registers and chain 17 through its APB
registers. No chain mixes clocks, and none ends on a synchronizer's first
stage. Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind one wrapper, with
its test enable on ``scan_en``. Clock gates serve the history entries, the
offset delay line entries and the APB registers.

The top's core clock runs from ``clk`` on the left edge along the horizontal
channel as a trunk of BUFx16f buffers placed by script: two legs to a centre,
then quarters and pairs to one tap under each partition's clock pin and one
tap for the channel's registers beside it. The hub has a branch of its own
with a centre, a quarter and a pair, so that every buffer of the partitions'
trunk drives the same loads, and its clock gates take their tap two stages
ahead of its free registers. The tree builder works below the taps. The
hub's fence is lifted while it runs, so that the hub's tree buffers stand among
the registers that they clock and not in the channel outside the fence. A
partition's views carry the latency of its own tree from its clock pin to its
registers, 165.9 ps at SS and 106.8 ps at FF in the views of the sign-off
layouts (commit 887ebc6). The top's target for each
partition clock pin is the partitions' mean register arrival less that
latency, and every other tap of the core clock gets delay stages until its
registers reach the same mean, so that the registers of both levels sit at
one insertion delay. In the sign-off layouts that is about 590 ps at SS and
400 ps at FF. Routed, the two halves of the strip come out up to 25 ps apart,
more than the placement-time balance can foresee, and every group of core
registers lies within 35 ps at SS and 24 ps at FF (runs record Top clock
trunk).

RTL freeze
----------

The RTL is frozen at commit ba70585. The first freeze (78abdad) was lifted by
the second design review (DR-11 to DR-14 of the Design review document), whose
cases changed the register-set handshake and the detector weights, and by the
bench run that found DR-15. The whole sign-off runs after it called for no
further RTL change. A later change to rtl/ needs a reason from a report, a
review or a failing test, written in its commit.

The status register of release 1.2 (STATUS at 0x10, Tracker interface,
section Set status) went onto release 1.1's layout as an ECO, with the RTL,
model, case generator, bench and cases changed by patches applied to a copy.
For release 1.3, which lays out both levels again, the patches are applied to
rtl/, tb/, tests/cases/, the model and the case generator themselves, so that
the sources equal release 1.2's patched copy. The reason is the new layout:
a change that is laid out again from the sources belongs in the sources, and
the top is then signed off by its own configuration with the STATUS cases in
its bench entries. The only RTL file that changes is rtl/hub_apb.sv, in the
lines of the release 1.2 change (the STATUS decode and read path, and a
write to it answered with ``apb_pslverr``). The function is that of release
1.2. Release 1.2 is rebuilt from its tag (README, section Release 1.2).

The frozen netlists give the outline at 53% utilization. The partition's
synthesized cell area of 3,698.1 um2 with 304.7 um2 of scan flops and 8% for
repair (4,323.1 um2) and its four SRAMs (936.3 um2) fill a core of
86.832 x 115.02 um at 52.7%, so a partition is 88.992 x 117.18 um
(10,428 um2). The top's own cells (1,575.5 um2, 1,935.4 um2 with scan and
repair) at 53% over the full height need a hub of 28.78 um, which the
placement grid makes 29.16 um. With the channels and margins of the Floorplan
section below and the band of port buffers along the upper edge, the die is
777.816 x 130.14 um, an area of 101,225 um2 (0.101 mm2), a strip of 5.98:1.

The detector steering of the current sources (Timing tone and steering)
changes rtl/part_tone.sv and the detector's error outputs in
rtl/tracker_part.sv. The partition keeps its core of 86.832 x 115.02 um,
which holds the die area goal, so it cannot grow. Its netlist of 4,204.5 um2
of cells with 326.2 um2 of scan flops and the allowance for repair starts at
58.4% there, against the 53% target. The steering takes about 430 um2 more
than the netlist that set the outline, and the start utilization is a listed
miss.

Timing budgets
--------------

The port budgets of both levels, their derivation from the strip's wires and
the bounds on the crossings are given in the Timing budgets document.

Floorplan
---------

The block is a strip of about 6:1 between the compensator and the equalizer.
Samples enter on the upper edge and leave on the lower edge in lane order,
each partition under its own lanes, with both valids between lanes 31 and 32.
Clocks, resets, APB, ``loop_err`` and scan sit on the left edge.

The outline is derived from the synthesized netlists (runs record Trial
synthesis and the partition outline, and flow/outline.py and
flow/top_outline.py at each build). The partition's cell area of
3,698.1 um2, plus 304.7 um2 for the scan flops and 8% for repair, with the
four SRAMs of 8.36 x 28 um, gives a core of 86.832 x 115.02 um at 53%
utilization and a die of 88.992 x 117.18 um. The top then takes the hub at
the left end, 29.16 um wide (1,935.4 um2 of cells and scan flops, with 8% for
repair, at 53% over the full height), the eight
partitions with vertical channels of 4.32 um between them and one at the
right end, where the wraps turn down, and a horizontal channel under the
partitions. The horizontal channel is 9.72 um, the largest height under 10 um
on the partitions' placement grid of 0.432 x 2.16 um, which puts their pins on
the top's routing tracks. A band of two rows (0.54 um) between the upper
edge and the partitions holds the buffers of the sample inputs: a BUFx2 is
0.27 um wide, the partition pins are 0.432 um apart at the least, and each row
is held to half fill. With margins of 1.08 um this gives a die of
777.816 x 130.14 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Content
   * - Partition
     - 88.992 x 117.18
     - one ``tracker_part``
   * - Hub
     - 29.16 x full height
     - APB slave, handshake, window, estimate, offset line, synchronizers
   * - Vertical channel
     - 4.32 wide, eight
     - read-overlap hop registers, input overlap wires
   * - Horizontal channel
     - 9.72 high
     - stations, broadcast of offset, weights and reset, both wraps on M6, scan, clock trunk

Inside a partition the SRAMs stand in one row in the upper middle as two pairs
whose pin edges face each other across a channel of about 7 um, with room for
hold buffers. The input stage and detectors lie above them and the read
pipeline and interpolators below. ``smp_in_*`` pins are on the upper edge,
``smp_out_*`` on the lower edge, ``ovl_in_*`` and ``rdx_out_data`` on the left
edge, ``ovl_out_*`` and ``rdx_in_data`` on the right edge, and ``det_*``,
``offset``, ``clk``, ``rst_n`` and scan at the middle of the lower edge.
Partitions route signals on M2 to M6 (M1 holds the cell pins and rails). The
top routes on M2 to M7, with M6 in the channel kept for the 97 wrap nets, and
M8 and M9 carry only power.

The places of the SRAMs, of the partitions and of every pin are computed at
each build by flow/placement.py (partition) and flow/top_placement.py (top)
from the outline, the netlist and the LEF views, and written to a placement
file that the floorplan stage of the level applies. The scripts stop on a
missing instance, a count of pins or bits that does not match, or a pin off
its routing track.

Each wrap bit is a chain of BUFx12f repeaters, the first half a pitch from
its source and the rest at most 90 um apart along the channel, with every net
of the chain on M6 and M7 and kept from repair. Routed, a stage of 90 um took
50 to 65 ps at the slow corner and the read wrap (725 um) 454 ps pin to pin
(runs record Top clock tree and routing, section Trial of the repeater
chains), against the 480 ps that the partition budgets leave the wire (Timing
budgets, section Partition ports). In the layout of the top's sign-off run 3
the chains are slower, about 60 ps a stage with the channel's M6 nearly full,
and the read wrap took 525 ps.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes. A group
contains the cells below, all RVT, so that spares never add to the SLVT share.
A TIELO ties every input of the group, the clock and scan pins of its flops
included, and every output is left open. Instance names start with
``spare_`` and a group number (``spare_3_flop0``), and the tie net is
``spare_N_low``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1
     - one each
   * - SDFHx1
     - two
   * - SDFHx2
     - one
   * - TIELOx1
     - one

Every logic cell must lie within 20 um of a group, measured from the cell's
centre to the mean of the group's cell centres. The place stage adds the
groups after global placement and before repair (flow/spares.tcl). Each area
open to spares is cut into the fewest grid cells whose half diagonal is 17 um,
and every grid cell that holds logic gets a group at its centre, in two rows.
The 3 um kept in hand covers the moves of repair and legalization. A centre
that falls on a macro or a placement blockage moves to the nearest logic
cell, and logic left beyond reach gets further groups. Spare instances and
their tie nets are dont_touch, so repair leaves them alone.

The partition is one area. At the top the areas are the hub and the
horizontal channel, and a group joins the region that it stands in. The
sample port buffers in the band over the partitions are left out, because a
group does not fit there. So are the cells of the vertical channels, which
are 3.24 um wide inside the halos and hold cells all the way up to the band:
only their lowest cells fall within reach of a group in the channel, and the
spare report counts them apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of logic cells
     - Largest distance (um)
   * - Partition
     - 20
     - 200
     - 0.73%
     - 16.9
   * - Top (hub and horizontal channel)
     - 30
     - 300
     - 1.93%
     - 17.2

Spares are added after the scan chains are stitched and stay off every chain.
The floorplan check sets a ``spare_*`` scan flop aside only while its D, SI,
SE and CLK pins sit on a net driven by a tie cell alone and its QN drives
nothing. A spare flop that an ECO has put to use must be stitched into a
chain, or scan coverage fails on it.

Power
-----

A partition has M1 rails with M2 twins, M5 and M6 straps, M5 straps across the
SRAMs' M4 rails, and supply pins on M6. The top adds M7 straps onto the
partitions' M6 pins (0.544 um wide, eight pairs a partition pitch), and M8
horizontal and M9 vertical straps of 2.0 um on a 10 um pitch for each rail.
Supply enters at bumps on a 50 um grid for each rail, staggered by 25 um.
Each bump is a pad of 16 um that feeds the M9 strap of its rail under it. Total
power was estimated at 170 mW, about 2 W/mm2, and the grid is sized for
2.4 W/mm2. The static drop limit of 2.5% per rail is shared as 0.6% inside a
partition and 1.9% at the top. Sign-off measured 29.3 mW a partition and
248.3 mW for the whole block (2.45 W/mm2), with drops of 0.39% and 0.42%
inside the partition and 1.48% and 1.85% at the top on VDD and VSS (runs
records of the sign-off runs of both levels).

Each SRAM counts at 2.0 mW, an estimate. The kit's view of the SRAM carries
placeholder clock energies of 1.345 pJ on each of ``rclk`` and ``wclk``
(5.8 mW at 1.08 GHz), which sign-off would add to that figure, so the build
gives sign-off a run-time copy of the view with those energies at zero.

Flow bring-up
-------------

Timing estimates before extraction use a table of unit wire resistance and
capacitance for each signal layer, and of resistance for each via cut, fitted
to OpenRCX on the routed layout of the level (flow/layer_rc_tracker_part.tcl
and flow/layer_rc_tracker.tcl, written by flow/layer_rc.py). The partition and
the top have tables of their own, because the top's M6 carries the wrap chains
side by side in the channels and has almost twice the partition's capacitance
per micron. Unit resistance is fitted by least squares over all nets. Unit
capacitance is set so that the estimate of the nets that run mostly on a layer
equals OpenRCX's total for them, which takes in the via and pin capacitance
that the estimate lacks. On every signal layer of both levels (M2 to M6 in the
partition, M2 to M7 at the top), the estimate of those nets must be within 5%
of OpenRCX in both resistance and capacitance, by two standard errors. Every
stage of both levels before extraction loads its level's table
(flow/load_timing.tcl), and so does the writing of the partition's views.

.. list-table:: Committed layer tables, fitted over two clean builds of the steering in the frame of the common line (commit 0531089), and the capacitance error of the estimate on build L, main's layouts of the steering turned over at the weighted tone, which neither table was fitted to (runs record Layer RC tables)
   :header-rows: 1

   * - Layer
     - Partition R, C
     - Error
     - Top R, C
     - Error
   * - M2
     - 29.86 ohm/um, 0.1601 fF/um
     - -1.0%
     - 29.73 ohm/um, 0.1174 fF/um
     - +1.0%
   * - M3
     - 31.29, 0.1349
     - -0.6%
     - 31.29, 0.1289
     - -0.1%
   * - M4
     - 18.02, 0.1375
     - -2.7%
     - 18.05, 0.1208
     - -0.2%
   * - M5
     - 18.98, 0.1340
     - -1.8%
     - 18.98, 0.1304
     - -0.4%
   * - M6
     - 11.87, 0.1455
     - -2.8%
     - 11.87, 0.2313
     - -1.9%
   * - M7
     - not a partition layer
     -
     - 12.51, 0.1149
     - -3.2% (standard error 1.5%, too loose to judge)

Resistance is within 0.1% of OpenRCX on every layer. Via cuts take 17.6 to
17.8 ohm on V1 to V3, 12.2 ohm on V4 and V5 and 8.6 ohm on V6. M1 carries no
routed length and has no line in the tables; M8 and M9 carry only the
supply.

Clock nets are estimated apart. Up to release 1.2 the router priced the
clock tree before global routing by the layers that it would take, which
leaves out the vias, and the routed clock nets read 62.6 ohm/um in the
partition and about 37 to 41 ohm/um at the top, against 18 to 19 ohm/um on
M4 and M5. From release 1.3 each level's table carries a per-length clock
resistance and capacitance with vias, fitted to the level's routed clock
nets, the top's trunk apart (section Second layout of release 1.3, runs
record Clock estimate). From global routing on, clock nets are priced at each
layer's values like any other net. The top's clock stage balances its taps on
global routes, and since release 1.3 a stage after detailed routing balances
them again on the extracted layout.

Each repair step keeps a margin of slack at least as large as the 95th
percentile of the endpoint slack shift from that stage to extracted sign-off
timing, with setup at SS and hold at FF (flow/stage_margin_values.tcl, written
by flow/stage_margins.py from measured layouts, with headroom). Setup repair at
placement, at the clock tree and on global routes aims for the stage's setup
margin (``repair_timing -setup_margin``). Hold is repaired from the clock tree
on, with the stage's hold margin, and in the partition never below the 4 ps
that flat timing at the top takes from a block. From release 1.3 the top
repairs hold only on extracted wires, after its trunk stage. Hold is not repaired at
placement, where the clocks are ideal, so the placement hold margins are
measured and not used. The routed ECO stage then aims for its own targets on
the extracted layout. The margins in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
   * - Placement
     - 101
     - 37 (not used)
     - 127
     - 86 (not used)
   * - Clock tree
     - 39
     - 15
     - 99
     - 52 (not used)
   * - Global routing
     - 37
     - 14
     - 67
     - 20 (not used)

These are the margins of commit 00a4aef, written from the layouts of the
steering by projections with a headroom of 15 ps for setup and 11 ps for hold
(runs record Stage margins, section Headroom over the shift). On main's
layouts (build L) every one covers its shift, the top's placement setup
shift being 92.2 ps at the 95th percentile (runs record Stage margins,
section Steering turned over at the weighted tone). On the layouts before
the turn-over (build I) that shift was 139.9 ps; margins written from that
build gave new layouts that missed flat timing and were not taken (same
record, section Steering in the frame of the common line, tables fitted over
two layouts). Release 1.3's margins came from trial builds A and B
(runs record Stage margins, section Release 1.3). Up to release 1.2 the table
kept the largest of every measurement, as follows. The first values came from
two layouts of each level built at commit 3f2a2b2 and before, with the kit's
mean RC (runs records Layer RC tables and Stage margins). The first build with
the tables and margins in the flow (commit 11297dd) raised six margins and
found the partition's M6 capacitance 4.5% low, so that table was fitted again
to it. Later builds raised the margins to the values above and refitted the
top's table (commit 8646d3d).

On the layouts of c1a129e, which no table was fitted to, the partition's
table holds on every layer and every margin covers its shift but the top's
placement hold margin (99 ps needed, 93 kept, used by no step). That margin
was raised to 99 ps (commit 1e7608e); the clean build of that commit gave
the same layouts, on which every margin covers its shift. The top's
grid of that commit doubled the M7 strap pairs, and its table reads M2
capacitance 5.7% low, M5 3.9% and M7 3.5%. A table fitted to that layout
read M2 12.4% high on the top rebuilt with it, so the top's table has not
held across three fits (runs records Layer RC tables and Stage margins,
run 6). The top's M2 and M4 groups are three quarters long nets that repair
strings along the horizontal channel, and their capacitance per micron moved
by 13% between two builds, with how closely the router packed them (the next
track taken along 24% and 7% of their M2 wire); the hub's nets held within
2% (runs record Layer RC tables, Where the top's capacitance moves).

The top's route stage therefore gives those nets, every signal net whose
pins all lie in the horizontal channel and span 20 um or more, a rule of
twice the spacing on every signal layer, before each global route
(flow/top_route.tcl; the wrap chains keep their own wires). The next track
beside them is then empty along all but 0.4% of their length in every
build, their capacitance per micron stayed within 1% over four builds, and
the timer prices them with the same table. The top's table was fitted to
one such build and holds on every layer of the next, which it was not
fitted to (runs record Layer RC tables, run 7), including the layout of the
clean build of commit 34ae8f5 (release 1.1), on which every margin also
covers its shift. The wrap nets on u_part7's
right edge may also take M4 and M5, where that partition's pins lie
within 0.9 um of the first M7 strap.

Routed ECO
----------

The last timing and electrical fixes of each level are made on its routed
database, in a scripted ECO stage between routing and the finish stage
(``make eco-tracker_part``, ``make eco-tracker``). Each round extracts the
routed wires with OpenRCX, the extraction of sign-off, and times setup at SS
and hold at FF. It reports every end that misses its target with the cells of
its path, and every pin over its slew, capacitance or fanout limit. A script
turns the report into a list of changes: Vt swaps and larger drives on the
paths that miss setup, hold buffers on the capture pin, and buffers that take
part of the loads of a net over a limit. The changes are applied to the routed
database with every other cell locked, and only the nets whose pins changed or
moved are routed again. The rounds end when every target is met, when a round
gains nothing or leaves a routing violation, or after three rounds. The best
database then goes to the finish stage.

.. list-table:: Targets of the routed ECO (flow/eco_settings.json)
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Setup slack at SS, every path group
     - +5 ps
     - +5 ps
   * - Hold slack at FF
     - +4 ps
     - +15 ps
   * - Pins over their slew, capacitance or fanout limit
     - none
     - none

The 5 ps of setup leave room for the next change to the layout. The partition
keeps 4 ps of hold because flat timing across the hierarchy reads hold inside
a block 4 to 6 ps worse than the block alone, and its input capture registers
leave no room for more. The top keeps 15 ps because flat timing read the hold
of two input port paths 3 to 9 ps worse than the ECO's own timing with the
partitions' views, and the cause of that difference was not read (runs
record Flat timing, section Steering in the frame of the common line).

Each level is timed in the modes of its route stage. The top times setup with
``scan_en`` at 0, as the ``func`` mode of sign-off does, and the partition with
``scan_en`` free. Hold is timed with ``scan_en`` free at both levels, so that
the shift paths are seen, but the paths from ``scan_en`` itself get no hold
check, because it is a constant in both modes of sign-off. The sample data
inputs of the top get no hold cells: these would stand in the band above the
partitions, which holds only the port buffers, so their hold comes from the
port buffers (delay cells) and the clock, as at the clock tree and route
stages, and a miss there stays in the report.

A change never names a cell of the dont_use list, and SLVT cells stay within
the share of 28%, counted as at placement. Cells under ``dont_touch`` are not
changed. Where the capture register is one of them, the hold buffer goes in
front of the last cell of the path that is free.

Functional ECO of release 1.2
-----------------------------

The STATUS register (Tracker interface, section Set status) was asked for
after release 1.1 was signed off, so release 1.2 made it as an ECO on release
1.1's layout. The ECO's patches, stages and configuration stand at the tag
release-1.2; from release 1.3 the change is in the sources. The released RTL, constraints, bench, cases and scripts stay as they
are, and ``make`` still rebuilds release 1.1's databases from them. The
change is a set of patches in ``eco/`` (the RTL of ``hub_apb``, the model and
case generator, the bench and the new cases), which ``make status-source``
applies to a copy of the sources under the build folder.

Every input of SET_BUSY is a register or a synchronizer output of the APB
domain, so the change adds no crossing, and it changes only ``hub_apb``. The
partition, its views and its GDS stay as released.

The patched RTL is synthesized with the release's script, for the
equivalence check and the change list alone. ``flow/status_changes.py``
finds the register inputs whose function differs from the released final
netlist's (those of ``apb_prdata[0]`` and ``apb_pslverr``), copies the cone
of each from the patched netlist down to nets that the released netlist
already has, and writes the change list. ``flow/status_apply.tcl`` applies it
to release 1.1's ``final.odb``. The top is filled, so each new cell takes the
fillers of a run of free sites beside the APB response registers, and only
those fillers are removed. Only the nets whose pins changed are routed again,
by incremental global and detailed routing; no released cell moves and the
clock tree is not touched. The release's finish stage then fills the gaps
and writes the final views, and the GDS follows.

The changed top has a sign-off configuration of its own
(``signoff/tracker_status.toml``). It includes the same locked limits, takes
the patched copy as its design, and adds a frozen table whose start is
release 1.1's ``final.def``, with placement, clock tree, pins, pin order and
outline kept, and goals on the size of the change that follow from the
change list. ``make signoff`` signs off the partition and the changed top,
which is the top that ships, and runs the project's own checks on it.

Second layout of release 1.3
----------------------------

Release 1.3 lays out both levels again from sources that hold the status
register (section RTL freeze). The function is that of release 1.2. The
layout changes remove the causes that the release 1.2 top still carried: clock
nets priced without their vias before global routing, taps balanced on
estimates that the routed trunk departs from, hold buffers that follow a
clock-tree margin rather than short paths, and no spare cells or decap for a
metal-only change.

Clock estimate
^^^^^^^^^^^^^^

The routed clock nets run from M2 to M6 or M7, and their vias make up most of
their resistance. Before global routing each level now prices a clock net at
one per-length resistance and capacitance, vias included, fitted to OpenRCX
on that level's routed clock nets (``make layer-rc-clock-table``, the lines
``set_wire_rc -clock`` of each layer table). At the top the trunk, whose long
runs on M4 and M7 carry few vias, has its own value (``clock_trunk_wire_rc``),
and each trunk net is priced branch by branch from its driver. The clock tree
stages build both trees on these values. ``make layer-rc-clock`` compares the
estimate with OpenRCX over each level's routed clock nets, trunk and leaves
apart, and fails on a summed error over 5% in resistance or capacitance. The
values must be judged on a layout that they were not fitted to (runs record
Clock estimate).

Trunk balance after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock tree stage balances the taps on global routes as before. After
detailed routing, ``make trunk-tracker-balance`` extracts the routed top with
OpenRCX, times the mean register arrival of every group of core registers at
SS and at FF, one corner a session (each partition through its view, the hub,
the hub's clock gates and the channel registers of each local tap), and
resizes tap buffers or adds or removes a delay stage in front of them. Only
the trunk nets that changed are routed again. The stage repeats until every
group's mean lies within 15 ps of every other at both corners, for three
passes at most (runs record Trunk balance).

Hold repair and stage margins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's hold repair runs once, after the trunk stage, on extracted wires
(``make hold-tracker``), with the sample data inputs left out as before. The
clock tree and global routing stages of the top no longer repair hold,
because the trunk stage moves clock arrivals after them. The ECO stage then
closes what remains in both modes. The partition repairs hold as before.

Every stage margin is the 95th percentile of that stage's endpoint slack
shift to extracted timing, measured on this release's own layouts and the
largest over them. Older, larger measurements are no longer kept. The
layouts are built again with the margins and measured again until each
margin covers the shift of the layout that it built, which ``make
stage-margins`` checks. Trial build A's margins built trial build B, and the
margins of A and B built the clean build of commit 13c8a7f, on which eight
margins still fall short by 1 to 10 ps (runs record Stage margins, section
Release 1.3). The top's hold margins of the clock tree and global routing
stages are measured and not used.

Decap
^^^^^

Both route stages fill the gaps with decap cells (DECAPx1 to DECAPx10 of the
three threshold voltages) after global routing and repair and before
detailed routing, so that the router sees their M1 shapes
(``flow/decap.tcl``). Gaps narrower than the smallest decap take a one-site
filler. Every second decap cell of each row is taken out again, which leaves
free sites spread over the rows for the stages after routing. A later stage
that needs sites (the top's trunk and hold stages, and the ECO stages)
removes decap and fillers under and beside the cells that it adds or widens.
Finish fills the remaining gaps with fillers. The capacitance of each decap
cell comes from an ngspice AC analysis of the kit's extracted cell netlists
at TT and 0.7 V (``flow/decap_cap.py``, table ``flow/decap_cap.txt``), from
0.56 fF for DECAPx1 to 5.36 fF for DECAPx10 in RVT.
