Stage margins
=============

A stage margin is the slack that repair keeps in hand at placement, at the
clock tree and on global routes, so that what the stage sees as met is still
met in extracted sign-off timing. Each margin is the 95th percentile of the
endpoint slack shift from that stage to sign-off, rounded up to a whole ps and
never below zero. The shift is the stage's slack minus the sign-off slack of
the same endpoint, so a positive shift means the stage was optimistic.

``flow/stage_margins.tcl`` times one stage per session. Placement is
``4_place.odb`` with placement parasitics and ideal clocks. The clock tree is
``5_cts.odb`` with placement parasitics, the clock estimated on M5 and the
port budgets read again behind the tree, as the clock tree step does. Global
routing is ``5_cts.odb`` routed again by ``global_route`` with the same layer
ranges as the route step, then ``estimate_parasitics -global_routing``.
Sign-off is ``final.odb`` with the OpenRCX parasitics of Layer RC tables.
Every stage is timed with the level's own layer RC table. Setup is taken at
the slow corner with ``scan_en`` low, and hold at the fast corner with
``scan_en`` free, as in the top's final reports. ``flow/stage_margins.py``
takes the worst slack of each endpoint over the path groups, compares the
endpoints that exist at both the stage and sign-off, and fails when fewer than
1,000 are in common or a report line cannot be read.

``make stage-margins`` checks that ``flow/stage_margin_values.tcl`` holds at
least the measured margin for every level, stage and check, and
``make stage-margins-table`` writes the file from the measurement.

Runs
----

Run 1 used the partition of commit 374cdea (strip budgets of 700 ps in and
730 ps out) and the top of commit 3f2a2b2, both built with the platform's RC
table. Run 2 rebuilt both levels from the sources of commit 3f2a2b2 with the
level's own RC tables (runs record Layer RC tables). Both runs were timed with
the committed tables, and each margin is the larger of the two runs
(``MARGIN_KEEP``). The partition has 8,651 setup and 12,676 hold endpoints,
and the top 10,011 and 12,928.

.. list-table:: Endpoint slack shift in ps, stage minus sign-off
   :header-rows: 1

   * - Level
     - Stage
     - Check
     - Median, run 1
     - 95th percentile, run 1
     - Median, run 2
     - 95th percentile, run 2
     - Margin
   * - partition
     - placement
     - setup
     - 6.4
     - 54.9
     - 6.6
     - 72.6
     - 73
   * - partition
     - clock tree
     - setup
     - 0.1
     - 9.9
     - -0.2
     - 22.0
     - 23
   * - partition
     - global route
     - setup
     - -0.4
     - 14.7
     - -0.3
     - 23.3
     - 24
   * - partition
     - placement
     - hold
     - 5.9
     - 27.8
     - 7.7
     - 27.8
     - 28
   * - partition
     - clock tree
     - hold
     - 0.2
     - 4.2
     - -0.7
     - 2.4
     - 5
   * - partition
     - global route
     - hold
     - -0.2
     - 2.6
     - -1.0
     - 1.8
     - 3
   * - top
     - placement
     - setup
     - 35.5
     - 148.7
     - 24.4
     - 158.0
     - 159
   * - top
     - clock tree
     - setup
     - -0.5
     - 74.3
     - -0.8
     - 24.0
     - 75
   * - top
     - global route
     - setup
     - 1.3
     - 69.1
     - 1.5
     - 18.4
     - 70
   * - top
     - placement
     - hold
     - 31.3
     - 88.8
     - 32.5
     - 92.3
     - 93
   * - top
     - clock tree
     - hold
     - 1.0
     - 13.6
     - 2.0
     - 21.9
     - 22
   * - top
     - global route
     - hold
     - -0.1
     - 11.7
     - 0.1
     - 15.6
     - 16

Sign-off worst slack was 8.2 ps setup and 5.5 ps hold in the partition of run
1 and 11.2 ps and 6.7 ps in run 2. At the top it was 10.0 ps and 4.2 ps in run
1, and 8.8 ps setup and -6.2 ps hold in run 2, where 229 ``smp_out_data``
outputs miss hold on OpenRCX parasitics while the router's own extraction gave
them +4.48 ps.

