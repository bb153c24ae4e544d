Top clock trunk
===============

The layouts of the top's sign-off run 4 clocked the hub and the channel's
registers 50 ps after the partitions, and the trunk's pair buffer for
partitions 0 and 1 also drove the hub. At the fast corner those two
partitions came 65 ps after the mean arrival, and flat timing missed hold on
the sample inputs by 18.2 ps. That build carried 3,896 hold buffers, most of
them on the sample outputs in the channel, which the early partitions called
for.

The trunk was rebuilt in three steps, each taken to a routed top with the
layer RC tables and stage margins in the flow (commit 11297dd and the builds
before it):

* The hub has a branch of its own (a centre, a quarter and a pair beside
  those of the first partitions), so every buffer of the partitions' trunk
  drives the same loads. Sharing the centre's net, the hub's quarter made
  partitions 0 to 3 about 25 ps later than 4 to 7 once routed, so the branch
  starts at a centre buffer of its own.
* The taps get their delay stages against timing on global routes, which
  the placement estimate had put some 50 ps late at the partition pins and
  30 ps at the hub. The target for every tap is the partitions' mean, so the
  hub, its clock gates and the channel's registers no longer run 50 ps late.
* A sample input is timed from a register at the mean arrival with the
  derates on both clock paths in full and no common path taken back (0 ps of
  reconvergence credit in the reports), about 25 ps at the fast corner. Each
  sample data bit's port buffer is therefore a delay cell, first an
  ``HB3xp67`` (13 ps slower than a BUFx2 at FF and 26 ps at SS) and from
  commit 346deb4 an ``HB4xp67`` (21 ps and 43 ps). The top's timing of the
  sample inputs has 269 ps of setup slack, and the delay stays within the
  80 ps that the partition's input budget leaves the top.

A trial that routed the trunk on M4 and M5 with twice the width and spacing
was slower (the router tapered the rule down to the default width in most of
the segments and wove between the layers) and missed setup by 75 ps. It was
taken out.

Branch arrivals
---------------

Mean register arrival in ps, extracted wires, a partition's registers
counted as its pin plus its view's inside latency (166.3 ps at SS,
108.7 ps at FF). ``make trunk-tracker`` writes the tables.

.. list-table::
   :header-rows: 1

   * - Group
     - Before, SS
     - Before, FF
     - Now, SS
     - Now, FF
   * - partitions
     - 556.2 to 583.5
     - 375.9 to 399.1
     - 563.0 to 580.1
     - 385.7 to 396.4
   * - hub
     - 600.1
     - 410.0
     - 584.0
     - 402.7
   * - stations
     - 556.7 to 591.5
     - 370.0 to 401.5
     - 569.3 to 593.2
     - 382.0 to 399.6
   * - read hops
     - 547.6 to 573.1
     - 361.8 to 380.2
     - 557.4 to 581.6
     - 372.7 to 387.8
   * - input wrap register
     - 559.2
     - 367.7
     - 566.8
     - 380.2

"Before" is the build with the hub's branch on the centre's net and taps
balanced on placement estimates. The build of sign-off run 4 was not kept
and its branch table was not written. Now every core register group lies
within 36 ps at SS and 31 ps at FF. Partitions 0 to 3 still come about 12 ps
after 4 to 7: the left half of the channel carries the root legs and the
hub's branch beside the partitions' trunk, and its routes weave more than on
the right. A delay stage (a BUFx2, 15 to 19 ps at SS) is coarser than that,
so the taps were left as they are.

Trunk stages
------------

Stage delay in ps from the buffer ahead, extracted, current build.

.. list-table::
   :header-rows: 1

   * - Buffer
     - SS
     - FF
   * - root (from ``clk``)
     - 51.4
     - 26.4
   * - leg 1
     - 46.3
     - 33.5
   * - leg 2
     - 61.9
     - 46.3
   * - centre
     - 66.6
     - 48.7
   * - quarters
     - 89.4 to 93.4
     - 66.7 to 68.4
   * - pairs
     - 49.0 to 59.1
     - 33.5 to 40.6
   * - partition taps
     - 31.7 to 34.8
     - 21.1 to 23.3

The long stages are mostly wire: from SS to FF the legs, the centre, the
quarters and the pairs keep 69 to 75% of their delay, against 51% for the
root, which drives a short net. The hub and every partition share the trunk
up to leg 2 (159.7 ps at SS, 106.2 ps at FF). Beyond it, 403 to 420 ps at SS
and 279 to 290 ps at FF of each partition's clock path is its own.

Derates on the worst paths
--------------------------

Each group's worst path timed with and without the 5% derates
(``trunk_derates`` reports). The worst setup path is the offset broadcast
from the hub into ``u_part7``: 3.2 ps with the derates, 67.2 ps without, so
the derates take 64.0 ps, most of it on the 400 ps of clock that launch and
capture do not share. The worst hold path (``u_hub.u_estimate``, 14.6 ps at
FF) loses 6.7 ps to them. Before, the sample inputs missed hold by 3.9 ps at
FF in the flow's timing, 27.4 ps of it from the derates.

Hold buffers
------------

Cells named by hold repair, counted by the pin that they serve, in the
current build: 3 on the sample outputs, 1 on the sample inputs and 1,531
elsewhere (1,535 in all), against 3,896 in the build of sign-off run 4.

Flat timing
-----------

``make flat-timing`` on the current build passes every group in both modes at
both corners. The sample inputs have +9.5 ps of hold at FF (were -18.2 ps),
and the worst setup is the offset broadcast at +3.1 ps at SS.

Layouts of the sign-off runs
----------------------------

The build of the sign-off runs (commit 887ebc6, with the stage margins and RC
tables of commit 8646d3d) balanced the taps the same way, but once routed the
trunk put partitions 4 to 7 about 23 ps after partitions 0 to 3, the other
way round from the build above. The taps of partitions 4 to 7 had taken one
delay stage each against global routes that showed them 7 to 9 ps early.
Between builds the routed halves of the strip have moved apart by 12 to 28 ps
in either direction, more than a delay stage can place, so one insertion
delay holds to about 25 ps and no better. Balancing the taps again on the
extracted layout, in the routed ECO, would be the next step.

.. list-table:: Mean register arrival in ps, sign-off layouts, router's extraction
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - partitions 0 to 3
     - 576.9 to 580.0
     - 391.0 to 393.9
   * - partitions 4 to 7
     - 600.2 to 602.0
     - 403.9 to 405.6
   * - hub
     - 589.6
     - 406.0
   * - stations
     - 580.4 to 611.3
     - 383.4 to 406.8
   * - read hops
     - 578.5 to 607.1
     - 383.5 to 400.4

The worst setup path of the core clock is now the read wrap into
``u_part7`` at +22.0 ps (82.6 ps without the derates, so they take 60.6 ps),
and the worst hold path a sample input of ``u_part4`` at +20.0 ps (9.0 ps
from the derates). These figures come from the router's extraction, which
reads about 11% more capacitance than OpenRCX.

The hold buffers rose to 3,899 (754 on the sample outputs, 3 on the sample
inputs, 3,142 elsewhere), against 1,535 in the build above. The clock tree's
hold margin at the top went from 22 to 30 ps (runs record Stage margins), and
hold repair pads every end to it, while partitions 0 to 3, now early, send
their sample outputs to ports timed from the later mean. The count is
therefore no lower than the 3,896 of the build of sign-off run 4, and the
part of it that the old imbalance called for can't be told apart from the
part that the larger margin calls for.
