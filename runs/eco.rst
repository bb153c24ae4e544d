Routed ECO
==========

The ECO stage (``make eco-tracker_part``, ``make eco-tracker``, plan section
Routed ECO) was run on the routed databases of the working build of both levels,
with the sources of the ``eco`` branch and four threads. The partition's
``6_route.odb`` was built at 11:21 UTC and the top's at 11:29 UTC on the views
of that partition. Each stage ran through its command in the Makefile, on a
copy of the databases in the branch's own build folder. Neither level needed
a change, so the rounds were also tried on earlier routed databases with
changes to make.

Partition
---------

The routed partition met every target before any change, so the stage kept
``6_route.odb`` as ``6_eco.odb`` after one report (2.4 minutes in all). The
finish stage read it and wrote a ``final.def`` equal byte for byte to that of
the working build.

.. code-block:: text

   eco: routed database, setup worst +32.14 ps with 0 ends short, hold worst +6.86 ps with 0 short, 0 slew, 0 cap and 0 fanout violators; 2.4 min
   eco: stopped, every target met; 6_route.odb kept as 6_eco.odb

Top
---

The top also met every target before any change: setup +28.43 ps in the core
clock group at SS with ``scan_en`` at 0, hold +7.14 ps at FF (a sample data
input of ``u_part0``), and no pin over a limit. The stage kept ``6_route.odb``
(2.9 minutes), and the finish stage again wrote the working build's
``final.def``.

The first run of this report read the SDC only before extraction. The port
delays count from the mean clock arrival, which the SDC takes when it is
read, so the sample inputs were timed against the arrival on estimated wires
and showed 1,087 hold ends down to -9.66 ps. Read again on the extracted wires,
as the finish stage does, the same ends pass with +7.14 ps.

Correlation with sign-off
-------------------------

``signoff run --only slack,electrical`` on the finished layouts of both levels
passed both checks. Setup agrees with the ECO report to 0.04 ps. Hold in the
report is lower than in sign-off by 1.3 ps in the partition and 4.1 ps at the
top, so the report errs on the safe side there.

.. list-table:: Worst slack in ps, ECO report against sign-off
   :header-rows: 1

   * - Level
     - Setup, ECO
     - Setup, sign-off
     - Hold, ECO
     - Hold, sign-off
   * - partition
     - +32.14
     - +32.18
     - +6.86
     - +8.20
   * - top
     - +28.43
     - +28.43
     - +7.14
     - +11.22

Trial with raised targets
-------------------------

Neither routed level of this build gave the change list any work, so the
rounds were tried on the earlier routed partition (working build of 09:42 UTC,
setup +25.87 ps and hold +5.33 ps on OpenRCX) with targets of +40 ps setup and
+8 ps hold, passed in a settings file of the trial. These are no design
targets.

.. list-table:: Trial on the partition, setup +40 ps and hold +8 ps
   :header-rows: 1

   * - Round
     - Changes (size, Vt, hold)
     - Nets rerouted
     - DRC
     - Setup worst / ends short
     - Hold worst / ends short
     - SLVT
     - Minutes
   * - before
     -
     -
     -
     - +25.87 / 91
     - +5.33 / 7
     - 19.72%
     - 2.4
   * - 1
     - 18, 52, 7
     - 50
     - 0
     - +28.62 / 36
     - +8.07 / 0
     - 19.76%
     - 3.5
   * - 2
     - 5, 11, 0
     - 10
     - 0
     - +28.62 / 21
     - +8.07 / 0
     - 19.77%
     - 3.2

Round 3 found nothing more to change. The 21 ends left are output ports
(``det_err``, ``det_valid`` and one bit of ``rdx_out_data``), whose paths hold a
scan flop, SLVT cells and a port buffer under ``dont_touch``, and so leave
nothing to swap. Every round routed clean, and the detailed route of a round
took under two seconds.

On the top, the rounds were tried with the design targets on the working
build's routed top of 10:29 UTC, which had been placed on the earlier
partition views and missed setup on the ``det_gain`` broadcast into
``u_part7`` and ``u_part6``.

.. list-table:: Trial on the top of 10:29 UTC, design targets
   :header-rows: 1

   * - Round
     - Changes (size, Vt, hold)
     - Nets rerouted
     - DRC
     - Setup worst / ends short
     - Hold worst / ends short
     - Minutes
   * - before
     -
     -
     -
     - -61.16 / 7
     - -7.77 / 766
     - 3.8
   * - 1
     - 5, 13, 1
     - 12
     - 0
     - -60.79 / 4
     - -7.86 / 765
     - 5.4
   * - 2
     - 0, 2, 0
     - 0
     - 0
     - -60.79 / 2
     - -7.86 / 765
     - 4.7

