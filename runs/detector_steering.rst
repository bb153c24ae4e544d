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

Layout
------

The layouts of 4eb8dbc and a ``make signoff`` at 1dcca15 (runs record Clean
sign-off, section Steering weights) give SIGNOFF PASS for the partition
(setup +22.4 ps, hold +7.4 ps, 100% and 85% of the mutants caught) in the
frozen outline. The top fails the clock check on the hub's clock slew, as
release 1.3's clean build did, and the own checks of flat timing, layer and
clock RC and stage margins fail; each miss is listed in signoff/pending.
