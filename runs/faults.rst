Faults of the own scripts
=========================

Each own script that the sign-off command does not run was run on a damaged
copy of the built files and on an undamaged copy, in the faults build folder.
The routed layouts of both levels came from the working build of 11297dd
(stage keys matched, nothing was rebuilt); the placed netlists, the top's
views, the hand-off files, the layer RC extraction and the stage margin
reports were built there from this branch. A copy holds the project, every
built file under 1 MB and the files that its entry ``needs``; the command ran
with the layout stages held (``make -o``). Router sessions ran on five cores
and the simulator with three threads. The damage is done by the scripts in
``tests/faults/``; the one fault in a source is a patch. Each run's log is
in ``copies/NAME.clean`` and ``copies/NAME.fault`` of the faults build folder.

Fourteen faults are entries of the configurations (``release = true``). Each
command passed on the undamaged copy, failed on the damaged one and printed
its ``says`` text. Time is the command's on the damaged copy.

.. list-table::
   :header-rows: 1

   * - Script (target)
     - Fault
     - How it fails
     - Where
     - Time
   * - check_floorplan.py (check-tracker_part)
     - ``smp_in_data[100]`` moved to the bottom edge in the placed DEF
     - ``pins smp_in_.*`` fails, ``misplaced: smp_in_data[100]``
     - tracker_part.toml ``pin_off_edge``
     - 1.5 s
   * - check_floorplan.py (check-tracker)
     - chain 17 cut open at the scan input of its 61st flop in the placed DEF
     - scan chain 17 (60 flops, does not reach ``scan_out[17]``) and coverage (98 flops off every chain)
     - tracker.toml ``broken_chain``
     - 1.4 s
   * - slvt_report.py (slvt-tracker_part)
     - 2,692 RVT cells swapped to SLVT in the placed DEF
     - own cells 29.0%, at most 28%
     - tracker_part.toml ``slvt_over_part``
     - 0.5 s
   * - slvt_report.py (slvt-tracker)
     - 1,709 of the top's RVT cells swapped to SLVT
     - own cells 29.0%; partition and both levels still pass
     - tracker.toml ``slvt_over_top``
     - 0.8 s
   * - clock_report.tcl (clock-tracker_part)
     - clock tree taken off the ``clk`` port in the routed database, by a router session
     - ``core_clk registers: no register clock pins found``
     - tracker_part.toml ``clock_cut_part``
     - 2.3 s
   * - clock_report.tcl (clock-tracker)
     - partition insertion at SS raised by 60 ps (``clock_insertion.slow.tcl``)
     - level skew at slow 64.5 ps, at most 50
     - tracker.toml ``part_insertion_late``
     - 3.5 s
   * - scan simulation (scan-sim-tracker_part)
     - scan enable of ``det_err[10]`` tied low in the routed netlist
     - the tracer passes, the simulation finds chain 1 wrong
     - tracker_part.toml ``scan_enable_part``
     - 2.7 s
   * - scan simulation (scan-sim-tracker)
     - scan enable of ``u_hub.u_apb.det_gain[6]`` tied low in the top's routed netlist
     - chain 17 wrong in 82 of 159 bits
     - tracker.toml ``scan_enable_top``
     - 10.7 s
   * - reset simulation (reset-sim)
     - patch: the reset of ``apb_pslverr`` left out
     - ``apb_pslverr`` unknown after the APB release, 20 unknown outputs
     - tracker.toml ``pslverr_unreset``
     - 0.3 s
   * - flat_timing.tcl (flat-timing)
     - ``clk_tap_part5`` a delay cell (HB4xp67) in the top's routed netlist
     - sample inputs hold -26.1 ps (func SS) to -23.9 ps (func FF), all four runs fail
     - tracker.toml ``part_clock_delayed``
     - 50 s
   * - lef_gds_check.py (check-lef-tracker_part)
     - ``det_err[3]`` moved by 48 nm in the hand-off LEF
     - 3 faults: shape without GDS pin, label off the pin, GDS pin of no LEF pin
     - tracker_part.toml ``lef_pin_moved_part``
     - 4.3 s
   * - lef_gds_check.py (check-lef-tracker)
     - ``smp_in_data[700]`` moved by 48 nm in the hand-off LEF
     - the same 3 faults
     - tracker.toml ``lef_pin_moved_top``
     - 6.2 s
   * - liberty_check.py at FF (check-liberty-tracker_part)
     - setup rise of ``offset[0]`` raised by 8 ps in the FF view
     - 2 arcs beyond 5 ps (+8.00, +7.97 ps)
     - tracker_part.toml ``liberty_arc_part``
     - 0.8 s
   * - layer_rc.py, top alone (layer-rc)
     - the top's extracted capacitance scaled by 1.1
     - every layer M2 to M7 off by -7.9% to -11.8%
     - tracker.toml ``rc_scaled``
     - 5.9 s
   * - stage_margins.py (stage-margins)
     - the top's place setup slacks raised by 100 ps
     - adds ``tracker,place,setup: 159 ps kept, the shift needs 202 ps``
     - by hand
     - 2.2 s
   * - liberty_check.py at FF (check-liberty-tracker)
     - setup rise of ``apb_pwrite`` raised by 8 ps in the FF view
     - adds 2 arcs beyond 5 ps to the 3 of the clean view
     - by hand
     - 2.7 s
   * - handoff-check
     - ``det_err[3]`` moved in the partition's hand-off LEF
     - adds ``check-lef-tracker_part failed`` to the two Liberty failures
     - by hand
     - 60 s

