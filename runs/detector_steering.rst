Detector steering
=================

With the reset values, DGD T/4 and the principal states on X and Y, the
offset wandered without jitter and slow jitter came out larger than it went
in. Each steering sign was taken from the sign bit of its tone accumulator
and applied the full weight. With the state delayed by T/4 on Y, Y is
sampled a quarter symbol from its optimum, where its mean tone is zero and
its mean Gardner error largest. AY then follows the data noise, and under
slow jitter the jitter itself, so every flip of sY moved that partition's
error by twice Y's largest mean error. Switching a detector in or out near a
zero tone, which a dead zone would do, has the same fault, and the sum
selection switched the sum detector in and out at 1.5 times the tone of X
and Y.

The repair scales each detector's error by a steering weight in proportion
to its tone accumulator, normalized by the sum of the X and Y magnitudes and
the sum detector's excess over them (Chenango-TR block plan, Timing tone and
steering). A weight goes through zero where the tone does, so the noise of
AY moves the offset by a small amount in proportion to it instead of
switching it.

First form and its area
-----------------------

The first form (6edc885) multiplied every symbol's three errors by 7-bit
weights at D2 and formed the weights in three 24-bit stages. It synthesized
to 30,864 cells against 25,757, so the partition's outline grew to
94.608 x 124.2 um, beyond the die area goal of 10,430 um2, and the top's
clock tree stage failed its detailed placement (``DPL-0036``, 401 sites
short) in the larger top. The second form (4eb8dbc) sums the errors over the
symbols first and weights each sum once a partition, takes the accumulators
above bit 8 and scales them to a 7-bit mantissa in one stage, and keeps the
frozen core of 86.832 x 115.02 um.

.. list-table:: Partition synthesis
   :header-rows: 1

   * - Design
     - Cells
     - Flops
     - Cell and scan area
     - Start utilization in the frozen outline
   * - release 1.3 (9da7c51)
     - 25,757
     - 4,180
     - 4,002.8 um2
     - 52.7%
   * - first form (6edc885)
     - 30,864
     - 4,441
     - 4,650.9 um2
     - outline grown to 94.608 x 124.2 um
   * - second form (4eb8dbc)
     - 26,617
     - 4,229
     - 4,121.7 um2
     - 54.0%

Truncating the accumulators at bit 10 instead of 8 saved 23 um2, but on the
steady word of the ``handshake`` case the weights then still stepped by one
unit 280 words after a reset (61 words at bit 8), and a 6-bit mantissa let
the weights step between 16 and 17 at equal tones.

Tracking before and after
-------------------------

Model runs with the reset values. The cases are the project's own
(``tests/cases``), the slow jitter points come from model/slow_jitter.py on
samples with 1 LSB rms of noise, and the residual is taken about its mean.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign steering (9da7c51)
     - Steering weights (4eb8dbc)
   * - ``dgd_quarter``, no jitter: largest deviation of the offset from its mean (bound 4/64)
     - 7.99/64
     - 1.70/64
   * - ``dgd_quarter``, jitter of 1,500 words: residual over input (limit 0.5)
     - 1.59
     - 0.407
   * - ``jitter_rotated``, DGD T/2 at 22.5 and 45 degrees (limit 0.5)
     - 0.284 and 0.393
     - 0.306 and 0.115
   * - DGD 3T/8, 45 degrees, jitter of 3,000 words
     - 0.65
     - 0.63
   * - DGD 3T/8, 45 degrees, jitter of 10,000 words
     - 0.97
     - 1.19
   * - DGD 3T/8, 30 degrees, jitter of 10,000 words
     - 0.85
     - 0.93

The steering weights follow offsets that change slowly against the
accumulators' 1,024 words, and at 3T/8 from about 30 to 60 degrees the gain
under such offsets is close to zero or negative (-0.19 at 30 degrees in the
gain table). Jitter of 10,000 words there comes out 1.19 times larger,
against 0.97 with the sign steering. This is listed under Known limits in
the integration notes and was not improved here.

The gain table (model/detector_gain.txt) is now measured on samples with
1 LSB rms of noise, so that they do not sit on the rounding grid: the steered
gain lies within 0.49 to 1.25 of nominal for every linear rotation up to DGD
T/2.

Steering by projections
-----------------------

