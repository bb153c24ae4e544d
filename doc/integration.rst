Integration notes
=================

The tracker is delivered as one hard macro, ``tracker``, a strip of
777.816 x 130.14 um that holds eight hardened ``tracker_part`` partitions in
one row (``u_part0`` to ``u_part7`` from left to right) with the hub at the
left end. It sits between the dispersion compensator, which drives
``smp_in_*`` along its upper edge, and the polarization equalizer, which takes
``smp_out_*`` along its lower edge. The ports, registers and reset behaviour
are specified in the Tracker interface document.

Release 1.2 ships the partition of release 1.1 and release 1.1's top with
one ECO, which adds the read-only STATUS register (Registers). The ECO adds
26 cells beside the APB response registers of the hub and routes 85 nets
again; no other cell moved and the clock tree is untouched (runs record
Status register ECO). Both levels pass the sign-off command, the top as
changed by the ECO, and flat timing across the hierarchy passes in both
modes at SS and FF (runs records Clean sign-off and Flat timing).

The figures of the views, the clock trunk and the scan chains below come
from hand-off run 7, which holds the changed top and the partition of
release 1.1 (runs record Hand-off views). ``make integration-figures``
derives them from the hand-off files and from the trunk report of the same
layouts, and a copy of its output is kept with these notes. Against release
1.1 only the APB ports' timing moved (Port budgets).

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``
from its routed database, and ``build/handoff/manifest.json`` with the commit
and a sha256 of every file. ``make handoff-check`` compares each timing view
with flat timing and each LEF with its GDS.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Merged layout of the level. The top contains the partitions' layout.
   * - ``LEVEL.lef``
     - Abstract: outline, pins with their shapes and layers, every layer in use blocked over the whole die.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), written from the routed database with extracted wires, one corner a session, without port drivers.
   * - ``LEVEL.v``
     - Netlist without taps, fill and decaps.
   * - ``LEVEL_physical.v``
     - Netlist of every instance, with supply connections.
   * - ``LEVEL.spef``
     - Extracted parasitics, valid at every corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, written against the routed layout. The functional mode holds ``scan_en`` at 0.
   * - ``LEVEL_scan.json``
     - Scan chains: ports, clock, shift period, length, cell order and the polarity of each cell.

The top's netlist and SPEF cover the top's own cells, with each partition as
an instance of ``tracker_part``. Flat analysis reads the partition's netlist
once and its SPEF once for each instance (``read_spef -path u_partN``).

The kit's extraction rules hold a single model, so one SPEF serves SS, TT and
FF. It is the router's extraction, which reads 11% more capacitance than
sign-off's OpenRCX on the partition and 6% more on the top (runs record
Layer RC tables).

A timing view counts each port from an ideal edge at its clock pin. Its setup
and hold checks include the block's derates (5% on cells and nets, 10% on the
SRAM), and its delay arcs include none, so the reading level must apply its
own. The views carry no clock uncertainty. The constraints' exceptions on the
reset inputs and on ``scan_en`` into the APB registers are left out of the
views (Resets).

Outline and pins
----------------

The die is 777.816 x 130.14 um with its origin at the lower left corner. The
partitions stand at x = 30.24 um plus 93.312 um for each index, 10.8 um above
the lower edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
   * - upper
     - ``smp_in_data[0]`` to ``smp_in_data[1535]`` from left to right (x = 31.968 to 771.12 um), each above the partition pin that it feeds, and ``smp_in_valid`` at x = 401.328 um between lanes 31 and 32
     - M5
   * - lower
     - ``smp_out_data[0]`` to ``smp_out_data[1535]`` from left to right (x = 31.488 to 770.736 um), and ``smp_out_valid`` at x = 401.328 um
     - M5
   * - left, y = 1.2 to 10.2 um
     - from the bottom: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``[17]``, ``scan_out[0]`` to ``[17]``
     - M4
   * - left, y = 11.4 to 128.5 um
     - from the bottom: ``apb_paddr[7:0]``, ``apb_pclk``, ``apb_penable``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_presetn``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[31:0]``, ``apb_pwrite``, ``loop_err[15:0]``, ``loop_err_valid``, each bus from bit 0 up
     - M4
   * - right
     - none
     -