Scripts that fail on the clean build
------------------------------------

* ``check-tracker`` failed the port band on the clean build of 11297dd: the
  sample data inputs' port buffers are delay cells since that commit, and the
  check took only BUF cells as port buffers (1 of 1537 inputs, 1536 cells
  counted as intruders). The check now takes a delay cell too (e7a1d71).
* ``check-liberty-tracker_part`` fails at SS (40 arcs) and TT (1 arc) on
  ``rdx_out_data``, up to -7.00 ps, and ``check-liberty-tracker`` at all three
  corners on ``scan_out[16]`` (up to -10.55 ps at SS, -5.42 ps at FF): the
  views leave out the last wire to an output (runs record Hand-off views). So
  ``handoff-check`` fails too, and neither it nor the top's Liberty check can
  be an entry; the partition's entry runs the script at FF alone.
* ``layer-rc`` fails on the partition: M6 capacitance off by -4.5% with a
  standard error of 0.8%, too loose to judge (the README's 2.1% came from the
  layouts of 3f2a2b2). The entry runs the script on the top alone.
* ``stage-margins`` fails on six margins of the current layouts: partition cts
  and global route setup (23 and 24 ps kept, 36 and 35 needed), partition
  place, cts and global route hold (28, 5, 3 kept; 31, 7, 4 needed) and top
  cts hold (22 kept, 24 needed). No entry; shown by hand.

Faults that did not fail
------------------------

* The partition's clock report judges only that every clock reaches
  registers; its insertion and skew are judged at the top. The partition's
  whole clock tree swapped from LVT to RVT (106 buffers, insertion at SS 179.6
  to 224.7 ps) passed the top's level skew at 49.6 ps of 50, and the trunk and
  taps above the partitions at RVT (18 buffers) passed at 45.6 ps. Both are
  within the limits, not failures of the script.
* A partition's clock tap swapped to a smaller cell in the routed database
  cannot be tested by the clock report: the new cell's pins miss the routed
  wires and the extraction stops, which is a crash and no catch. The clock
  report's entry damages the partition's insertion figure instead, and flat
  timing takes the swapped tap in the netlist.

Not checked
-----------

The entries were validated with ``signoff validate`` but not run by the
sign-off command, which runs them only with ``--release``. They need files
that a build holds only after ``make handoff``, the partition's
Liberty figures (``liberty-figures-tracker_part``), ``layer-rc-extract`` and
``clock-tracker_part``. The flow steps that write the checked files (the
Liberty figures, the extraction and the stage reports) were not damaged
themselves, only the files that the comparing scripts read. The trunk report
(``trunk-tracker``) gives no verdict and has no fault.

Release runs
------------