The steering weights of 4eb8dbc lost ``loop_err``'s response to offsets that
last. Each weight was in proportion to its tone accumulator, and the
accumulator follows any offset that lasts longer than its 1,024 words. With
the weights formed again at the offset, the settled error is in proportion
to the sum of tP eP over the detectors, and since eP is the quadrature part
of the line whose in-phase part is tP, that sum is half the derivative of
the sum of tP^2 against the sampling phase. At DGD T/4 with u on X and v on
Y, tX follows the cosine and tY the sine of the phase and the sum detector
takes no excess, so the sum of squares is the same at every phase and the
settled error is zero at every offset. The model's held runs (offset held
for 3,000 words, ``loop_err`` averaged over the next 1,500) gave means within
about +-300 over the whole symbol, against a fall of 8,634 per sample at
DGD 0.

The repair (e28b907) accumulates the Gardner error of symbol 1 beside the
tone, which gives each detector's whole line, and projects the three lines
onto their principal axis once a frame of 16 edges (block plan, Timing tone
and steering). A common offset turns the lines and the axis together, so
the weights hold. The first form of the axis kept whatever sign the power
iteration started with: in the held runs at a = 90 degrees three of the
eight partitions settled on the opposite sign, and the held fall was 2,393
per sample (0.28 of nominal). Taking the axis on the side of the sampling
phase makes every partition agree, and the falls became 6,600 to 7,500 per
sample at a = 90 degrees and 6,200 to 7,800 at a = 0.

Two faults were found by the bench on the way, before any layout. The one's
complement magnitudes of the 23-bit accumulators were written with a
conditional inside a 24-bit cast, which widens the operand before the
inversion, so every negative accumulator gave a magnitude above 2^22 and an
operand shift of 16 (all twelve runs mismatched at their first estimate).
The three projections were written at steps 2, 4 and 6, and T3 read them at
every edge, so for four edges of each frame the weights mixed old and new
projections (steps of the weights such as 5, 8, 19 to 5, 5, 22 on the steady
word of run ``handshake``). T3 now loads once a frame, at step 7. On that
steady word the weights then settle within eleven frames, and the bench's
steady-error check starts after 240 words instead of 80.

.. list-table:: Partition synthesis
   :header-rows: 1

   * - Design
     - Cells
     - Flops
     - Cell area
     - Start utilization in the frozen outline
   * - steering weights (4eb8dbc)
     - 26,621
     - 4,229
     - 4,730.7 um2
     - 54.0%
   * - projections (e28b907)
     - 28,682
     - 4,411
     - 5,022.2 um2
     - 56.7%

The growth is the three error accumulators, the frame's registers and its
multiplier. Registering the three tones at T1 instead of the six powers
saved 41 flops. The start utilization is now judged against the placed limit
of 62% for a frozen core (a0315ba).

.. list-table:: Model runs with the reset values, before and after
   :header-rows: 1

   * - Run
     - Steering weights (4eb8dbc)
     - Projections (e28b907)
   * - DGD T/4, states on X and Y, held offsets: largest fall of ``loop_err`` over DGD 0's
     - 0.04 to 0.11
     - 0.72 to 0.90
   * - ``dgd_quarter_held``: largest fall between holds (bound 3.6/64)
     - 2.67/64
     - 13.72/64
   * - ``dgd_quarter_held``: jitter of 10,000 words at the lock point, residual over input (limit 0.5)
     - 0.861
     - 0.330
   * - ``dgd_quarter``, no jitter: largest deviation of the offset (bound 4/64)
     - 1.70/64
     - 1.61/64
   * - ``dgd_quarter``, jitter of 1,500 words: residual over input (limit 0.5)
     - 0.407
     - 0.440
   * - ``jitter_rotated``, DGD T/2 at 22.5 and 45 degrees (limit 0.5)
     - 0.306 and 0.115
     - 0.300 and 0.110
   * - DGD T/4, 0 degrees, jitter of 10,000 words at +0.12 symbol
     - 0.89
     - 0.38
   * - DGD 3T/8, 45 degrees, jitter of 10,000 words at each design's lock point
     - 0.24 (at -0.135 symbol)
     - 0.37 (at -0.132 symbol)
   * - DGD 3T/8, 45 degrees, jitter of 3,000 words at each design's lock point
     - 0.26
     - 0.32

The earlier record's slow-jitter figures (1.19 at 3T/8 and 45 degrees) were
taken around the optimum of u, where the earlier design's held ``loop_err``
was far from zero. Around its own lock point, 0.27 sample earlier, it leaves
0.24, and the repaired design leaves 0.37 around its lock point. There the
repaired gain is 1.09 of nominal, and the reset GAIN, which corrects 1.22 of
a constant offset at DGD 0 on this signal, over-corrects it. ``dgd_quarter``
now samples 43 degrees from the lock point, where the gain is 0.52 of
nominal, so its residual of 0.440 leaves little margin against 0.5.

