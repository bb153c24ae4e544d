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

Run 1
-----

Run 1 used the partition of commit 374cdea (strip budgets of 700 ps in and
730 ps out) and the top of commit 3f2a2b2. Both were built with the
platform's RC table and timed here with the new tables.

.. list-table:: Endpoint slack shift in ps, stage minus sign-off, run 1
   :header-rows: 1

   * - Level
     - Stage
     - Check
     - Endpoints
     - Median
     - 95th percentile
     - Margin
     - Stage WNS
     - Sign-off WNS
   * - partition
     - placement
     - setup
     - 8651
     - 6.5
     - 55.2
     - 56
     - 29.0
     - 8.2
   * - partition
     - clock tree
     - setup
     - 8651
     - 0.2
     - 10.2
     - 11
     - 6.5
     - 8.2
   * - partition
     - global route
     - setup
     - 8651
     - -0.3
     - 15.0
     - 15
     - 8.1
     - 8.2
   * - partition
     - placement
     - hold
     - 12676
     - 5.8
     - 27.6
     - 28
     - -14.8
     - 5.5
   * - partition
     - clock tree
     - hold
     - 12676
     - 0.1
     - 4.0
     - 5
     - 3.4
     - 5.5
   * - partition
     - global route
     - hold
     - 12676
     - -0.2
     - 2.5
     - 3
     - -1.3
     - 5.5
   * - top
     - placement
     - setup
     - 10011
     - 35.4
     - 148.7
     - 149
     - -76.0
     - 10.0
   * - top
     - clock tree
     - setup
     - 10011
     - -0.5
     - 74.1
     - 75
     - -21.1
     - 10.0
   * - top
     - global route
     - setup
     - 10011
     - 1.4
     - 70.3
     - 71
     - -20.5
     - 10.0
   * - top
     - placement
     - hold
     - 12928
     - 31.4
     - 88.9
     - 89
     - 0.6
     - 4.2
   * - top
     - clock tree
     - hold
     - 12928
     - 1.1
     - 13.7
     - 14
     - -1.2
     - 4.2
   * - top
     - global route
     - hold
     - 12928
     - 0.0
     - 12.2
     - 13
     - -6.9
     - 4.2

The shift holds all that happens after the stage, not only the error of its
wire estimate. In the partition the upper 5% of the setup shift at placement
lies mostly in the delay line and the input stage (355 of 433 endpoints),
whose clock arrival is only known after the tree, and on global routes mostly
in the input stage (295 of 433), whose paths are padded for hold later in the
route step. In the top the upper 5% of the setup shift after the tree lies at
``smp_out_data`` (342 of 501 after the tree, 476 of 501 on global routes).
On those paths the trunk nets of the clock carry 1.4 to 1.7 times the
capacitance in sign-off that the estimate gave them (``clk_trunk_leg1`` 18.7
against 31.0 fF), so the launching partition's clock arrives about 80 ps later,
and hold buffers added in the route step lengthen the data path.

With the margins that the repair steps use today (no setup margin, hold 4 ps
in the partition and 6 ps at the top) the check fails on 11 of the 12 counts
and exits 1:

.. code-block:: text

   stage_margins: FAIL tracker_part,cts,hold: 4 ps kept, the shift needs 5 ps
   stage_margins: FAIL tracker,cts,setup: 0 ps kept, the shift needs 75 ps
   stage_margins: FAIL tracker,global_route,hold: 6 ps kept, the shift needs 13 ps

Only the partition's hold on global routes (3 ps against 4 ps kept) is met.

Not covered
-----------

The repair steps do not read ``flow/stage_margin_values.tcl`` yet, so the
layouts of this run were repaired with the old margins and the old RC table.
Placement repairs no hold, so its hold margins are given but have no step to
use them. The shift mode was not timed. Sign-off timing here is the router's
timer on OpenRCX parasitics at both corners, not the sign-off command's own
timing run.
