Trunk balance on the routed top
===============================

The taps of the top's clock trunk get their delay stages in the clock tree
stage, against timing on global routes. Once routed, the trunk departs from
that estimate, and the released top's core register groups lay 41.7 ps
apart at SS and 36.4 ps at FF (runs record Top clock trunk).
``make trunk-tracker-balance`` now balances the taps again on the routed
top, between the route stage and the hold stage. The first figures below
come from the routed top of trial build 0 (commit 5097c90, release 1.2's
flow, without decap) with the stage of commit 2ac9fc5.

Method
------

Each pass writes the DEF of the current database and times it in OpenROAD,
one corner a session, on OpenRCX parasitics. A group is the register clock
pins below one tap, followed through the leaf buffers and clock gates. A
partition counts as its clock pin plus the latency inside its view
(165.9 ps at SS). The hub's clock gates have a tap of their own
(``clk_tap_hub_gates``) and are reported as a group of their own, so there
are 18 groups: eight partitions, the hub, the hub's gates and eight local
taps of channel registers.

Each tap is timed with six masters (BUFx12f, BUFx16f and BUFx24, each in L
and R). A swap keeps the wires but drops the parasitics of the nets on the
cell, so the SPEF is read again after each round of swaps. Taps that share a
driving net take their trials in different rounds, and each trial also
times the other taps of that net. A delay stage is priced at the median
stage delay of the layout (24.6 ps at SS, 13.8 ps at FF), and a removed
stage at its own measured delay.

The change list comes from a search over target pairs (one at SS, one at
FF). For each pair every tap takes the master and stage count that bring it
nearest to both targets, where a size change costs 1 ps and a stage 3 ps
and a tap within 4.5 ps of both targets is left alone. The pair with the
fewest changes that predicts a spread under 10.5 ps wins, or the least
spread where none does. The edits then run in the router on the database
itself, followed by an incremental global route and a detailed route of the
changed trunk nets. A pass is kept only if it lowers the larger spread of
the two corners and leaves no DRC marker.

Results
-------

.. list-table:: Mean register arrival in ps, before the first pass and after the third
   :header-rows: 1

   * - Group
     - SS before
     - SS after
     - FF before
     - FF after
   * - partitions 0 to 3
     - 596.9 to 603.1
     - 615.8 to 624.6
     - 413.9 to 418.6
     - 424.6 to 433.1
   * - partitions 4 to 7
     - 588.3 to 619.5
     - 619.4 to 620.4
     - 408.0 to 425.3
     - 423.0 to 426.2
   * - hub
     - 627.7
     - 616.2
     - 442.8
     - 433.9
   * - hub clock gates
     - 622.9
     - 624.0
     - 427.2
     - 428.1
   * - local taps 0 to 7
     - 598.6 to 614.5
     - 614.8 to 627.9
     - 407.1 to 420.1
     - 420.6 to 424.3
   * - spread
     - 39.4
     - 13.1
     - 35.7
     - 13.2

.. list-table:: Passes
   :header-rows: 1

   * - Pass
     - Changes
     - Nets routed again
     - Spread SS / FF after (ps)
     - Minutes
   * - 1
     - 11 resized, 3 stages added, 1 removed
     - 65 (23 trunk, 42 others)
     - 11.1 / 16.9
     - 7.3
   * - 2
     - 9 resized, 3 stages added
     - 26 (16 trunk, 10 others)
     - 12.9 / 15.2
     - 7.8
   * - 3
     - 1 resized (flavor only)
     - 0
     - 13.1 / 13.2
     - 7.6

The stage ends after the third pass with every group within 15 ps of every
other at both corners, in 29.4 minutes. An earlier run of the same passes
took 24.8 minutes and gave the same figures. Every detailed route left no DRC
marker. The first pass raised the early partitions and local taps to the
hub's level mostly with BUFx24_R taps and took a stage off the hub's tap.
The mean of the 18 groups rose by 15.0 ps at SS and 7.8 ps at FF.

