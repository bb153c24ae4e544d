Top clock tree and routing
==========================

``make gds-tracker`` at commit 3db7b68, on the partition views written from
the first routed partition. The placement stage now holds ``scan_en`` at 0,
as the functional mode does, in place of the earlier flow-only false paths on
the scan ports, and rebuilds the ``scan_en`` tree on the final placement,
which cleared the 106 slew misses.

The clock trunk is built by script along the horizontal channel: a root at
``clk``, then centre, quarters and pairs, and one tap under each partition's
clock pin, with separate taps for the local registers, the hub's free
registers and the hub's clock gates. The tree builder works below the taps.
Delay stages on each tap balance the partitions to each other through their
views, with the top's registers 50 ps after them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS at FF (ps)
     - Slew, cap, fanout misses
   * - place
     - +51.8 / 0
     - -10.7 (no tree)
     - 0 (was 106)
   * - cts
     - +14.4 / 0
     - -2.4 / -4.8
     - 0
   * - route, extracted
     - +8.8 / 0
     - -1.1 / -1.9
     - 0

Detailed routing ended with no violation. The partial sign-off run
(``--only slack,electrical,clocks``, 18 minutes) gave:

.. code-block:: text

   slack       36 of 37 items pass: setup +15.3 ps (func SS), hold +0.5 ps (shift FF), +0.7 ps (func FF)
   clocks      16 of 17 items pass: slew 28.1 ps at TT, skew 77.5 ps, latency 319 ps, port skew 47.5 ps
   electrical  port_buffers: 1,587 ports have no buffer or pad

The items that did not pass under slack and clocks were stale pending rows.
The sample input ports sit right above the partitions, where the die's 1.08 um
margin holds no rows for their buffers, so the floorplan needs a band of rows
along the upper edge. Hold on the sample inputs needed the partitions clocked
50 ps ahead of the top's registers, through views that later proved to lack
wire parasitics (Flat timing record). 3,896 hold buffers went in, most of them
on the sample outputs in the channel. The read wrap measured 659 ps pin to pin.

Trial of the repeater chains
----------------------------

The first whole sign-off run of the top missed setup on the input wrap, and the
router's own timing had the read wrap at -70.7 ps with 763 ps of wire. The
layer report of the routed read wrap showed its repeater nets on M2 and M4: the
layer step gave M6 only to the two nets at the ends of each wrap, and every
net that repair had put between them fell to M2 to M5. Once the layer step
followed each chain back from its far pin, the same placement routed with all
1,254 chain nets on M6 and M7 and no violation left, but the read wrap still
took 691 ps, because repair had strung 20 BUFx6f on each bit at 35 ps a
stage.

Estimates on M6 for one read-wrap bit, placed again by hand, gave 287 ps with
four BUFx12f, 305 ps with six and 330 ps with eight, against 340 to 402 ps for
six to ten BUFx6f. The clock tree step now removes the buffers on each of the
146 wrap bits and lays a chain of BUFx12f, the first half a pitch from the
source and the rest at most 90 um apart, and keeps the chain from repair. The
trial used the placement and the partition views of top run 1 (probe build, not
committed).

.. list-table:: Read wrap, ``u_part0/rdx_out_data[8]`` to ``u_part7/rdx_in_data[8]``, SS
   :header-rows: 1

   * - Build
     - Repeaters
     - Wire pin to pin (ps)
     - Setup slack at the far register (ps)
   * - Top run 1
     - 10 BUFx6f, nets on M2 and M4
     - 659 to 763
     - -70.7 (router), -35.8 on the input wrap (sign-off)
   * - Chain nets on M6 and M7
     - 20 BUFx6f
     - 691
     - -81.9
   * - Chains rebuilt
     - 8 BUFx12f at 90 um
     - 454
     - +154.1

With the chains rebuilt the routed top ended at setup +1.0 ps and hold
+6.2 ps on the router's extraction, with no pin over its slew or capacitance
limit. The wire now fits the 480 ps that the partition budgets leave it
(Timing budgets, section Partition ports), with which the budgets moved 80 ps
of the cycle from the wire to the two partition ends.

Channel after routing
---------------------

On the routed top of sign-off run 3 the global-route guides show M6 in the
horizontal channel close to full along the whole strip, where the 146 wrap
chains and the sample valid's tree run, and M2 to M5 lightly used there
(runs/tracker_channel_congestion_route.png, from ``make
picture-final-tracker``). Detailed routing ended with no violation and the
sign-off routing check passed, but M6 in the channel has little room left for
another wide bus.