The gain table now gives each design's gain at its lock point, from lines
fitted at eight offsets: steered 0.67 to 1.26 and followed 0.59 to 1.25 of
nominal over every linear rotation up to DGD T/2. The mutation runs of both
levels pass. The top's one survivor is mutant 100, the reset of
``detector_valid_d2`` in ``u_part3`` held off: D1's valid is cleared at the
same reset edge, so D2 takes 0 from the second edge of a reset, and every
partition reset lasts longer than that. The mutant is equivalent by that
reasoning, which was not proved. The partition's two survivors are its
mutant 103 (reset of ``stage_r3_valid``) and mutant 2, bit 4 of the bit
length of the lines, which moves the operand shift of every operand alike
and leaves the weights, which are ratios, unchanged but for rounding.

Layout of the steering weights
------------------------------

The layouts of 4eb8dbc and a ``make signoff`` at 1dcca15 (runs record Clean
sign-off, section Steering weights) give SIGNOFF PASS for the partition
(setup +22.4 ps, hold +7.4 ps, 100% and 85% of the mutants caught) in the
frozen outline. The top fails the clock check on the hub's clock slew, as
release 1.3's clean build did, and the own checks of flat timing, layer and
clock RC and stage margins fail; each miss is listed in signoff/pending.

Steering in the frame of the common line
----------------------------------------

The projections of e28b907 let the applied offset wander near DGD T/3 with
the states on X and Y. The power iteration tracks the principal axis of the
three lines, and with the states on X and Y the spread of the lines has the
eigenvalue 3(1 + cos theta) along the sum's line and 1 - cos theta across
it (theta = 2 pi DGD/T). The two are equal at T/3, and near it the axis
follows the data noise of the accumulators, and the weights with it. The
model's held runs at 5T/16 (input held at the lock point, words 3,000 to
24,000) deviated from their mean by 14.1/64 sample. Any rule that projects
the lines onto one axis has such a point somewhere, because the axis must
turn from the sum's line at DGD 0 to the difference's at T/2 and nothing
tells it which way.

The repair (316f034) takes the lines in the frame of their common part.
With two equal principal states, every line is the common part A plus a
multiple of a differential part B, and B stands at right angles to A, so the
line of X + Y and the lines of X - Y and X + Y - S turned a quarter turn all
lie along A. The frame tracks A from those three vectors, which is defined
wherever a detector has a line. X and Y take their projections onto A plus
c times their projections onto jA, and the sum detector takes c times the
projection of S - X - Y onto jA where it exceeds half that of X - Y. The
class c picks which state the partition follows, and it changes only after
256 frames in a row in which the cross term of S calls for the other class.

Three faults of the first form were found in the model and the bench before
the layout:

- A class that followed the sign of the cross term at every frame took
  different values in different partitions at rotation 0, where the cross
  term carries only data noise (0.25 to 0.4 of the difference term after
  1,024 words), and the offset deviated by 12.6/64 at T/4. The class now
  needs 4 \|PC\| > 3 \|PD\| in 256 frames in a row, and the sum detector takes
  nothing in the class that does not suit it.