The shift holds all that happens after the stage, not only the error of its
wire estimate. In run 1 the upper 5% of the partition's setup shift at
placement lies mostly in the delay line and the input stage (353 of 433
endpoints), whose clock arrival is only known after the tree. On global
routes it lies mostly in the input stage (301 of 433), whose paths are padded
for hold later in the route step. At the top it lies at ``smp_out_data``
(342 of 501 after the tree, 475 of 501 on global routes). On those paths the
trunk nets of the clock carry 1.4 to 1.7 times the capacitance in sign-off
that the estimate gave them (``clk_trunk_leg1`` 18.7 against 31.0 fF), so the
launching partition's clock arrives about 80 ps later, and hold buffers added
in the route step lengthen the data path. In run 2 the same groups come first, with
the partition's lanes (``g_lane``) and the hub added.

With the margins that the repair steps use today (no setup margin, hold 4 ps
in the partition and 6 ps at the top) the check fails on 11 of the 12 counts
and exits 1:

.. code-block:: text

   stage_margins: FAIL tracker_part,cts,hold: 4 ps kept, the shift needs 5 ps
   stage_margins: FAIL tracker,cts,setup: 0 ps kept, the shift needs 75 ps
   stage_margins: FAIL tracker,global_route,hold: 6 ps kept, the shift needs 16 ps

Only the partition's hold on global routes (3 ps against 4 ps kept) is met.

Runs 3 and 4: the margins in the repair steps
---------------------------------------------

From commit 2234f10 every repair step keeps its stage's margin (Chenango-TR
block plan, section Flow bring-up). Run 3 measured the first build with them
(commit 11297dd) and run 4 the next (commit 74abc8a, built with the margins
that run 3 raised). ``make stage-margins-table`` keeps the largest value ever
measured, and writes the percentiles of every shift distribution to
``build/stage_margins/shift.csv``; the CSV of run 4 is committed as
``runs/stage_margins_shift.csv``.

.. list-table:: 95th percentile of the shift in ps, and the margin kept after the run
   :header-rows: 1

   * - Level
     - Stage
     - Check
     - Run 3
     - Run 4
     - Margin
   * - partition
     - placement
     - setup
     - 64.7
     - 69.7
     - 73
   * - partition
     - clock tree
     - setup
     - 35.2
     - 22.6
     - 36
   * - partition
     - global route
     - setup
     - 34.5
     - 22.2
     - 35
   * - partition
     - placement
     - hold
     - 30.4
     - 36.8
     - 37
   * - partition
     - clock tree
     - hold
     - 7.0
     - 7.4
     - 8
   * - partition
     - global route
     - hold
     - 3.3
     - 5.9
     - 6
   * - top
     - placement
     - setup
     - 101.5
     - 96.7
     - 159
   * - top
     - clock tree
     - setup
     - 26.1
     - 23.1
     - 75
   * - top
     - global route
     - setup
     - 17.1
     - 13.7
     - 70
   * - top
     - placement
     - hold
     - 80.2
     - 86.9
     - 93
   * - top
     - clock tree
     - hold
     - 23.7
     - 29.7
     - 30
   * - top
     - global route
     - hold
     - 14.5
     - 7.3
     - 16

Run 3 exceeded six margins (the partition's setup at the tree and on global
routes, its three hold margins, and the top's hold at the tree), and run 4
exceeded four of the hold margins again, each by 1 to 6 ps: more hold repair
with a larger margin moved the shift up with it. Each was raised and both
levels are built again with them for the sign-off runs, on which
``make signoff`` measures the shift once more.

Run 5: the layouts of the sign-off runs
---------------------------------------

On the layouts of commit 887ebc6 every committed margin covers the 95th
percentile of its shift (``make stage-margins``), and
``runs/stage_margins_shift.csv`` now holds the percentiles of this run
(generated by flow/stage_margins.py).

.. list-table:: 95th percentile of the shift in ps, run 5, against the margin kept
   :header-rows: 1

   * - Stage
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
   * - placement
     - 70.1 (73)
     - 36.3 (37)
     - 92.8 (159)
     - 82.7 (93)
   * - clock tree
     - 21.3 (36)
     - 7.9 (8)
     - 15.6 (75)
     - 21.4 (30)
   * - global route
     - 20.0 (35)
     - 5.5 (6)
     - 11.1 (70)
     - 9.5 (16)

Run 6: the layouts of c1a129e
-----------------------------

The clean ``make signoff`` of commit d5afc89 measured the shift again on the
layouts of c1a129e, whose top has the denser M7 pairs. Every margin covers
its 95th percentile but the top's placement hold margin, which has no step
that uses it. ``runs/stage_margins_shift.csv`` holds the percentiles of this
run (generated by flow/stage_margins.py).

.. code-block:: text

   stage_margins: FAIL tracker,place,hold: 93 ps kept, the shift needs 99 ps

.. list-table:: 95th percentile of the shift in ps, run 6, against the margin kept
   :header-rows: 1

   * - Stage
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
   * - placement
     - 70.1 (73)
     - 36.3 (37)
     - 110.5 (159)
     - 98.1 (93)
   * - clock tree
     - 21.3 (36)
     - 7.9 (8)
     - 14.3 (75)
     - 18.0 (30)
   * - global route
     - 20.0 (35)
     - 5.5 (6)
     - 21.0 (70)
     - 11.6 (16)

The partition's figures are those of run 5, since its layout is the same.
The top's placement shifts rose with the grid (setup 92.8 to 110.5 ps, hold
82.7 to 98.1 ps). Raising the placement hold margin to 99 ps changes no step
of the build, but the margins file is an input of every stage of both
levels, so the levels are rebuilt with it.