.. list-table:: Worst slack of the top, OpenRCX, scan_en at 0 (ps)
   :header-rows: 1

   * - Check
     - Before
     - After
   * - setup, SS
     - +24.8
     - +23.9
   * - hold, SS
     - +42.5
     - +30.7
   * - setup, FF
     - +284.5
     - +271.4
   * - hold, FF
     - +20.0
     - +16.1

The routed top held no decap cells, so none had to be removed for the new
stages. The new BUFx2 stages and the wider BUFx24 taps found free sites
within 0.4 um of where they were put.

What limits the balance
-----------------------

The groups do not keep one ratio between the corners. After the second pass
the hub stood at 616.2 ps at SS and 433.9 ps at FF, and local tap 4 at
621.8 ps and 418.7 ps, so the two lay 5.6 ps apart one way at SS and
15.2 ps the other way at FF. The hub's branch is mostly wire, whose delay
changes less from SS to FF than that of the cells. A stage or a size moves a
group at both corners in much the same ratio, so such pairs can only be
traded against each other. The spread settles near 13 ps at both corners.

Nets routed again outside the edits
-----------------------------------

The check compares the routing of every net in the DEF before and after a
pass. In the first two passes 42 and 10 nets outside the edits came out
with new wires: channel nets, wrap repeater nets and, in the second pass,
the pair net of partitions 6 and 7. Each changed by a few segments next to
the new or wider cells, where the router moved it to clear its own markers.
The router also takes off the wires of a cell that only changes flavor and
lays them again, so the stage counts those nets as routed.
The layer ranges of the nets that kept their wires were dropped for the
route, as in the status register ECO.

What was not run on trial build 0
---------------------------------

The ECO, finish and sign-off stages were not run on trial build 0's
``6_trunk.odb``, and neither was flat timing. The release 1.3 builds below
ran the whole flow after the stage.

Release 1.3 builds
------------------

The stage ran on trial build B and on the clean build of commit 13c8a7f,
whose decap it had to clear under new and wider taps. Both stopped at the pass
limit short of 15 ps. The tables below are the stage's own pass reports of
the clean build (``build/tracker/reports/trunk_balance/passN.rpt``, tap
groups on OpenRCX wires, one corner a session).

Pass 1, 23 changes:

::

    pass 1: targets SS 693.4 ps, FF 468.5 ps, predicted spread 24.4 ps
    
    group                 pins  SS before   SS after  FF before   FF after
    clk_tap_part0            1      681.2      693.8      462.6      468.6
    clk_tap_part1            1      678.7      691.9      460.5      466.8
    clk_tap_part2            1      679.2      691.5      460.5      466.4
    clk_tap_part3            1      677.5      689.6      459.1      464.8
    clk_tap_part4            1      676.3      688.5      457.3      463.1
    clk_tap_part5            1      675.2      694.2      456.3      466.9
    clk_tap_part6            1      675.7      694.6      456.6      467.1
    clk_tap_part7            1      676.3      688.9      456.9      462.9
    clk_tap_hub            461      703.1      692.5      497.9      491.5
    clk_tap_hub_gates     1251      710.0      706.2      486.9      484.6
    clk_tap_local0         156      672.1      696.2      445.3      459.0
    clk_tap_local1         185      689.6      695.9      457.6      461.9
    clk_tap_local2         166      688.7      700.3      456.1      461.5
    clk_tap_local3         147      669.1      700.9      444.9      461.3
    clk_tap_local4         177      673.7      698.1      445.0      459.1
    clk_tap_local5         109      681.5      700.3      449.6      460.1
    clk_tap_local6          90      672.5      696.8      446.6      461.0
    clk_tap_local7          71      684.7      697.1      453.1      458.9
    spread                           40.9       17.7       53.0       32.6
    worst setup                     -13.4      -14.5      251.0      253.4
    worst hold                     -165.2     -165.2     -105.1     -105.1