The two setup ends left are ``det_gain[7]`` of ``u_part7`` and ``u_part6``,
whose paths run through the broadcast chain of about twenty repeaters. These
are under ``dont_touch``, so the change list leaves them, and what it found on
the cells around them came to 0.4 ps. All 765 hold ends left are sample data
inputs, which take no hold cells. Detailed routing took 116 s and 92 s in the
two rounds, against under two seconds in the partition.

An earlier version of the change list upsized cells for model gains under
1 ps. On this top, two BUFx12f in the same broadcast chain took the end of
``u_part7`` from -61.16 ps to -63.03 ps: their nets were routed again and the
wires into them grew. The change list now charges an upsized cell for the
slower wire into it and asks 2 ps of gain of it.

Route stage repair
------------------

The repair on extracted wires in the route stage (``tools/hooks``) was kept.
It works on the router's own extraction, which reads more capacitance than
OpenRCX, and leaves more setup slack than it reports: on the partition it
ended at setup +15.42 ps and hold +8.30 ps, against +32.14 ps and +6.86 ps on
OpenRCX. Both steps only add or swap cells, so the ECO undoes nothing the
hook did. They differ in the modes timed: the top's hook repairs hold with
``scan_en`` at 0, and on the top of 10:29 UTC the ECO found one shift path
it had left, the scan input of ``u_hub.u_core_reset_sync.first_stage``
(+0.63 ps), and mended it with one hold buffer.

Builds of the flow
------------------

From commit 26dcfc6 the stage runs in every ``make`` build, with eight
threads. On the top of that commit (margins of commit 8646d3d) the read wrap
missed setup by 3.49 ps on two bits, through repeaters that are dont_touch,
and the stage had no change to make. From commit 346deb4 a dont_touch cell may
take a vt swap, which keeps its footprint and wires. Run on the same database,
round 1 swapped four repeaters of the read wrap to SLVT:

.. code-block:: text

   eco: routed database, setup worst -3.49 ps with 2 ends short, hold worst +0.02 ps with 33 short, ...
   eco: round1: 0 size, 4 vt, 0 hold, 0 buffer, 0 nets rewired, 0 DRC; setup worst +7.10 ps with 0 ends short, hold worst -0.42 ps with 61 short, ...; dropped; 6.5 min

The round was dropped, because its hold on the sample inputs (which take no
hold cells) fell below the target, so the database was kept as routed. The
same commit made the sample inputs' port buffers slower delay cells, and on
the layouts of that commit (the build of the sign-off runs) both levels met
every target before any change:

.. code-block:: text

   tracker_part  eco: routed database, setup worst +32.43 ps with 0 ends short, hold worst +6.99 ps with 0 short, 0 slew, 0 cap and 0 fanout violators
   tracker       eco: routed database, setup worst +26.27 ps with 0 ends short, hold worst +8.22 ps with 0 short, 0 slew, 0 cap and 0 fanout violators

A trial of a denser M7 grid at the top (pairs every 5.8 um, against the IR
drop of the sign-off runs; not committed) routed the top with the read wrap
25.9 ps short of setup. The stage then ran three rounds of vt swaps, all on
the path's cells, with no net routed again and no routing violation:

.. list-table::
   :header-rows: 1

   * - Round
     - Vt swaps
     - Setup worst after (ps)
     - Ends short of +5 ps
     - Hold worst after (ps)
     - Minutes
   * - before
     - 
     - -25.90
     - 5
     - +12.74
     - 2.3
   * - 1
     - 15
     - -0.94
     - 2
     - +13.03
     - 4.1
   * - 2
     - 2
     - +3.45
     - 2
     - +12.77
     - 4.5
   * - 3
     - 2
     - +5.29
     - 0
     - +12.77
     - 4.3

Report check
------------

The change list stops with an error on a report it cannot read, and writes no
list. Four damaged copies of the top's report were given to it, and each
exited with code 1:

.. code-block:: text

   eco changes: bad_number.rpt:51: '+28.4.3' is not a number
   eco changes: stray_line.rpt:6: line not understood: 'Warning: something the tool printed'
   eco changes: no_section.rpt:56: section nets where limits was due
   eco changes: no_end.rpt: report ends without its end line

The undamaged report gave an empty list and exit code 0.

Not checked
-----------

* The whole ``make`` chain: each stage ran through its own command, on copies
  of the working build, with four threads in place of the flow's eight.
* Slew, capacitance and fanout repair from a report: neither level had a
  violator. One split of two load pins onto a new buffer was applied by hand
  and routed clean.
* The rerun of ``detailed_route`` after a stop on pin access never ran.
* Equivalence, scan simulation and flat timing of a layout that the ECO
  changed: both kept databases are unchanged.