Run 7: the placement hold margin raised
---------------------------------------

The top's placement hold margin was raised to the 99 ps of run 6 by the
generator (``flow/stage_margins.py --write`` on the measurement of run 6,
which keeps every larger margin; commit 1e7608e). The clean ``make signoff``
of that commit rebuilt both levels, whose databases came out byte-equal to
those of run 6, and measured the shift again: the percentiles are those of
run 6, and every committed margin covers its 95th percentile
(``stage_margins: every margin covers the 95th percentile of its slack
shift``). ``runs/stage_margins_shift.csv`` is unchanged.

Run 8: the top with spaced channel nets
---------------------------------------

The top of commit 34ae8f5 routes its long channel nets at twice the spacing
and carries a table fitted to such a layout (runs record Layer RC tables,
run 7). The shift was measured on trial build D and again by the clean
``make signoff`` of that commit, whose top is byte-equal to D, with the same
figures. The partition is that of run 6. Every committed margin covers its
95th percentile, and ``runs/stage_margins_shift.csv`` now holds the
percentiles of this run (generated by flow/stage_margins.py):

.. list-table:: 95th percentile of the top's shift in ps, run 8, against the margin kept
   :header-rows: 1

   * - Stage
     - Top setup
     - Top hold
   * - placement
     - 101.4 (159)
     - 78.7 (99)
   * - clock tree
     - 31.1 (75)
     - 16.5 (30)
   * - global route
     - 31.2 (70)
     - 6.3 (16)

Against run 6 the clock tree and global route setup shifts rose (14.3 to
31.1 ps and 21.0 to 31.2 ps), and the placement shifts fell (setup 110.5 to
101.4 ps, hold 98.1 to 78.7 ps); which paths moved was not read.


Release 1.3: margins from this release's layouts
-------------------------------------------------

The margin table no longer keeps the largest of every measurement.
``flow/stage_margins.py --write`` now takes the largest 95th percentile over
the layouts given to it, and release 1.3 gave it only its own layouts: trial
build A (the first layouts of the release 1.3 flow, without spares and the
trunk stage), whose margins built trial build B, and then A and B together,
whose margins built the clean build of commit 13c8a7f. ``make
stage-margins`` on that clean build fails: eight of the twelve margins fall short of the clean build's shift, by 1 to 10 ps.
``runs/stage_margins_shift.csv`` now holds the percentiles of the clean build
(generated by flow/stage_margins.py); release 1.1's are those of run 8.