Pass 2, 17 changes:

::

    pass 2: targets SS 710.3 ps, FF 478.4 ps, predicted spread 24.1 ps
    
    group                 pins  SS before   SS after  FF before   FF after
    clk_tap_part0            1      693.8      712.1      468.6      478.8
    clk_tap_part1            1      691.9      710.1      466.8      476.9
    clk_tap_part2            1      691.5      710.0      466.4      476.7
    clk_tap_part3            1      689.6      708.4      464.8      475.2
    clk_tap_part4            1      688.5      706.9      463.1      473.3
    clk_tap_part5            1      694.2      706.1      466.9      472.5
    clk_tap_part6            1      694.6      706.5      467.1      472.7
    clk_tap_part7            1      688.9      707.0      462.9      473.0
    clk_tap_hub            461      692.5      694.5      491.5      492.8
    clk_tap_hub_gates     1251      706.2      706.2      484.6      484.6
    clk_tap_local0         156      696.2      715.1      459.0      469.5
    clk_tap_local1         185      695.9      714.6      461.9      472.3
    clk_tap_local2         166      700.3      718.7      461.5      471.7
    clk_tap_local3         147      700.9      720.2      461.3      471.9
    clk_tap_local4         177      698.1      716.5      459.1      469.2
    clk_tap_local5         109      700.3      719.5      460.1      470.7
    clk_tap_local6          90      696.8      716.0      461.0      471.6
    clk_tap_local7          71      697.1      716.0      458.9      469.2
    spread                           17.7       25.7       32.6       23.6
    worst setup                     -14.5      -17.1      253.4      252.0
    worst hold                     -165.2     -165.2     -105.1     -105.1

Pass 3, 3 changes:

::

    pass 3: targets SS 706.6 ps, FF 477.2 ps, predicted spread 24.0 ps
    
    group                 pins  SS before   SS after  FF before   FF after
    clk_tap_part0            1      712.1      712.1      478.8      478.8
    clk_tap_part1            1      710.1      710.1      476.9      476.9
    clk_tap_part2            1      710.0      710.0      476.7      476.7
    clk_tap_part3            1      708.4      708.4      475.2      475.2
    clk_tap_part4            1      706.9      706.8      473.3      473.3
    clk_tap_part5            1      706.1      705.8      472.5      472.4
    clk_tap_part6            1      706.5      706.5      472.7      472.7
    clk_tap_part7            1      707.0      707.0      473.0      473.0
    clk_tap_hub            461      694.5      694.5      492.8      492.8
    clk_tap_hub_gates     1251      706.2      706.2      484.6      484.6
    clk_tap_local0         156      715.1      715.1      469.5      469.5
    clk_tap_local1         185      714.6      714.6      472.3      472.3
    clk_tap_local2         166      718.7      711.0      471.7      469.3
    clk_tap_local3         147      720.2      712.7      471.9      469.6
    clk_tap_local4         177      716.5      716.4      469.2      469.2
    clk_tap_local5         109      719.5      717.2      470.7      469.1
    clk_tap_local6          90      716.0      716.0      471.6      471.6
    clk_tap_local7          71      716.0      716.0      469.2      469.2
    spread                           25.7       22.7       23.6       23.7
    worst setup                     -17.1      -17.1      252.0      252.0
    worst hold                     -165.2     -165.2     -105.1     -105.1

.. list-table:: Spread of the tap groups' mean arrivals in ps
   :header-rows: 1

   * - Build
     - SS before
     - SS after
     - FF before
     - FF after
     - Nets routed again
   * - Trial build B
     - 26.4
     - 18.9
     - 36.8
     - 18.9
     - 92 (50 outside the trunk edits)
   * - Clean build of 13c8a7f
     - 40.9
     - 22.7
     - 53.0
     - 23.7
     - 157 (82 outside the trunk edits)