The exact pin shapes are those of ``tracker.lef`` (hand-off run 7, 3,209
signal pins). Every sample input and output has its own port buffer within a
few microns of its pin. The port buffer of each sample data input is an
``HB4xp67_ASAP7_75t_R`` delay cell instead of a BUFx2. It delays the data on
its way into the partitions, for hold margin at the partitions' registers,
and the port figures under Port budgets include it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period, ``func``
     - Period, ``shift``
     - Register arrival at SS
     - At TT
     - At FF
   * - ``clk``
     - ``core_clk``
     - 925.9 ps
     - 10 ns
     - 483.5 to 570.2 ps
     - 397.0 to 462.9 ps
     - 342.1 to 400.3 ps
   * - ``apb_pclk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - 55.9 to 145.0 ps
     - 43.6 to 106.3 ps
     - 36.6 to 84.5 ps

A register arrival is the clock path from a rising edge at the port to the
clock pin of a flop or SRAM, and the table gives the shortest and the longest
over every register of the block, partitions included. They were timed on the
hand-off files read flat: both netlists, the top's SPEF and the partition's
SPEF once for each copy, the functional constraints and one corner's Liberty
a session. The edge is ideal (0 ps slew, without the constraints' port
driver) and the derates are left out, as in the views' delay arcs. The top's
views give the same range in their clock tree paths, within 0.1 ps. The two
clocks are asynchronous. Every crossing between them is synchronized inside
the block and bounded to one core period (Timing budgets, section
Crossings), so the chip needs no relation between them. The SS view gives a
minimum period of 923.7 ps for ``clk``.