.. list-table:: Margin kept in release 1.3 beside the 95th percentile of the shift in ps
   :header-rows: 1

   * - Level, stage, check
     - Release 1.1 margin
     - Release 1.1 shift (run 8)
     - Release 1.3 margin
     - Release 1.3 shift (clean build)
   * - Partition, placement, setup
     - 73
     - 70.1
     - 85
     - 84.7
   * - Partition, clock tree, setup
     - 36
     - 21.3
     - 18
     - 14.8
   * - Partition, global route, setup
     - 35
     - 20.0
     - 14
     - 15.7 (short)
   * - Partition, placement, hold
     - 37
     - 36.3
     - 36 (not used)
     - 41.7 (short)
   * - Partition, clock tree, hold
     - 8
     - 7.9
     - 4
     - 6.8 (short)
   * - Partition, global route, hold
     - 6
     - 5.5
     - 4
     - 7.5 (short)
   * - Top, placement, setup
     - 159
     - 101.4
     - 163
     - 171.1 (short)
   * - Top, clock tree, setup
     - 75
     - 31.1
     - 120
     - 120.2 (short)
   * - Top, global route, setup
     - 70
     - 31.2
     - 44
     - 53.4 (short)
   * - Top, placement, hold
     - 99
     - 78.7
     - 99 (not used)
     - 102.4 (short)
   * - Top, clock tree, hold
     - 30
     - 16.5
     - 46 (not used)
     - 34.5
   * - Top, global route, hold
     - 16
     - 6.3
     - 13 (not used)
     - 6.4

The margins moved a long way from release 1.1's with the new layouts: the
partition's tree setup and global-route margins fell from 36 and 35 ps to 18
and 14 ps, and the top's tree setup margin rose from 75 to 120 ps. On trial
build A the endpoints with the largest shifts at the top's tree stage were
the 1,536 sample inputs (setup) and sample outputs (hold), whose budgets
count from one register's clock arrival; the clean build's were not read.
Each rebuild moved the shifts again by up to 10 ps
(trial build A to B to the clean build), so the table has not converged in
the two builds that this release made with its own margins. The next step is
a third build with the clean build's shifts in the table
(``make stage-margins-table`` with ``MARGIN_KEEP`` naming trial builds A and
B), and a check of it on the layouts of that build. This is listed in
signoff/pending as ``stage_margins``.

Placement repairs no hold, and the top repairs hold only on extracted wires,
so those hold margins are measured and not used. A shift over such a margin
does not change the layout, but the check still fails it.

Partition of the steering projections
-------------------------------------

The partition of the steering projections (e28b907 and later) was built
five times in a row from the same RTL, each time with the table measured on
the builds before it (``MARGIN_KEEP`` over every measured build). The table
below gives the 95th percentile of each shift in ps and the margin that the
build was made with.

.. list-table:: Partition, 95th percentile of the shift (margin kept) in ps
   :header-rows: 1

   * - Stage and check
     - Build at e3f8fc5
     - 5016a6f
     - 7be8fbe
     - e74552f
     - Final table
   * - placement setup
     - 77.4 (85)
     - 82.3 (78)
     - 78.4 (83)
     - 77.1 (83)
     - 91.2 (83)
   * - clock tree setup
     - 16.6 (18)
     - 15.2 (17)
     - 23.2 (17)
     - 18.7 (24)
     - 27.3 (24)
   * - global route setup
     - 15.8 (14)
     - 12.3 (16)
     - 23.3 (16)
     - 16.6 (24)
     - 26.8 (24)
   * - placement hold
     - 32.7 (36)
     - 21.9 (33)
     - 30.4 (33)
     - 24.2 (33)
     - 23.3 (33)
   * - clock tree hold
     - 4.2 (4)
     - 2.7 (5)
     - 2.9 (5)
     - 9.2 (5)
     - 4.9 (10)
   * - global route hold
     - 5.7 (4)
     - 2.7 (6)
     - 2.9 (6)
     - 13.2 (6)
     - 5.0 (14)

Every build missed one to three margins by 1 to 9 ps, and each one that the
table raised moved another. The margins change the repair, so they change
the population of endpoints near the margin whose tail the 95th percentile
reads, and the shifts moved by up to 14 ps between builds that differ only
in their margins. The last build, with the largest margins of four builds,
still misses the placement, clock tree and global-route setup margins by 9,
4 and 3 ps. Its figures are the ones listed in signoff/pending. The top's
table is that of the first top built on these partitions.

Headroom over the shift
-----------------------

The table is no longer the bare 95th percentile. ``make stage-margins-table``
(``flow/stage_margins.py --write``) now adds the headroom of
``MARGIN_HEADROOM`` to each measured percentile: 15 ps for setup and 11 ps for
hold, the largest change of one shift seen above between rebuilds that
differed only in their margins (placement setup 77.1 to 91.2 ps, global-route
hold 2.9 to 13.2 ps). The check, ``make stage-margins``, still compares each
margin with the 95th percentile of the layout that it judges.