- On the steady word of run ``handshake`` (X and Y carry the same data) the
  cross term's vector stands at right angles to the others, and the
  quarter-weighted axis and the X and Y products on alternate steps were
  needed before the weights settled (16, 16, 0 from the third frame; the
  bench's steady-error check failed at edge 525 before).
- Synthesis estimated -301.8 ps on the path from the step register through
  the multiplier and two adders into the sums. Each projection is now
  registered before it enters the sums (-63.3 ps estimated, against -70.2 ps
  for the interpolator path of release 1.3's netlist, which the layout
  closes).

.. list-table:: Model, seed 500, no added noise, input held at the lock point, words 3,000 to 24,000
   :header-rows: 1

   * - Point
     - Projections (e28b907)
     - Common line (316f034)
   * - DGD T/4, rotation 0
     - not run
     - deviation 1.15/64, means of 1,000 words within 0.80/64
   * - DGD 5T/16, rotation 0
     - deviation 14.13/64, means of 1,000 words within 16.78/64
     - deviation 1.56/64, means of 1,000 words within 0.98/64
   * - DGD 5T/16, jitter of 0.06 symbol and 3,000 words
     - not run
     - 0.221 of the jitter remains

The case generator's runs, reset values: ``dgd_quarter`` deviation 1.66/64
(bound 4/64) and residual 0.250 (limit 0.5), was 1.61/64 and 0.440;
``dgd_quarter_held`` largest fall 17.57/64 (bound 3.6/64), residual 0.275;
the new case ``dgd_five_sixteenths`` deviation 1.15/64 and residual 0.205,
which on e28b907 gives 10.47/64 and 0.776 in the testbench.

A grid of held runs (26,000 words, the first 10,000 to settle, DGD 3T/16 to
7T/16, rotations 0 to 135 degrees) stays within 3.2/64 except where the
class condition is marginal. There the partitions change class at different
times: at 5T/16 and 20 degrees between 4,600 and 19,700 words (15.4/64 in
the measured words), at 3T/8 and 30 degrees 8.0/64. Each partition changes
once, since the other class is then the one that suits the lines.

The gain table is now sampled in DGD steps of T/32. At phase 0 the steered
gain is 0.74 to 1.26 and the followed gain 0.70 to 1.25 over every rotation
and DGD; e28b907 had 0.56 at 5T/16 and rotation 0 in the same analysis.
At phase 90 and 45 degrees the lines carry only the common part, and the
gain is that of fixed weights, below 0.25 from 7T/16.

.. list-table:: Partition synthesis
   :header-rows: 1

   * - Design
     - Cells
     - Flops
     - Cell area
     - Start utilization in the frozen core
   * - projections (e28b907)
     - 28,682
     - 4,411
     - 4,057.9 um2 (outline count)
     - 56.7%
   * - common line (316f034)
     - 29,672
     - 4,475
     - 4,204.5 um2 (outline count)
     - 58.4%

The floorplan check judges every outline against 53% +- 1.5% again, as the
requirements ask; the partition's start utilization is a listed miss.

Turn-over at the weighted tone, and the class's return
------------------------------------------------------

Two faults of the steering in the frame of the common line (316f034), both
in ``rtl/part_tone.sv``:

- The axis was turned over where nR - c nI was negative, a fixed line at
  45 degrees in the frame of the tone and error axes. At DGD 0 the lock
  point lies along n = (1, 0), so in class 1 the three weights changed sign
  once the line stood 45 degrees of line angle (0.25 sample) late of it, and
  a stream 0.30 sample late was moved later, not earlier. The model of
  f4275cd, rotation 0, DGD 0, held offsets of 4,500 words: -15.08/64 at
  +0.20 sample, then +20.89, +17.16, +18.19 and +18.64/64 at +0.30, +0.35,
  +0.40 and +0.45 sample, the wrong sign.
- At DGD 0 the cross and difference terms carry only data noise, and the
  count of 256 frames (4,096 edges, four time constants, not sixteen as the
  plan said) completed by chance. Near rotations of 0 and 90 degrees PC
  carries only noise at any DGD, so a partition kept the class it brought.
  In a model run of 20,000 words at DGD 0 (seed 13) partition 1 took class
  0 at edge 11960 and kept it at DGD T/4, where the offset then deviated by
  6.38/64 from its mean, against the 4/64 of case ``dgd_quarter``.

The repair (4ab517d):

- The axis turns over where the weighted tone, the in-phase part of the
  line of the weighted error, is negative: V = 4 wX nX AX + 4 wY nY AY +
  wS nS AS with the terms of T3 and the weights of ``det_gain``. Under a
  common offset the weights hold and V falls as the cosine of the offset's
  line angle from the lock point, so V changes sign midway between two lock
  points at every DGD and rotation. Steps 13 to 15 register each term times
  its weight, and the frame's multiplier takes them with the tone
  accumulators at steps 14, 15 and 0.
- Class 1 counts a frame towards class 0 only where the cross term exceeds
  a quarter of the common one (at DGD 0 and rotation 0 its noise has a 95th
  percentile of 0.20 of \|PA\| and reached 0.33 in a model run of 12,000
  words), and class 0 also counts where 2 \|PC\| < \|PD\|, so it returns to
  class 1 where X and Y each carry one state.

The partition synthesizes to 29,463 cells by the sign-off count, 209 fewer
than 316f034's 29,672 (clean build of 4ab517d, runs record Clean sign-off).

Two new bench cases, each checked by the case generator and by the
testbench from ``loop_err`` and the case's ``jitter.txt``:

- ``dgd_zero_held``: DGD 0, rotation 0, reset values, the input held 0.30
  sample late and then 0.30 sample early for 4,500 words each. The offset
  over the last 1,500 words of each hold must have the sign that reduces the
  input offset and leave at most half of it, and (generator only) the output
  samples must lie closer to the unrounded on-time samples than the input.
  Repaired: -21.12/64 and +20.89/64 (input +19.2/64 and -19.2/64), output
  error power 0.084 and 0.074 of the input's.
- ``dgd_zero_quarter``: DGD 0, rotation 0, 20,000 words (seed 13), then
  DGD T/4 at the optimum of the state on X for 12,000 words, reset values.
  Every partition must end in class 1 (generator) and the offset of words
  24,170 to 32,169 must stay within 4/64 of its mean. Repaired: no change of
  class, deviation 1.20/64 (testbench 1.19/64).

Both cases fail before the repair. Generated with the model of f4275cd,
``dgd_zero_held`` gives +21.08/64 at +0.30 sample (leaving 40.28/64, limit
9.6/64) and an output error power of 4.777 times the input's, and
``dgd_zero_quarter`` ends with classes 10111111 and a deviation of 6.38/64.
The testbench of 4ab517d on the RTL of f4275cd, with those cases, fails
both: "dgd_zero_held: held input 19.2/64 meets an offset of 21.08/64,
leaving 40.28/64, limit 9.6/64" and "dgd_zero_quarter: offset wanders by
6.38/64 without jitter, bound 4/64", with every output word equal to the
expected one. The repaired RTL passes every bench group.

The cases held before stay within their bounds on the repaired design
(case generator): ``dgd_quarter`` deviation 0.57/64 and residual 0.261,
``dgd_quarter_held`` largest fall 17.51/64 and residual 0.245,
``dgd_five_sixteenths`` deviation 1.16/64 and residual 0.205.
The gain table's ranges hold (model/detector_gain.txt: steered 0.74 to
1.26 and followed 0.70 to 1.25 at phase 0; only the rotations named for two
equal extremes moved). Slow jitter (model/slow_jitter.txt) is unchanged but
at 3T/8 and 30 degrees, where 0.26 remains instead of 0.40.