``clk`` reaches the registers through a trunk of buffers along the horizontal
channel. The hub has a branch of its own, and every tap other than the
partitions' gets delay stages until its registers reach the partitions' mean
arrival, so that every core register group of both levels sits at one
insertion delay (Chenango-TR block plan, section Clocks, scan and clock
gating). On the layouts of hand-off run 7, the top's trunk report
(``make trunk-tracker``, on the router's own extraction) puts the mean
arrivals of the core register groups within 41.7 ps of each other at SS and
36.4 ps at FF, with partitions 4 to 7 about 10 ps at SS and 8 ps at FF before
partitions 0 to 3. The report times the clock from the constraints' BUFx2
driver and with their derates, so its arrivals stand above those of the
table.

Port budgets
------------

The top-level budgets are the locked limits of the specification, and their
derivation is given in the Timing budgets document. A budget is the delay
that the logic outside the block may take, counted from the mean clock
arrival at the block's registers, so the chip must balance its own clock to
that arrival and not to the ``clk`` pin. The minimum delay is 0 on every
port, which means that an input must hold until the mean register arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
     - Driver or load assumed
   * - ``smp_in_*``, ``smp_out_*``
     - ``core_clk``
     - 370 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``loop_err``, ``loop_err_valid``
     - ``core_clk``
     - 500 ps, across the die to the clock loop
     - 10 fF
   * - ``apb_*``
     - ``apb_clk``
     - 4.5 ns
     - BUFx2_ASAP7_75t_R, 4 fF
   * - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``core_clk``
     - 370.4 ps (40%)
     - BUFx2_ASAP7_75t_R, 4 fF
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``apb_clk``
     - 4 ns (40%)
     - BUFx2_ASAP7_75t_R, 4 fF

In ``shift`` every port has 4 ns against the clock of its own domain.

Counted from the ``clk`` or ``apb_pclk`` pin, the top's views give the
figures below for the worst port of each group, at 0 ps input slew and 4 fF
of external load (hand-off run 7). An output arc is read at 4 fF plus the
pin's own capacitance, which holds the block's wire to the pin, as a timer
reading the view does. Flat timing of the same layouts agrees within 2 ps.
A negative setup allows the data to arrive after the edge at the pin. APB
inputs leave out ``apb_presetn``, whose checks are described under Resets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Latest output at SS
     - Earliest output at FF
   * - ``smp_in_data``
     - -205.1 ps
     - 314.2 ps
     -
     -
   * - ``smp_in_valid``
     - -181.5 ps
     - 309.3 ps
     -
     -
   * - ``smp_out_data``
     -
     -
     - 784.3 ps
     - 434.3 ps
   * - ``smp_out_valid``
     -
     -
     - 756.1 ps
     - 457.3 ps
   * - ``loop_err``, ``loop_err_valid``
     -
     -
     - 712.9 ps
     - 436.5 ps
   * - APB inputs
     - 615.2 ps
     - 30.2 ps
     -
     -
   * - APB outputs
     -
     -
     - 280.2 ps
     - 119.6 ps

The status register ECO of release 1.2 moved the APB inputs. Their
address and write data buffers also drive the new cells, so the worst setup
of the APB inputs rose from 517.7 to 615.2 ps at SS, with ``apb_pwdata`` up
to 145.1 ps later on single ports and ``apb_paddr`` up to 101.1 ps, and the
views' minimum period of ``apb_pclk`` from 840.4 to 894.4 ps. These stay far
inside the 4.5 ns budget. The other ports moved by less than 0.5 ps.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB registers. Both are
active low and asynchronous at the port, and each passes a two-stage
synchronizer in the hub. Every register behind them resets synchronously, so
the clock of the domain must run while its reset is low. ``rst_n`` must stay
low for at least four edges of ``clk`` and ``apb_presetn`` for at least three
edges of ``apb_pclk``, in operation as at power-up. At power-up:

1. Start both clocks and hold both resets low.
2. Keep ``rst_n`` low until ``apb_presetn`` has been low for its three edges,
   so that the core never samples an unreset request.
3. After ``apb_presetn`` rises, the first transfer can start. One whose setup
   phase is in progress at the second edge is answered at the third.
4. After ``rst_n`` rises, the first word that the block accepts is the one
   sampled at the fifth edge of ``clk``. ``loop_err_valid`` rises once the
   window has filled.

Either domain can be reset alone, in operation, and the behaviour is given in
the Tracker interface document, section Resets. The views show ordinary setup
and hold checks of ``rst_n`` against ``clk`` and of ``apb_presetn`` against
``apb_pclk``, which are stricter than the block needs. Each reset input only
has to reach the first stage of its synchronizer within one core period, and
the chip can time it as asynchronous.

Registers
---------

The APB3 slave has 8-bit byte addresses and 32-bit data. The full
description is in the Tracker interface document, section Registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Use
   * - 0x00
     - CTRL
     - 0
     - Bypass forces the offset to zero. A write commits the whole set.
   * - 0x04
     - WINDOW
     - 48
     - Window length, 1 to 48
   * - 0x08
     - GAIN
     - 0x00959
     - Gain from the window sum to the offset
   * - 0x0C
     - DET_GAIN
     - 0x522
     - Scales of the X, Y and sum detectors
   * - 0x10
     - STATUS
     - 1
     - Read only, from release 1.2. SET_BUSY (bit 0) is 1 while a set is due
       or in flight; a write is answered with ``apb_pslverr``.

Writes to WINDOW, GAIN and DET_GAIN take effect only when CTRL is written.
After the CTRL write, software reads STATUS until SET_BUSY reads 0; the
core then runs that set. For up to two edges of ``apb_pclk`` after a core
reset begins, SET_BUSY can still read 0 while the core already runs the
reset set (Tracker interface, section Set status).
The reset values track jitter up to DGD T/2 under any linear polarization
rotation, for symbols of about 13 LSB, except near the points given under
Known limits. The steering weights hold under an offset that lasts, so
``loop_err`` keeps its slope against slow offsets and jitter slower than the
weights' time constant of 1,024 words is reduced as faster jitter is. Held
at the lock point, the offset moves only with the steps of the weights and
with a partition's change of class (Known limits). The reset GAIN corrects about 1.2 of a constant offset at DGD 0
on a signal whose samples do not sit on the rounding grid.
GAIN scales with the inverse square of the signal level and with 1/L, and
must be set again with every change of WINDOW or DET_GAIN.

Scan
----

Scan is full, with 18 chains. Chains 2p and 2p+1 run through partition p,
chain 16 through the hub's core registers and chain 17 through its APB
registers. Every clock gate passes the clock while ``scan_en`` is high. To
shift, ``scan_en`` is held at 1 and both clocks run at 10 ns. A chain takes
``scan_in`` at each rising edge of its clock, and a bit appears at
``scan_out`` after as many edges as the chain has cells, inverted where the
chain is inverting, because the kit's scan flop has only an inverted output.
The resets may stay low while shifting. ``scan_out`` is held at 0 while
``scan_en`` is 0. ``tracker_scan.json`` gives each chain's cells in shift
order and the polarity of the value that each one holds.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Cells
     - At ``scan_out``
   * - 0 to 15, two through each partition
     - ``clk``
     - 2,090 each
     - true
   * - 16, hub core registers
     - ``clk``
     - 2,813
     - inverted
   * - 17, hub APB registers
     - ``apb_pclk``
     - 158
     - true

The lengths are those of hand-off run 7, 36,411 cells in all.

Power
-----

The block has one supply, VDD and VSS, at 0.63 V (SS), 0.70 V (TT) and
0.77 V (FF). The top carries M8 horizontal and M9 vertical straps of 2.0 um
on a 10 um pitch for each rail, with the M9 straps of VDD at x = 5 + 10k um
and those of VSS at x = 10k um. These M9 straps are the supply pins of
``tracker.lef``. Supply enters at bumps, each a pad of 16 um over an M9 strap
of its rail. The VDD bumps stand at x = 25 + 50k um and y = 22, 72 and
122 um (48 bumps), the VSS bumps at x = 50 + 50k um and y = 47 and 97 um
(30 bumps). Fewer or smaller bumps raise the top's drop.

The static drop limit of 2.5% per rail is shared as 0.6% inside each
partition and 1.9% at the top, since the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT
     - Drop on VDD
     - Drop on VSS
     - Limit
     - Run
   * - partition
     - 29.57 mW
     - 0.398%
     - 0.420%
     - 0.6%
     - clean run of 887ebc6 (runs record Clean sign-off)
   * - top, whole block
     - 249.1 mW
     - 1.388%
     - 1.622%
     - 1.9%
     - clean run of 34ae8f5 (runs record Clean sign-off)


Each SRAM counts at 2.0 mW, an estimate, because the SRAM has only a typical
view with placeholder energies. Power is taken on the workload run of the
testbench.

Known limits
------------

With a phase of 90 degrees between the principal states and a linear
rotation of 45 degrees, X, Y and (X+Y)/2 see the same mixture of the two
states, and the gain is cos(pi DGD/T) of nominal: 0.37 at 3T/8, below 0.25
from 7T/16 at 40 to 50 and 130 to 140 degrees, and 0.03 at T/2. The jitter
is not tracked there. The requirements fix the detector set, and no
weighting of these three detectors removes the limit (Chenango-TR block
plan, section Detector weights, and Design review, DR-14).

The tracker samples where ``loop_err`` crosses zero falling. With DGD the
two states' optima lie apart. Where X and Y each carry one state (rotations
of 0 and 90 degrees), the partitions follow the state that leads, and the
lock point lies at or near its optimum (at DGD T/4 at the optimum, at 5T/16
0.024 symbol from it). At other rotations it lies between the line of X + Y
and the optimum of the state that the partitions follow. The steering
weights turn over with the sampling phase, so the response repeats every
half symbol and there are two lock points a symbol. They turn over midway
between two lock points, so a constant offset, or a jitter peak, of up to
nearly a quarter symbol (half a sample) on either side of the lock point is
corrected towards it, at every DGD and rotation and in either class.

