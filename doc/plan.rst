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
k+3 and k+4, and ``det_err`` loads at k+5.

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

The SRAMs start with unknown contents. The valid bit read into stage R is
therefore forced low for the first 60 reads after the partition's reset ends,
which are exactly the reads of addresses not yet written since then. Every word
accepted after reset leaves with ``smp_out_valid`` high.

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
half-sum (X+Y)/2 and lies within 15 bits. The weighted error of the symbol is

.. code-block:: text

   u = 4 * wX * eX + 4 * wY * eY + wS * eS

with the 4-bit two's complement weights of ``det_gain``, and is zero when any
of b[2s], b[2s+1], b[2s+2] belongs to a word without valid (b[0] and b[1] take
the valid from ``ovl_in``, the others the own valid). u lies within 20 bits.
The partition adds the weighted errors of its symbols into a 22-bit sum U and
registers ``det_err = U >>> 3`` (arithmetic shift, 19 bits) with ``det_valid``
equal to stage B's own valid.

D1 holds the products, D2 the three errors eX, eY and eS of each symbol, and D3
the weighted errors u, formed with the ``det_gain`` register of the partition
pins. ``det_err`` takes the sum.

Detector weights
^^^^^^^^^^^^^^^^

The reset weights are wX = 1, wY = 0 and wS = 2 (``DET_GAIN`` = 0x201). They
are chosen from the detector gain table of the model in the section on
verification below. A plain sum of the three detectors has no gain at
half-symbol DGD when the principal states lie on X and Y, because eY = -eX and
eS = 0 there.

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

Let t be the newest word in station 0. The window sum takes the words from
t-a-L+1 to t-a, with a = floor((48-L)/2), which places the window that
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

``loop_err_valid`` is high when the fill flag is set and V = L. The fill flag is
set when every word in the window was written into the history after the last
clear, that is when at least a+L entries have been written since then. While
it is clear, the estimate register keeps its last value, so the offset holds.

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
  the sum, the valid count and the count of entries written are set to zero.
  These 16 edges cover every error formed with the old weights. The
  estimate register holds until the fill flag is set again.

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

sat6 limits to -32 to 31. All intermediate values are exact. At tau = 0 the
output equals the input lane. Each of the four components X.I, X.Q, Y.I and
Y.Q is interpolated alone, so a partition holds 16 complex interpolators. Lanes
m-1 to m+2 range over 8p-2 to 8p+9, the 12 lanes of stage R3.

Reset
-----

``rst_n`` and ``apb_presetn`` are asynchronous. Each passes a two-stage
synchronizer in the hub. The hub's core registers reset synchronously on the
synchronized core reset. A hub register copies it to every partition's
``rst_n``, and each partition registers that at its pin, so the partitions
leave reset two edges after the hub. Resets are synchronous everywhere else,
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