``signoff run --release`` ran at both levels on the working build of commit
c1a129e, whose routed databases equal those of the clean run of d5afc89
(runs record Clean sign-off). The partition's configuration has one entry
more than before, ``liberty_wire_part``: the slow view with the capacitance
of ``rdx_out_data[22]`` set to zero, which the Liberty check must find
(``tests/faults/view_wire_dropped.py``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Faults caught
     - Time, jobs
   * - top
     - SIGNOFF PASS, 31 checks
     - 8 of 8
     - 86 minutes, 6
   * - partition
     - SIGNOFF PASS, 30 checks
     - 7 of 7
     - about 20 minutes, 6

Each entry passed on the undamaged copy and failed on the damaged one with
its text. The top's ``rc_scaled`` entry reads the extraction held in the
working build's layer RC folder, which came from an earlier top than that of
c1a129e and on which the top's table passes. On the extraction of the clean
run's top the undamaged check fails (top M2, M5 and M7), so that entry can
pass a release run there only once the table holds again.

The release runs were made again in the build of the clean ``make signoff``
of the release commit ce1e445, after ``make handoff handoff-check``, the
top on eleven jobs and the partition on four, side by side:

.. code-block:: text

   SIGNOFF PASS tracker_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ERROR faults       7 of 8 items passed, 149 s
           error rc_scaled: the command fails without the fault
   SIGNOFF FAIL tracker (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

The partition passes with its seven faults caught. At the top every check
but ``faults`` passes, and seven of its eight faults are caught. The eighth,
``rc_scaled``, runs the top's layer RC check first on the undamaged copy,
and that fails on this build's extraction (M2 -5.7%, M5 -3.9%, M7 -3.5%,
runs record Layer RC tables, run 6). It is the listed layer RC miss of the
top, and the release at the top stays open on it.

Release 1.1
-----------

With the top's channel nets spaced and its table fitted to such a layout,
the top's layer RC check passes undamaged on the layouts of commit 34ae8f5,
so the fault entry ``rc_scaled`` can be judged again. A first
``signoff run --release`` of the top ran on six jobs in the build of trial
build D, whose top is byte-equal to that of 34ae8f5 but whose build held
the partition copied from another build, without its own sign-off run,
clock report or power figure:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail tracker_part: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR faults       7 of 8 items passed, 162 s
           error part_insertion_late: the command fails without the fault: ... couldn't read file "build/clock_report/tracker_part/clock_insertion.slow.tcl"
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 12.527, recorded as 249.33 (within 4.99)

Those three come from the build folder, which lacked the partition's
sign-off run, its clock report and so its power; ``rc_scaled`` and the six
other faults were caught. The release runs of both levels were then made
in the build of the clean ``make signoff`` of 34ae8f5, which holds all of
these, after ``make handoff handoff-check integration-figures``, the top on
eight jobs and the partition on four, side by side:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 92 s
   SIGNOFF PASS tracker_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       8 of 8 items passed, 146 s
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels pass with every fault caught, ``rc_scaled`` included: the
partition in 35 minutes and the top in 64 minutes.

``make layer-rc-regions`` gives no verdict, like the trunk report, and has
no fault entry. Given a partition name that the DEF does not hold, it stops
with ``layer_rc_regions: no instance of nonexistent in .../routed.def`` and
exit status 1.

Release 1.2
-----------

The changed top's configuration (``signoff/tracker_status.toml``) has seven
faults of its own: six of the own scripts' faults above, planted in the
changed top's finished DEF, netlist and hand-off LEF and in the patched RTL
(``pslverr_unreset_status`` patches the released RTL, and the build step
applies the ECO's patches on top of it), and ``status_change_crossed``,
which swaps the new inputs of the two changed registers in the change list
and expects ``make status-verify`` to fail (``points unequal``).

The first ``signoff run --release`` of the changed top, in the working build
of commit be37ab0 (67 minutes on 8 jobs, beside the clean run), passed every
check but one fault:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 109 s
           error status_change_crossed: the command fails without the fault: make: *** [flow/status_eco.mk:78: status-verify] Error 1
           note: the project is over 3 GB, so its copies lack 136 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tracker_status (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

The copy lacked the cell libraries over 1 MB, so the script stopped on the
undamaged copy as well (``no liberty for AND2x2_ASAP7_75t_L ...``), which is
the failure a missing input must give. Commit 1604cc9 adds those libraries
to the entry's ``needs``.

The second release run, in the working build of commit 1604cc9 (70 minutes
on 8 jobs, beside the clean run and a CI run), passed with every fault
caught:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 122 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tracker_status: 32 passed; not applicable: antenna, rebuilt

Commit 1604cc9 differs from be37ab0, whose clean ``make signoff`` is
recorded in the runs record Clean sign-off, only in this ``needs`` list,
which only a release run reads.

Release 1.3
-----------

The partition's ``signoff run --release`` ran on the clean build of commit
13c8a7f after its hand-off (hand-off run 8), with the fault list of commit
00baf81. All 8 faults were caught, the new ``spare_live_part`` among them:
its build moves one spare flop's D pin onto a live net of the placed DEF,
and the floorplan and scan check then fails scan coverage.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - before the hand-off
     - 5 of 8; ``lef_pin_moved_part``, ``liberty_arc_part`` and
       ``liberty_wire_part`` failed without the fault, since the hand-off
       files that they damage did not exist yet
   * - after the hand-off, fault list of 13c8a7f
     - 7 of 8; ``liberty_wire_part`` dropped the wire inside the block of
       ``rdx_out_data[22]``, which holds 1.56 fF on this layout, and the view
       stayed within the check's 5 ps
   * - after the hand-off, fault list of 00baf81
     - 8 of 8, SIGNOFF PASS; the fault now drops the 3.46 fF of
       ``rdx_out_data[32]``, which moves the view by up to 6.3 ps

The top's release run, with ``spare_live_top`` among its faults, was not
made: the top's sign-off run of the clean build fails the clock check. The
top's fault was run by hand on the placed DEF of the first top built with
spare groups, where the floorplan and scan check failed with one scan flop
off every chain and the scan enable check with one flop off the scan_en
tree.
