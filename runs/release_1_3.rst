Release 1.3 against release 1.2
===============================

Release 1.3 lays out both levels again with the status register in the
sources, the clock estimated with vias, the trunk balanced on the extracted
layout, the top's hold repair on extracted wires, margins from this release's
layouts, spare cells and decap. The release 1.3 figures come from the clean
``make signoff SIGNOFF_FLAGS="--release --record"`` of commit 13c8a7f (runs
record Clean sign-off, section Release 1.3). The release 1.2 figures are
those of its records: the partition is release 1.1's layout, timed again at
every corner in trial build 0 (the same partition sources and flow), and the
top is release 1.1's layout with the status register ECO (clean run of
be37ab0 and runs record Flat timing). A dash marks a figure that release
1.2's records do not hold.

.. list-table:: Worst slack in ps from the sign-off command
   :header-rows: 1

   * - Level, mode, check
     - Release 1.2
     - Release 1.3
   * - Partition, func, setup at SS
     - +27.8
     - +25.4
   * - Partition, func, setup at FF
     - +89.4
     - +89.7
   * - Partition, func, hold at SS
     - +23.6
     - +20.3
   * - Partition, func, hold at FF
     - +8.1
     - +5.8
   * - Partition, shift, setup at SS
     - +5,717.8
     - +5,684.0
   * - Partition, shift, setup at FF
     - +5,837.9
     - +5,825.0
   * - Partition, shift, hold at SS and FF
     - as in func
     - as in func
   * - Top, func, setup at SS
     - +7.6
     - +8.7
   * - Top, func, setup at FF
     - -
     - +247.5
   * - Top, func, hold at SS
     - -
     - +9.4
   * - Top, func, hold at FF
     - +18.9
     - +3.7
   * - Top, shift, setup at SS
     - -
     - +292.4
   * - Top, shift, setup at FF
     - -
     - +620.3
   * - Top, shift, hold at SS and FF
     - -
     - as in func
   * - Flat timing, func, setup at SS
     - +2.1
     - -0.1
   * - Flat timing, func, setup at FF
     - +251.6
     - +216.4
   * - Flat timing, func, hold at SS
     - +24.3
     - +9.3
   * - Flat timing, func, hold at FF
     - +8.3
     - +5.9
   * - Flat timing, shift, setup at SS
     - +331.5
     - +281.8
   * - Flat timing, shift, setup at FF
     - +638.2
     - +616.0

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Core register groups, spread at SS / FF (trunk report)
     - 41.7 / 36.4 ps
     - 30.9 / 18.3 ps
   * - Tap groups after the trunk stage, SS / FF (OpenRCX)
     - no trunk stage
     - 22.7 / 23.7 ps
   * - Hold buffers, top
     - 3,887 (release 1.1)
     - 1,217
   * - Hold buffers, partition
     - 1,348
     - 1,729
   * - Placed cells, top's own / partition
     - -
     - 17,166 / 29,811
   * - Cells of both levels (sign-off count)
     - -
     - 215,424
   * - Wire length, top's own / partition
     - 253,857 / 129,605 um
     - 254,985 / 131,096 um
   * - Power, whole block / partition
     - 249.1 / 29.57 mW
     - 250.7 / 29.80 mW
   * - IR drop, top VDD / VSS
     - 1.388% / 1.622%
     - 1.391% / 1.684%
   * - IR drop, partition VDD / VSS
     - 0.398% / 0.420%
     - 0.463% / 0.333%
   * - Die, top
     - 777.816 x 130.14 um
     - 777.384 x 130.14 um
   * - Clock slew at the top's registers, worst (sign-off, TT)
     - within 60 ps
     - 172.7 ps (fails)
   * - Spare groups, partition / top
     - none
     - 20 / 30
   * - Decap, partition / top's own
     - none
     - 32.5 / 87.1 pF

The partition's release 1.2 figures at every corner come from a sign-off
slack run on trial build 0, whose partition sources and flow are release
1.1's and whose figures at SS setup and FF hold equal release 1.1's clean
run. Release 1.2's top was signed off at SS setup and FF hold only in the
records kept, so its other corners are marked with a dash. The flat timing
figures of release 1.2 are those of the runs record Flat timing.

Timing held at both levels, with the top's setup at SS 1.1 ps better and its
hold at FF 15.2 ps thinner, since hold is now repaired to a small margin on
extracted wires rather than to 30 ps before routing. Flat timing lost 2.2 ps
on the detector weight broadcast and now misses by 0.1 ps. The power rose by
1.6 mW at 250.7 mW. The static IR drop on VSS rose by 0.06 points at the top,
within its 1.9% share. The release 1.3 partition's wire length and power
include the spare groups, whose inputs are tied.