The table was measured on two builds of the RTL of the steering projections,
both made with the clock values refitted on a rebuild of 87f1777's layouts
(commit 0b97eb6) and with the margins of 02f386a. Build C's trunk stage
dropped its first pass on a route marker and kept 36.3 and 44.8 ps of spread,
so its top was not used; build C2 is C with the trunk stage's route retry
(commit 8c71914), and its partition is C's.

.. list-table:: 95th percentile of the shift and the margin written, ps
   :header-rows: 1

   * - Level, stage, check
     - Shift (build)
     - Margin written
   * - Partition, placement, setup
     - 85.7 (C)
     - 101
   * - Partition, clock tree, setup
     - 23.1 (C)
     - 39
   * - Partition, global route, setup
     - 21.4 (C)
     - 37
   * - Partition, placement, hold
     - 25.3 (C)
     - 37 (not used)
   * - Partition, clock tree, hold
     - 3.4 (C)
     - 15
   * - Partition, global route, hold
     - 2.5 (C)
     - 14
   * - Top, placement, setup
     - 111.9 (C2)
     - 127
   * - Top, clock tree, setup
     - 83.5 (C2)
     - 99
   * - Top, global route, setup
     - 51.1 (C2)
     - 67
   * - Top, placement, hold
     - 74.2 (C2)
     - 86 (not used)
   * - Top, clock tree, hold
     - 40.2 (C2)
     - 52 (not used)
   * - Top, global route, hold
     - 8.1 (C2)
     - 20 (not used)

On C's top, with its trunk left unbalanced, the top's shifts read 132.5,
102.7 and 68.9 ps in setup at placement, tree and global routing, 18 to
21 ps above C2's: the final slack that a shift is measured against moves
with the trunk.

The clean ``make signoff`` of commit 00a4aef, built on this table, passes
``make stage-margins``: every margin of both levels covers its 95th
percentile.

.. list-table:: Clean build of 00a4aef, 95th percentile of the shift against the margin, ps
   :header-rows: 1

   * - Stage and check
     - Partition
     - Top
   * - placement setup
     - 100.1 (101)
     - 106.3 (127)
   * - clock tree setup
     - 15.8 (39)
     - 77.5 (99)
   * - global route setup
     - 15.3 (37)
     - 42.5 (67)
   * - placement hold
     - 23.6 (37)
     - 77.7 (86)
   * - clock tree hold
     - 5.1 (15)
     - 36.3 (52)
   * - global route hold
     - 6.4 (14)
     - 8.4 (20)

The partition's placement setup shift rose with its margin, from 85.7 ps on
C (margin 83) to 100.1 ps (margin 101), and leaves 0.9 ps: at placement the
repair lifts most endpoints to the margin, so that shift follows the margin
and the headroom does not hold it off. The next build may miss it. The other
eleven margins lie 7.6 to 24.5 ps above their shifts.

Steering in the frame of the common line, tables fitted over two layouts
-------------------------------------------------------------------------

The margins of 00a4aef stayed in the flow. ``make stage-margins`` on the
clean builds of runs record Layer RC tables, section Tables fitted over two
layouts of the steering in the frame of the common line:

.. list-table:: 95th percentile of the shift against the margin, ps
   :header-rows: 1

   * - Stage and check
     - Partition, G2
     - Partition, I
     - Top, G2
     - Top, I
   * - placement setup
     - 93.4 (101)
     - 92.1 (101)
     - 93.8 (127)
     - **139.9** (127)
   * - clock tree setup
     - 11.3 (39)
     - 21.7 (39)
     - 67.0 (99)
     - 72.7 (99)
   * - global route setup
     - 6.9 (37)
     - 22.3 (37)
     - 24.4 (67)
     - 24.6 (67)
   * - placement hold
     - 26.3 (37)
     - 21.0 (37)
     - 81.7 (86)
     - 76.4 (86)
   * - clock tree hold
     - 7.4 (15)
     - 5.9 (15)
     - 38.6 (52)
     - 34.3 (52)
   * - global route hold
     - 9.9 (14)
     - 7.7 (14)
     - 9.1 (20)
     - 9.3 (20)

On build I, main's layouts, the top's placement setup margin falls short:

.. code-block:: text

   tracker      place         setup       10084     53.1    139.9    295.3     140     105.4         25.3
   stage_margins: FAIL tracker,place,setup: 127 ps kept, the shift needs 140 ps

The endpoints in the top 5% of that shift were read by register group. On
G2 they were mostly the sample outputs (204), the partitions' weight, offset,
sample, read and overlap inputs (183) and the window's clock gates (48). On
I, 443 of the 505 are the hub's window entries (``u_hub.u_window.g_entry``),
whose 2,208 endpoints shifted by 69.7 ps at the median against 41.0 ps on
G2, and 47 more are the window's clock gates. Those registers sit behind the
window's clock gates; why their shift grew between the two builds (the clock
arrivals behind the gates or the data paths into them) was not read.

Build K wrote the margins from the shifts of G2 and I, the larger of the two
with the headroom of 15 ps setup and 11 ps hold (commit on a branch, not on
main): the top's placement setup margin rose to 155 ps, its global route
setup margin fell from 67 to 40 ps, and every other margin moved by 1 to
11 ps. Both levels came out as new layouts. Its top's routed ECO stopped
1.97 ps short of setup with four ends short, flat timing at SS missed by
19.6 ps on the weights, two top margins fell short (clock tree setup 93 ps
against 88, global route setup 41 against 40), and the layer RC check failed
the top's M6 (runs record Layer RC tables). K was not taken, and the margin
stays in signoff/pending with build I's figure.

Not covered
-----------

Placement repairs no hold, so its hold margins are given but have no step to
use them. The shift mode was not timed. Sign-off timing here is the router's
timer on OpenRCX parasitics at both corners, not the sign-off command's own
timing run.

Steering turned over at the weighted tone (build L)
---------------------------------------------------

``make stage-margins`` in the clean ``make signoff`` of 4ab517d (build L,
main's layouts; runs record Clean sign-off), with the margins of 00a4aef
still in the flow. Every margin covers its shift:

.. code-block:: text

   level        stage         check   endpoints   median      p95      max  margin  stage WS  sign-off WS
   tracker_part place         setup        9611     10.0     88.3    212.1      89      36.5         15.8
   tracker_part cts           setup        9611     -0.3     15.7     73.0      16      -0.6         15.8
   tracker_part global_route  setup        9611     -0.3     13.6     51.0      14      -7.6         15.8
   tracker_part place         hold        14116      6.2     33.7     75.8      34     -14.1         16.1
   tracker_part cts           hold        14116     -0.4      4.0     19.6       4      11.8         16.1
   tracker_part global_route  hold        14116     -0.0      2.9     24.0       3       6.8         16.1
   tracker      place         setup       10084     51.1     92.2    271.0      93     111.8          7.1
   tracker      cts           setup       10084      2.6     79.3    194.3      80      42.6          7.1
   tracker      global_route  setup       10084      2.9     34.0    192.7      34     -16.1          7.1
   tracker      place         hold        13003     38.2     76.5     92.1      77       0.3          0.0
   tracker      cts           hold        13003      0.2     37.7     64.2      38     -50.0          0.0
   tracker      global_route  hold        13003     -0.1      8.0     43.9       9     -61.6          0.0
   stage_margins: every margin covers the 95th percentile of its slack shift

The margin column is the one that the shift needs. Against the margins
kept (partition 101, 39, 37 setup and 37, 15, 14 hold; top 127, 99, 67 and
86, 52, 20), the top's placement setup shift of 92.2 ps leaves 34.8 ps, and
the closest margin is the partition's placement hold (33.7 ps against 37,
used by no step); the closest margin that a step uses is the partition's
placement setup (88.3 ps against 101).

The hub's window entries and their clock gates (``u_hub.u_window.g_entry``,
2,571 endpoints in the setup report), read from the placement and sign-off
reports of that run: their setup slack shifted by 47.9 ps at the median and
96.7 ps at the 95th percentile from placement to sign-off (build I: 69.7 ps
at the median). The required time fell by 585.4 ps at the median (the clock
tree's insertion delay at the capturing flops) and the arrival rose by
662.4 ps (the launching clock's insertion delay and the data path). From
placement to the clock tree stage the same endpoints shifted by 14.8 ps at
the median and 30.1 ps at the 95th percentile, so most of their shift comes
after the clock tree stage. Why it is smaller than on build I was not read.