Each partition picks the state it follows (its class) from the sum
detector's cross term, and changes it only after the lines have called for
the other state in 256 frames (4,096 edges) in a row. It returns to the
state that leads once the cross term has stayed below half the difference
term for as long, so at rotations of 0 and 90 degrees every partition
follows the state that leads, whatever the input did before. After a reset
or a change of polarization the offset can therefore step once per
partition several thousand words later. Where the call is marginal (about
18 and 72 degrees at phase 0, and 30 to 60 degrees near 3T/8), the
partitions change at different times, and the offset moves in up to eight
steps over many thousand words (10.5/64 sample from its mean in a model run
at 5T/16 and 20 degrees, with partitions still changing after 26,000
words). The lock points of the two classes lie up to 0.42 sample apart
there, and until every partition has changed, an offset held on one side
of the lock point that the lines call for can be moved away from it
(Chenango-TR block plan, section Detector weights).

The 32 SRAMs (``fakeregfile_64x64``) have no layout in the kit. Their cells
are empty in the GDS, and the chip must supply their layout. Their timing
view is typical only and carries a 10% derate.

The timing views count the wire inside the block in each output pin's
capacitance, which the reading timer adds to the external load. Read so,
every arc of both levels agrees with flat timing within 5 ps at SS, TT and
FF: setup and hold within 0.28 ps, delay arcs to outputs within 0.37 ps at
the partition and 3.02 ps at the top (hand-off run 7, runs record Hand-off
views).

Layout of the steering in the frame of the common line
------------------------------------------------------

Main holds a layout of both levels with the detectors' steering in the frame
of the common line, turned over at the weighted tone (Chenango-TR block
plan, section Timing tone and steering), which is not released. Its layouts
come from a clean ``make signoff`` of commit 4ab517d, whose flow, tables and
margins main holds, and were handed off from the same build folder as
hand-off run 13 (``make handoff handoff-check``): the LEF of each level
matches its GDS, and every arc of the timing views agrees with flat timing
within 0.61 ps in the partition and 3.81 ps at the top at SS, TT and FF.
``make integration-figures`` did not write figures for these layouts: the
trunk report's extraction at SS differs from the hand-off SPEF in one
segment of one net by more than its 1% (runs record Hand-off views, run 13).
The port timing and clock figures below are therefore those of the layouts
before the turn-over at the weighted tone (commit b121a96, hand-off run 12),
which have the same top RTL and outline; the copy kept with these notes
stays that of release 1.2.

