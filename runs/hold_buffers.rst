Hold buffers
============

Release 1.1's top carried 3,887 hold buffers. They followed the clock tree
stage's hold margin of 30 ps, the largest of every measurement, and the
imbalance of the trunk, rather than the design's short paths: a trial with a
22 ps margin took 1,535. In release 1.3 the top's clock tree and global
routing stages repair no hold. The first hold repair of the top runs after
the trunk stage, on extracted wires (``make hold-tracker``, scan_en at 0 and
the sample data inputs left out), and the ECO stage then closes what remains
in both modes. The figures come from the clean build of commit 13c8a7f,
counted by ``make trunk-tracker`` (``hold_buffers.rpt``), which follows each
hold buffer forward through buffers to the pin that it serves.

.. list-table:: Hold buffers of the top by the pin they serve
   :header-rows: 1

   * - Cause
     - Buffers
   * - top scan shift (SI pins of the hub's and channel's flops)
     - 864
   * - top register data (D pins)
     - 124
   * - other outputs (ports other than the sample outputs)
     - 124
   * - other (pins that are none of the above, such as clock-gate enables)
     - 103
   * - sample inputs
     - 2
   * - sample outputs
     - 0
   * - partition inputs (hops and broadcasts)
     - 0
   * - total
     - 1,217

The hold stage added 1,165 buffers in four rounds on the router's own
extraction and left hold at +6.1 ps in func mode, and the ECO stage added one
more on OpenRCX wires (hold +2.3 ps in both modes). Most of the buffers serve
scan shift paths between the hub's and the channel's flops. The sample
outputs, which took 726 buffers in release 1.1, take none in this build;
which of their paths would have missed without a margin was not read. On trial
build B, whose hold stage undid three of its four rounds (each cost setup
that was met), the ECO stage added 717 and the top carried 1,443.

.. list-table:: Hold buffers by level
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.3 (clean build of 13c8a7f)
   * - Top
     - 3,887
     - 1,217
   * - Partition
     - 1,348
     - 1,729

Release 1.1's top count is that of its clean build (34ae8f5), and its
partition count that of trial build 0, whose partition sources and flow are
release 1.1's. The aim of at most 1,943 buffers at the top, half of release
1.1's, is met with 1,217, 31% of release 1.1's. The partition's count rose
from 1,348 to 1,729. The partition repairs hold as before, on margins now
taken from this release's layouts (4 ps at the tree and on global routes,
against 8 and 6 ps), and its tree was built again on the fitted clock RC (83
buffers against 108). Which paths took the extra buffers was not read.