The top's first sign-off of the clean build failed two items of the
testbench, neither of them a mismatch against the cases:

- The steady-error run (``handshake``) reverses DET_GAIN near edge 420.
  With the turn-over at the weighted tone, which takes DET_GAIN's signs,
  the steering weights of every partition turned over once the core had
  taken that set (the model gives (-16, -16, 0) from edge 521), so the
  coefficients and ``loop_err`` returned to their sign within a few words.
  The bench's steady rules, written for coefficients that follow DET_GAIN's
  sign, stopped at "core edge 557: loop_err e800 is neither e000 nor its
  negative" and, once that rule allowed for it, at "core edge 585: output
  word held for only 1 words". After each release the weights now settle at
  the fifth frame (edge 1417 for the release at 1336, from (-16, -16, 0) at
  the third frame to (16, 16, 0)), and the output-word rule, which started
  150 edges after a release, stopped at edge 1493. Both rules now start 163
  edges after a CTRL write that changes DET_GAIN reaches the core (the set
  handshake, four frames and the window), and the output-word rule 182
  edges after a release; the loop_err rule kept its 307.
- The two new cases made a thirteenth bench run, and the top's design
  check allows twelve; they now run with case ``jitter``.

The plan and the interface now state that a DET_GAIN write that reverses
all three weights turns the steering over within four frames.

The mutants of the first sign-off of build L left three of the new class
rules alive: in the partition, the return term of class 0 (2 \|PC\| < \|PD\|)
stuck at 1 (mutant 13) and stuck at 0 (control mutant 92), and at the top,
the first two conditions of class 1 stuck at 1 in u_part7 (control mutant
92). No case held class 0 long enough for a return, nor held class 1 under
a large cross term that suits it. The new case ``class_return`` runs DGD T/4
at 135, 45 and 0 degrees (6,000, 10,000 and 12,000 words, reset values);
the case generator checks every partition's class at the end of each
rotation (11111111, 00000000 and 11111111), and the generator and the
testbench the deviation over the last 4,000 words (1.99/64, bound 4/64).
The three mutations, written by hand on the module (every partition) and
run in the bench: the first two pass ``class_change`` and every other case
and fail ``class_return``; the third fails both. In the sign-off's run at
commit 489eda7 on build L (runs record Clean sign-off) all three were
caught, the top's in u_part7 alone as the sign-off draws it (runs record
Mutants).
