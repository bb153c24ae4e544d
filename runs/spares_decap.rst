Spare cells and decap
=====================

Both levels of release 1.3 carry spare groups for metal-only changes and decap
cells placed before detailed routing (plan, sections Spare cells and Second
layout of release 1.3). The figures come from the clean build of commit
13c8a7f, read from the finished DEFs with ``flow/spare_report.py`` and from
each level's ``reports/decap.rpt``.

Spare cells
-----------

A group holds an INVx1, a BUFx2, a NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1,
two SDFHx1 and an SDFHx2, all RVT, and the TIELOx1 that ties every input and
clock pin of the group. The place stage puts the groups on a grid after global
placement, so they are placed with the logic before the clock tree, and after
the scan chains are stitched, so they stay off every chain.

.. list-table:: Spare groups on the finished layouts
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of logic cells
     - Largest distance (um)
     - Cells beyond 20 um
     - Spare flops set aside by the scan check
   * - Partition
     - 20
     - 200
     - 0.68% of 29,611
     - 16.9
     - 0
     - 60
   * - Top, hub and horizontal channel
     - 30
     - 300
     - 1.78% of 16,866
     - 17.4
     - 0
     - 90

Each group's mix is the same at both levels, so the partition carries
20 of each gate and 60 scan flops, and the top 30 of
each gate and 90 scan flops. The top's report sets aside
1,539 sample port buffers in the band over the partitions, which a change
does not touch. It also counts 799 cells in the vertical channels between
the partitions apart: 19 of them lie within 20 um of a group and
780 do not (the farthest 123.2 um away). Those channels are
3.24 um wide inside the halos, and no group was placed in them. This is listed
in signoff/pending as ``spare_vertical_channels``.

The floorplan and scan check was seen to fail on a spare flop with a live
pin: the faults ``spare_live_part`` and ``spare_live_top`` move one spare
flop's D pin onto a live net of the placed DEF, and the check then reports one
scan flop off every chain (runs record Faults, section Release 1.3). The
spare report fails on the same damage (``spare inputs: 1 not tied``), and on a
spare output that drives a net (``spare outputs: 1 connected``).

Decap
-----

The route stage of each level fills every gap with decap after global routing
and repair, fills the gaps narrower than a DECAPx1 with one-site fillers, and
takes every second decap cell of each row out again. The trunk, hold and ECO
stages took out the decap and fillers under and beside the cells that they
added or widened, and finish filled the rest with fillers.

.. list-table:: Decap on the finished layouts
   :header-rows: 1

   * - Level
     - Decap cells
     - Capacitance
     - Of which DECAPx10
   * - Partition
     - 9,613
     - 32.55 pF
     - 4,438
   * - Top (own cells)
     - 19,874
     - 87.08 pF
     - 14,300

The capacitance of each cell is its gate capacitance between VDD and VSS from
an ngspice AC analysis of the kit's extracted cell netlist at TT and 0.7 V
(``flow/decap_cap.py``): 0.56, 1.13, 2.19, 3.25 and 5.36 fF for DECAPx1, x2,
x4, x6 and x10 in RVT, and up to 2% more in LVT and SLVT. The eight
partitions add 260.4 pF to the top's own. The decap cells carry no
Liberty view, so they do not enter the power figures, and the sign-off IR
drop does not count their charge.
