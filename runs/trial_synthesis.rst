Trial synthesis and the partition outline
=========================================

The partition was synthesized at the slow corner with every register kept
(``make synth-tracker_part``, commit ece4c2f). The first trial, run on the RTL
alone before the flow existed, compared the three allowed values of
``DET_SYMBOLS`` with the synthesis tool's own wire estimate.

.. list-table::
   :header-rows: 1

   * - DET_SYMBOLS
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - 2
     - 24,340
     - 3,628
     - 4,338
     - -7
   * - 3
     - 26,815
     - 3,766
     - 4,644
     - +4
   * - 4
     - 28,157
     - 3,903
     - 4,828
     - +2

Four detector symbols come nearest the planned 28,000 cells, so
``DET_SYMBOLS`` stays at 4. The flow's synthesis of the same RTL, with the
project's dont-use list and register policy, gives 23,783 cells (4 of them
SRAMs), 4,025 registers and 4,384.8 um2 (3,467.5 um2 of standard cells and
917.3 um2 of SRAM). After scan and placement repair the partition holds
25,390 placed cells.

The top's own logic (``make synth-tracker``, commit 43d9850) is 9,380 cells
with the eight partitions as black boxes, 2,934 registers and 1,563 um2, well
under the planned 16,000 cells.

Outline
-------

The outline script (flow/outline.py) adds the area of the scan flops
(+293 um2) and 8% for repair to the synthesized cell area, places the SRAMs,
and sizes the core for 53% utilization with the plan's aspect. This gives a
core of 84.672 x 111.78 um and a die of 86.832 x 113.94 um, against the
estimate of about 81 x 107 um at 0.13 um2 a cell (DR-9). The top then follows
from the partitions. With the scan gating of commit 78abdad the top's own logic
is 9,325 cells and 1,559.9 um2, which gives a hub of 29.592 um (1,916 um2 with
scan flops and 8% for repair, at 53% over the full height), seven vertical
channels of 4.32 um and an eighth at the right end, and a horizontal channel
of 9.72 um (under 10 um on the partitions' grid of 0.432 x 2.16 um). The die is
760.968 x 125.82 um (6.0:1).