In both builds the hub's tap is the group that the passes cannot bring in:
on the clean build it ends 22.7 ps before the latest channel tap at SS (694.5 against 717.2 ps) and
23.7 ps after the earliest at FF (492.8 against 469.1 ps). The hub's branch carries the clock about 400 um
back along the channel from the trunk's second leg to the hub, so it is early at SS and late at
FF against the channel taps, whose branches are mostly cells, and a tap size
or a delay stage moves both corners in the ratio of cell delay. The trunk
report on the finished top (``make trunk-tracker``, module groups on the
router's own extraction, after the hold and ECO stages) reads 30.9 ps at SS
(``u_hub`` 687.5 ps against ``u_station1`` 718.4 ps) and 18.3 ps at FF. The
aim of 15 ps is missed, and ``clock_balance`` stays in signoff/pending with
these figures. A repeater that cuts the wire of the hub's branch, with delay
stages in its place, would move the hub's SS and FF arrivals apart and is
the next step; it was not tried.

Route retry
-----------

A pass's route changes the taps' nets and lets the router move neighbours
too (54 nets outside the trunk edits in pass 1 of build C, the first top
built with the clock values refitted at commit 0b97eb6). On build C that
pass left one marker, an M6 short of the wrap net ``wrap_repeater_136_out``
against ``u_part7``'s edge, and the stage dropped the pass: the trunk kept
36.3 ps of spread at SS and 44.8 ps at FF, and the hold stage then added
2,547 hold buffers. Since commit 8c71914 the stage takes the nets that the
markers name, removes their wires and routes again, at most twice, and
drops the pass only if markers remain. On the same routed top (build C2)
the retry rerouted that one net and left no marker, and the three passes
ended at 18.2 ps at SS and 20.3 ps at FF, with 1,050 hold buffers after the
hold stage.

Clean build of 00a4aef and a stop on a resized tap
--------------------------------------------------

In the clean ``make signoff`` of commit 00a4aef the stage kept two passes
(20.5 ps at SS and 22.6 ps at FF after pass 2) and dropped the third, which
gained nothing; no pass left a marker. The trunk report on the finished top
reads 27.7 ps at SS and 15.1 ps at FF, against the aim of 15 ps, so
``clock_balance`` stays in signoff/pending.

The clean build of commit 426598b (the layer tables refitted) stopped in this
stage: pass 1 resized ``clk_tap_part0`` to a BUFx24, the detailed placer
found no legal place for it (DPL-0036), and the error ends
the stage and the build. The stage dropped a pass that left route markers,
but not one whose placement failed. In build E2 (runs record Layer RC
tables, not on main) a stage that applies the pass again without the taps
that the placer names kept passes 1 and 2 with ``clk_tap_part0`` left out
of each (22.6 ps at SS and 21.0 ps at FF), and stopped at pass 3 with no
change left that places.

Taps without room
-----------------

Since commit 58dc740 the stage does the same on main: where detailed
placement stops with DPL-0036, the pass runs again without the changes of
the taps that DPL-0035 names, at most twice, and the pass record lists them
(``taps_without_room``). In the clean build of 58dc740 every pass named
``clk_tap_part0``::

   trunk balance: routed top, SS spread 21.2 ps, setup +22.6 ps, hold -86.6 ps, FF spread 36.1 ps, ...
   trunk balance: pass1: detailed placement found no room for clk_tap_part0, the pass runs again without their changes
   trunk balance: pass1: 18 changes, 62 nets rerouted (29 outside the trunk edits), 52 decaps removed, 0 DRC; SS spread 18.3 ps, ... FF spread 22.7 ps, ...; kept
   trunk balance: pass2: detailed placement found no room for clk_tap_part0, the pass runs again without their changes
   trunk balance: pass2: 5 changes, 12 nets rerouted (4 outside the trunk edits), 16 decaps removed, 0 DRC; SS spread 20.1 ps, ... FF spread 19.5 ps, ...; kept
   trunk balance: pass3: detailed placement found no room for clk_tap_part0, the pass runs again without their changes
   trunk balance: stopped, no change left that placement can take; pass2.odb kept as 6_trunk.odb
   trunk balance: SPREAD MISSED, groups more than 15.0 ps apart

The build went on to sign-off. The spread of 20.1 ps at SS and 19.5 ps at
FF still misses 15 ps, so ``clock_balance`` stays in signoff/pending.

On build I, the clean build of b121a96 whose layer tables main holds (runs
record Clean sign-off), the first pass placed every tap and the next two
left ``clk_tap_part0`` out::

   trunk balance: routed top, SS spread 32.9 ps, setup +22.2 ps, hold -73.4 ps, FF spread 41.3 ps, ...
   trunk balance: pass1: 12 changes, 44 nets rerouted (24 outside the trunk edits), 30 decaps removed, 0 DRC; SS spread 14.7 ps, ... FF spread 26.1 ps, ...; kept
   trunk balance: pass2: detailed placement found no room for clk_tap_part0, the pass runs again without their changes
   trunk balance: pass2: 17 changes, 50 nets rerouted (23 outside the trunk edits), 39 decaps removed, 0 DRC; SS spread 25.4 ps, ... FF spread 21.7 ps, ...; kept
   trunk balance: pass3: detailed placement found no room for clk_tap_part0, the pass runs again without their changes
   trunk balance: pass3: 3 changes, 2 nets rerouted (0 outside the trunk edits), 0 decaps removed, 0 DRC; SS spread 25.4 ps, ... FF spread 20.0 ps, ...; dropped
   trunk balance: stopped, pass3 gained nothing; pass2.odb kept as 6_trunk.odb

The stage keeps a pass whose larger spread of the two corners falls: 26.1 ps
after the first and 25.4 ps after the second. The groups lie 25.4 ps apart
at SS and 21.7 ps at FF after the stage, and 30.7 and 18.1 ps in the trunk
report on the finished top, so ``clock_balance`` stays in signoff/pending
with these figures.

Steering turned over at the weighted tone (build L)
---------------------------------------------------

The trunk stage of the clean ``make signoff`` of 4ab517d (build L, main's
layouts):

.. code-block:: text

   trunk balance: routed top, SS spread 45.8 ps, setup -14.6 ps, hold -78.3 ps, FF spread 54.2 ps, setup +249.1 ps, hold -68.2 ps
   trunk balance: pass1: 18 changes, 65 nets rerouted (32 outside the trunk edits), 54 decaps removed, 0 DRC; SS spread 19.6 ps, ... FF spread 38.1 ps, ...; kept
   trunk balance: pass2: 17 changes, 61 nets rerouted (29 outside the trunk edits), 22 decaps removed, 0 DRC; SS spread 18.7 ps, ... FF spread 27.8 ps, ...; kept
   trunk balance: pass3: detailed placement found no room for clk_tap_part0, the pass runs again without their changes
   trunk balance: pass3: 18 changes, 35 nets rerouted (10 outside the trunk edits), 15 decaps removed, 0 DRC; SS spread 18.8 ps, ... FF spread 22.9 ps, ...; kept
   trunk balance: stopped, pass limit reached; pass3.odb kept as 6_trunk.odb; SS spread 18.8 ps, setup -23.8 ps, hold -71.7 ps, FF spread 22.9 ps, setup +256.2 ps, hold -68.5 ps; 17.2 min
   trunk balance: SPREAD MISSED, groups more than 15.0 ps apart

The groups lie 18.8 ps apart at SS and 22.9 ps at FF after the stage. In
the trunk report on the finished top the group means span 25.9 ps at SS
(``u_hub`` 614.3 ps to ``u_station4`` 640.2 ps) and 17.1 ps at FF, the
APB registers left out. ``clock_balance`` stays in signoff/pending with
these figures.
