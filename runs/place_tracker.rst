Top placement
=============

``make place-tracker`` with the partitions as hardened blocks, timed through
their slow and fast views written from the placed partition, each corner in
a session of its own.

First run (commit 43d9850)
--------------------------

The partitions' scan ports sit on the left edge, and in the functional SDC
they carry 40% of the core period like every other port. The chains of the
far partitions could not meet that over up to 700 um:

.. code-block:: text

   scan_en                          -1488 ps
   scan_in[14] -> u_part7           -405 ps
   u_part7 -> scan_out[14]          -698 ps

These paths made repair give up early and left a hub path at -310 ps. The
flow therefore left setup on the scan ports out of its own timing, which gave
+27.3 ps on the top's paths, but sign-off reads the SDC as written.

Fix and second run (commit 78abdad)
-----------------------------------

The top now gates the partition chains with ``scan_en`` at both ends, so in
the functional mode, where ``scan_en`` is held at 0, they carry no path.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS top (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
   * - place-top-1
     - +27.3
     - 0
     - -10.5
     - 0
   * - place-top-2
     - +19.45
     - 0
     - -10.48
     - 0

The worst path of the second run is inside the hub, from the window sum into
the mean product. Paths between partitions have +60 ps and paths into and out
of them +94 and +195 ps. SLVT is 11.9% of the top's cells.

Open after this run: 84 max-slew misses at 320 ps, on the scan-enable pins of
the hub's gain and window registers (577 ps), where the flow still excepts
``scan_en`` from setup. The read wrap's wire is estimated at 663 ps against the
600 ps that the partition budgets leave it, which needs stronger repeaters on
M6 before routing. Hold is repaired after the clock tree.

Channel
-------

Global routing shows no overflow. The 97 wrap nets are held to M6 and the
other top nets to M2 to M5. M6 is 23% used overall. Counted from the route
guides, M6 in the channel averages 36%, with 15% of its gcells above 80%. The
map is runs/tracker_channel_congestion.png.

Third run: channel under 10 um (commit 7291e1e)
-----------------------------------------------------

The second run's horizontal channel was 11.88 um, because the outline rounded
the partitions' height up onto their 2.16 um grid, and the floorplan check only
asked for at least 10 um. The requirements allow at most 10 um, so the outline
now rounds down (9.72 um) and the check holds both channels to at most 10 um
(it fails the second run's DEF: ``FAIL horizontal channel: 11.880 um``).

.. code-block:: text

   worst slack max 26.02
   tns max 0.00
   worst slack min -9.82
   M6  396322  96355  24.31%  0 / 0 / 0

Setup improved to +26.0 ps and global routing still shows no overflow. M6 in
the channel is now fuller: counted from the route guides it averages 42%, and
546 of its gcells exceed 100% on that count, which is an upper bound that
detailed routing will test. Max-slew misses rose to 106, all on scan-enable
pins and the hub's product registers.