The partition keeps release 1.2's outline of 88.992 x 117.18 um, and the
top's outline is 777.384 x 130.14 um, one placement grid step of 0.432 um
narrower than release 1.2's, because the netlist with the status register in
the sources gives a hub of 28.728 um. The pins keep their edges, order and
layers (3,209 signal pins). The 18 scan chains hold 39,011 cells; each
partition's two chains hold 2,252 and 2,253 cells, and the first leaves its
``scan_out`` inverted, as does the top's own core chain (chain 16, 2,813
cells); the APB chain (158 cells) is not inverted.

The registers' clock arrivals moved with the new partition, and the port
timing with them:

.. list-table:: Top's views, worst port of each group, release 1.2 and the steering in the frame of the common line (hand-off runs 7 and 12)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Latest output at SS
     - Earliest output at FF
   * - ``smp_in_data``
     - -205.1, -214.5 ps
     - 314.2, 323.9 ps
     -
     -
   * - ``smp_in_valid``
     - -181.5, -212.8 ps
     - 309.3, 347.3 ps
     -
     -
   * - ``smp_out_data``
     -
     -
     - 784.3, 835.5 ps
     - 434.3, 449.6 ps
   * - ``smp_out_valid``
     -
     -
     - 756.1, 816.4 ps
     - 457.3, 488.1 ps
   * - ``loop_err``, ``loop_err_valid``
     -
     -
     - 712.9, 741.7 ps
     - 436.5, 459.8 ps
   * - APB inputs
     - 615.2, 669.4 ps
     - 30.2, 41.2 ps
     -
     -
   * - APB outputs
     -
     -
     - 280.2, 252.6 ps
     - 119.6, 99.9 ps

Every port meets its budget in sign-off, whose budgets count from the
layout's own mean register arrival. Counted from the pins, as a neighbour
reads the views, the sample outputs leave up to 60 ps later at SS and the
sample inputs may arrive up to 31 ps later than in release 1.2, and the hold
needs at FF rose by up to 38 ps on the sample inputs and by 11 ps on the APB
inputs. The register arrivals of ``clk`` span 522.0 to 599.4 ps at SS
(483.5 to 570.2 ps in release 1.2) and those of ``apb_pclk`` 49.8 to
147.9 ps (56.1 to 145.2 ps). The views' minimum period of ``clk`` is
896.9 ps at SS (923.7 ps), within the period of 925.9 ps, and that of
``apb_pclk`` 600.2 ps (894.4 ps). On main's layouts (build L) the trunk
report on the finished top puts the core register groups within 25.9 ps at
SS and 17.1 ps at FF.

Metal-only changes can use the spare groups of both levels: 20 in each
partition and 30 at the top, in the hub and along the horizontal channel,
each an INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, two SDFHx1 and an
SDFHx2 on a TIELOx1, named ``spare_N_*`` (runs record Spare cells and decap).
``doc/spare_cells_tracker_part.txt`` and ``doc/spare_cells_tracker.txt`` list
every spare cell with its master, place, orientation and the centre of its
group, on the finished layouts of hand-off run 13 (written by ``make
spare-lists``). Every logic cell of the partition lies within 16.85 um of a
group, and every one of the top outside the port band and the vertical
channels within 17.21 um. The cells in the vertical channels between the
partitions mostly have no group within 20 um (771 of 794). A spare flop that
is put to use must be stitched into a scan chain.

Open items
----------

Both levels of these layouts give SIGNOFF PASS. The project's own targets
that they miss are listed, with their figures, in ``signoff/pending``:

* The partition's frozen core starts at 58.5% utilization against the 53%
  target, because the steering takes about 430 um2 more than the netlist
  that set the outline, and the core holds the die area goal.
* The core register groups of the top lie within 18.8 ps at SS and 22.9 ps
  at FF in the trunk stage, against 15 ps.
* The estimate of the top's M7 reads -3.2% in capacitance against OpenRCX
  with a standard error of 1.5% on 96 nets, too loose to judge within 5%,
  and that of the top trunk's clock nets -5.2%. The top signs off on its
  own extraction with +7.4 ps of setup.
* The cells in the vertical channels between the partitions lie beyond
  20 um of a spare group.
