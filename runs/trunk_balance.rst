Trunk balance on the routed top
===============================

The taps of the top's clock trunk get their delay stages in the clock tree
stage, against timing on global routes. Once routed, the trunk departs from
that estimate, and the released top's core register groups lay 41.7 ps
apart at SS and 36.4 ps at FF (runs record Top clock trunk).
``make trunk-tracker-balance`` now balances the taps again on the routed
top, between the route stage and the ECO. The figures below come from the
working build of commit ca3c4b8, whose stages up to routing are those of
commit 5097c90.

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
The router also takes off the wires of a cell that only changes flavor
(GRT-1278) and lays them again, so the stage counts those nets as routed.
The layer ranges of the nets that kept their wires were dropped for the
route, as in the status register ECO.

What was not run
----------------

The ECO, finish and sign-off stages were not run on ``6_trunk.odb``, and
neither was flat timing. The hold slack at FF fell by 3.9 ps and the
setup slack at SS by 0.9 ps, which the ECO stage must still judge.
Because ``flow/eco.py`` is an input of the partition's ECO stage as well,
that stage runs once more on the next build.
