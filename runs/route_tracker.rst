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
