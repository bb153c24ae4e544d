Integration notes
=================

The tracker is delivered as one hard macro, ``tracker``, a strip of
777.816 x 130.14 um that holds eight hardened ``tracker_part`` partitions. It
sits between the dispersion compensator, which drives ``smp_in_*`` along its
upper edge, and the polarization equalizer, which takes ``smp_out_*`` along its
lower edge. The ports, registers and reset behaviour are given in the Tracker
interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - State
   * - Netlist of each level
     - build/LEVEL/synth.v, later final.v
     - synthesized and placed, not routed
   * - Partition abstract
     - build/tracker_part/tracker_part.lef, tracker_part_{slow,typical,fast}.lib
     - written from the placed partition
   * - Constraints
     - constraints/tracker.func.sdc, constraints/tracker.shift.sdc
     - final for both modes
   * - GDS, SPEF, top-level LEF and Liberty
     - build/tracker/final.*
     - not built yet

Clocks and resets
-----------------

``clk`` is 925.9 ps and ``apb_pclk`` 10 ns, asynchronous to each other. Both
enter on the left edge. The top's clock tree runs along the horizontal
channel to each partition's clock pin. Each reset input is asynchronous and
passes a two-stage synchronizer inside the block. ``rst_n`` must stay low for
at least four ``apb_pclk`` periods, and at power-up until ``apb_presetn`` has
been low for three ``apb_pclk`` edges.

Budgets at the ports
--------------------

The sample buses are budgeted at 370 ps on both sides, ``loop_err`` at
500 ps across the die to the clock loop, and APB at 4.5 ns. Every budget counts
from the mean clock arrival at the block's registers, so the integrating
level must balance its own clock to that arrival. The Timing budgets document
gives every port.

Power
-----

The block is fed at bumps on a 50 um grid for each rail, staggered by 25 um,
each a pad of about 16 um over an M9 strap of its rail. Sign-off measured
248.3 mW at TT on the workload run, with each SRAM counted at 2.0 mW (an
estimate, since the SRAM has only a typical view with placeholder energies).
The static drop allowed inside the block is 2.5% per rail, shared as 0.6% in
each partition and 1.9% at the top, and sign-off measured at most 0.42% and
1.85%. Bumps smaller than 16 um, or fewer of them, raise the top's share.

Test
----

Scan is full, with 18 chains (``scan_in[17:0]``, ``scan_out[17:0]``,
``scan_en``), shifted at 10 ns. Chains 2p and 2p+1 run through partition p,
chain 16 through the top's core registers and chain 17 through its APB
registers. Chains invert, because the kit's scan flop has only an inverted
output. ``scan_out`` is held low while ``scan_en`` is low.

Software
--------

After reset the block runs with WINDOW = 48, GAIN = 0x00959 and
DET_GAIN = 0x522, which track jitter at DGD up to T/2 under any linear
polarization rotation for symbols of about 13 LSB. Near DGD T/2 with a phase
of 90 degrees between the principal states and a rotation near 45 degrees, no
detector has gain and the jitter is not tracked (Chenango-TR block plan,
Detector weights). GAIN scales with the inverse square of the signal level and with
1/L, and must be set with every change of WINDOW or DET_GAIN. Settings take
effect only when CTRL is written, and the whole set is applied at once.
