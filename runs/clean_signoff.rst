Clean sign-off
==============

``make signoff SIGNOFF_FLAGS=--record`` ran once on a fresh clone of commit
887ebc6 with an empty build folder (a link to a new folder under
/var/cache), eight threads in every layout session and ``SIGNOFF_JOBS=8``.
It built both levels from the RTL to GDS, ran the sign-off command on the
partition and then on the top, each with ``--record``, and then every own
check of the target: the floorplan and scan checks, the SLVT share, the
clock reports at both corners, the reset and scan shift simulations, flat
timing in both modes at SS and FF, the layer RC tables, the stage margins and
the trunk report.

The run took 92 minutes (5,524 s) from the first stage to the last check:
about 18 minutes to build both levels to GDS, 17 for the partition's
sign-off run, 54 for the top's, and 3 for the own checks. The
target ended with exit status 2, because the top's sign-off run failed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop VDD / VSS
   * - partition
     - SIGNOFF PASS, 28 checks passed
     - +27.8 ps
     - +8.1 ps
     - 29.57 mW
     - 0.398% / 0.420% (0.6%)
   * - top
     - SIGNOFF FAIL, 28 checks passed, IR drop failed
     - +13.3 ps
     - +12.5 ps
     - 249.5 mW
     - 1.492% / 1.934% (1.9%)

The top fails static IR drop on VSS by 0.034 points, 13.5 mV at
``clkbuf_leaf_2_clk_tap_local0_out`` (78.57, 8.1 um) in the horizontal
channel under partition 0. The drop along the channel rises from about
8.5 mV, the share of the M8 and M9 straps and the bumps, to 13.5 mV between
the M7 pairs at 73.7 and 85.4 um, where the channel's clock buffers and the
754 hold buffers of the sample outputs of partitions 0 to 3 crowd the rows.
Those partitions came 23 ps early out of the routed trunk (runs record Top
clock trunk), so their sample outputs took hold buffers. Every other check
passes, DRC included (0 violations beyond the 196,360 markers of the rules
that stock blocks break too). Coverage is 99.5% of lines and 99.3% of
branches, mutants 100% and 95%, and the core clock's mean arrival 560 ps at SS.

A top with M7 pairs twice as dense (every 5.8 um, not committed) was built
after this run to try the grid; its IR drop and timing are in the runs record
Routed ECO and below when measured.

Worst path of each group
------------------------

Read from the sign-off command's timing reports of the run (the first path of
each group in ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). The shift
mode runs both clocks at 10 ns.

.. list-table:: Partition
   :header-rows: 1

   * - Mode, check
     - Slack
     - Path
     - What limits it
   * - func, setup at SS
     - +27.8 ps
     - ``u_input.stage_b_lanes[90]`` to ``u_tone.middle_power_sum_t1[13]``
     - the timing-tone power sum, an adder chain in one cycle from the input
       stage
   * - func, hold at FF
     - +8.1 ps
     - ``u_tone.on_power_x_t1[2]`` to ``u_tone.middle_power_x_t1[6]``
     - a short register-to-register path, padded to the hold margin of the
       repair steps
   * - shift, setup at SS
     - +5,717.8 ps
     - ``u_input.stage_b_lanes[47]`` to ``scan_out[0]``
     - the scan output's budget at the 10 ns shift clock
   * - shift, hold at FF
     - +8.1 ps
     - as in func
     - as in func

.. list-table:: Top
   :header-rows: 1

   * - Mode, check, group
     - Slack
     - Path
     - What limits it
   * - func, setup at SS, ``core_clk``
     - +13.3 ps
     - ``u_part0`` to ``u_part7`` (read wrap)
     - the wire across the strip, a repeater chain of 725 um in one cycle,
       with the derates on 400 ps of unshared clock
   * - func, setup at SS, ``apb_clk``
     - +4,809.9 ps
     - ``apb_paddr[7]`` to ``u_hub.u_apb.apb_prdata[5]``
     - the 4.5 ns port budget
   * - func, setup at SS, path delay
     - +300.5 ps
     - ``u_hub.u_apb.held_window[3]`` to ``u_hub.u_core_set.core_reciprocal[7]``
     - the one-period bound on the held register set
   * - func, hold at FF, ``core_clk``
     - +12.5 ps
     - ``u_station0.sum_out[6]`` to ``u_hub.u_window.g_entry[13].entry[6]``
     - a short path from the channel into the hub, padded to the hold margin
   * - func, hold at FF, ``apb_clk``
     - +27.9 ps
     - ``u_hub.u_apb.gain[7]`` to ``u_hub.u_apb.committed_gain[7]``
     - a register-to-register copy in the APB block
   * - shift, setup at SS, ``core_clk``
     - +4,941.1 ps
     - ``u_part7`` to ``scan_out[14]``
     - the scan output's budget at the 10 ns shift clock
   * - shift, hold at FF
     - as in func
     - as in func
     - as in func

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - all passed (port buffers in the band, channels 4.32 and 9.72 um, 18
       chains stitched)
   * - SLVT share
     - 18.7% partition, 23.2% top, 19.0% both levels (at most 28%)
   * - clock skew and insertion, SS
     - partitions 25.1 ps apart (at most 48), levels 14.9 ps apart (at most 50)
   * - clock skew and insertion, FF
     - partitions 14.6 ps apart, levels 1.6 ps apart
   * - reset, four states
     - control outputs known 5 ``clk`` and 3 ``apb_pclk`` edges after each
       release, APB first and core first
   * - scan shift
     - 2 chains of the partition and all 18 of the top, no wrong bit
   * - flat timing, func
     - setup +16.6 ps at SS, hold +8.3 ps at FF (sample inputs +17.3 ps)
   * - flat timing, shift
     - setup +293.6 ps at SS, hold +8.3 ps at FF
   * - layer RC tables
     - every signal layer of both levels within 5%, the worst the top's M6 capacitance at -3.6%
   * - stage margins
     - every committed margin covers the 95th percentile of its shift (runs record Stage margins, run 5)
   * - trunk report
     - branch arrivals and stage delays as in the runs record Top clock trunk, section Layouts of the sign-off runs; 3,899 hold buffers, 754 on the sample outputs

Not checked
-----------

* ``signoff run --release`` ran on the partition of this commit (SIGNOFF
  PASS, its six faults caught) in the working build, whose layouts equal
  those of this run. It was not run at the top.
* The timing views' check (``make handoff-check``) is not part of the
  target; on these layouts it fails on the outputs listed in signoff/pending.
* The layouts of this run stay in its build folder outside the repository;
  the working build of the same commit holds the same databases.

The top grid of commit c1a129e
------------------------------

Commit c1a129e puts the top's M7 strap pairs twice as close (every 5.8 um)
against the drop above. ``make signoff`` was started again from a clean
checkout of that commit with an empty build folder. It rebuilt both levels to
GDS, and the routed ECO of the top took the same rounds as on the working
build (setup -25.90, -0.94, +3.45 and +5.29 ps, runs record Routed ECO). The
partition's sign-off run passed every check it reached (28 of them, its
layouts equal those of 887ebc6), and the run was then stopped, because the
top's sign-off run would not have ended within the session.

The top of that commit was signed off by a whole run of the sign-off command
with ``--record`` on the working build of the same commit, which holds the
same databases, with the partition's report of the clean run of 887ebc6:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop VDD / VSS
   * - top (c1a129e)
     - SIGNOFF PASS, 29 checks passed
     - +5.3 ps
     - +15.1 ps
     - 249.3 mW
     - 1.388% / 1.624% (1.9%)

The worst setup path is still the read wrap (``u_part0`` to ``u_part7``,
+5.3 ps) and the worst hold path of the core clock a read hop into station 5
(``u_rdx_hop5.data_out[45]`` to ``u_station5``, +15.1 ps). On the same build the
own checks of the top pass: the floorplan and scan check, the SLVT share
(23.0% top, 19.0% both levels), the clock report (partitions 25.6 ps apart
at SS and 15.1 ps at FF, the levels 26.9 and 11.8 ps apart), the scan shift
through all 18 chains, and flat timing (setup +11.0 ps at SS on the read
wrap, hold +8.3 ps at FF, sample inputs +14.5 ps). The trunk report gives
3,556 hold buffers (480 on the sample outputs) and every group of core
registers within 42.1 ps at SS and 34.8 ps at FF, partitions 4 to 7 about
20 ps after 0 to 3. The partition's own checks, the reset simulation, the
layer RC tables and the stage margins were not run again on this top.

Clean run of commit d5afc89
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran again on a fresh clone of commit
d5afc89 with an empty build folder, eight threads in every layout session and
``SIGNOFF_JOBS=8``. The commits after c1a129e changed documents and pending
rows only, so this run builds the layouts of c1a129e. It rebuilt both levels
from the RTL to GDS, ran the sign-off command on the partition and on the
top with ``--record``, and then every own check of the target.

The run took 121 minutes (7,277 s). For 86 of them the top's
``signoff run --release`` on the working build ran beside it on six jobs, so
the machine was oversubscribed and the time is longer than the 92 minutes of
the clean run of 887ebc6. The routed databases of both levels and the top's
SPEF are byte-equal to those of the working build of c1a129e, on which the
release runs were made. The GDS files differ in their bytes and were not
compared further.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop VDD / VSS
   * - partition
     - SIGNOFF PASS, 28 checks passed
     - +27.8 ps
     - +8.1 ps
     - 29.57 mW
     - 0.398% / 0.420% (0.6%)
   * - top
     - SIGNOFF PASS, 29 checks passed
     - +5.3 ps
     - +15.1 ps
     - 249.3 mW
     - 1.388% / 1.624% (1.9%)

The worst paths are those of the working build's run above: the read wrap
from ``u_part0`` into ``u_part7`` at +5.3 ps of setup, and the read hop into
station 5 at +15.1 ps of hold. The partition's are those of the run of
887ebc6, whose partition layout this is.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - all passed
   * - SLVT share
     - 18.7% partition, 23.0% top, 19.0% both levels (at most 28%)
   * - clock skew and insertion, SS
     - partitions 25.6 ps apart (at most 48), levels 26.9 ps apart (at most 50)
   * - clock skew and insertion, FF
     - partitions 15.1 ps apart, levels 11.8 ps apart
   * - reset, four states
     - passed, APB first and core first
   * - scan shift
     - 2 chains of the partition and all 18 of the top, no wrong bit
   * - flat timing, func
     - setup +11.0 ps at SS (read wrap), hold +8.3 ps at FF (sample inputs +14.5 ps)
   * - flat timing, shift
     - setup +301.7 ps at SS, hold +8.3 ps at FF
   * - layer RC tables
     - FAIL on the top: M2 capacitance -5.6% (standard error 0.8%), M5 -3.8%
       (0.6%) and M7 -4.3% (0.9%); the partition passes on every layer
   * - stage margins
     - FAIL on the top's placement hold margin: 93 ps kept, the 95th
       percentile of this layout's shift is 99 ps; every other margin covers
       its shift
   * - trunk report
     - 3,556 hold buffers, 480 of them on the sample outputs

The target ended with exit status 2, on the layer RC and stage margin
checks. The top's table was fitted to the layouts of 8646d3d, before the
grid of c1a129e doubled the M7 strap pairs, and the three layers now read
low. The placement hold margin is measured and not used, because hold is not
repaired at placement. Both are flow bring-up results and are followed in
the runs records Layer RC tables and Stage margins.

Clean run of commit ce1e445, release 1.0
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once more on a fresh clone of
commit ce1e445, the release commit, with an empty build folder and the same
thread counts. Against d5afc89 that commit changes the hand-off check, the
layer RC script (clock nets left out of the signal layers, and the clock
report), the integration figures, a release fault and documents, and no
input of a layout stage. The run took 116 minutes (6,958 s). For part of it
a trial build of the top, its sign-off run and a CI run shared the machine.

Both levels gave SIGNOFF PASS with the figures of the run of d5afc89
(partition +27.8 ps setup, +8.1 ps hold, 29.57 mW, IR 0.420%; top +5.3 ps,
+15.1 ps, 249.3 mW, IR 1.624%), and the routed databases of both levels and
the top's SPEF are byte-equal to those of that run and of the working build.
The top's ECO took the same rounds (setup -25.90 to +5.29 ps). The own checks
gave the results of the run of d5afc89: floorplan and scan, SLVT (18.7%,
23.0%, 19.0%), clock reports, reset, scan shift through all 18 chains and
flat timing (setup +11.0 ps at SS, hold +8.3 ps at FF) pass, the trunk
report counts 3,556 hold buffers, and the layer RC check (top M2 -5.7%,
M5 -3.9%, M7 -3.5%) and the stage margin check (top placement hold, 99 ps
needed, 93 kept) fail. The target ended with exit status 2 on those two.

Clean run of commit 1e7608e, placement hold margin
--------------------------------------------------

Commit 1e7608e raises the top's placement hold margin from 93 to 99 ps, the
95th percentile that the run of d5afc89 measured (``flow/stage_margins.py
--write``, which keeps every larger margin). No step uses that margin, but
the margins file is an input of every stage of both levels, so ``make
signoff`` ran on a fresh clone of 1e7608e with an empty build folder and
rebuilt both levels from synthesis. The run took 100 minutes (6,011 s);
from its fifth minute a trial build of the top shared the machine.

The routed and final databases of both levels are byte-equal to those of
the clean run of ce1e445 (layouts of c1a129e), as expected of a margin that
no step reads. Both levels gave SIGNOFF PASS (partition 29 checks, top 30)
with the figures above. The own checks gave the results of the run of
ce1e445 but one: the stage margin check now passes at both levels
(``stage_margins: every margin covers the 95th percentile of its slack
shift``). The layer RC check still fails on the top (M2 -5.7%, M5 -3.9%,
M7 -3.5%), so the target ended with exit status 2 on that check alone.

Clean run of commit 34ae8f5, release 1.1
----------------------------------------

Commit 34ae8f5 routes the top's long channel nets at twice the spacing,
fits the top's layer table to a top built so, and opens M4 and M5 to the
wrap nets on u_part7's right edge (runs record Layer RC tables, run 7).
``make signoff`` ran on a fresh clone of it with an empty build folder and
ended with exit status 0, the first clean run in which every own check
passes as well. It took 121 minutes (7,236 s); a release run and the
hand-off build of trial build D shared the machine for most of it. The
partition's databases are byte-equal to those of the runs before, and the
top's to those of trial build D.

.. list-table:: Sign-off command
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop VDD, VSS
     - Power
   * - partition
     - SIGNOFF PASS, 29 checks
     - +27.8 ps
     - +8.1 ps
     - 0.398%, 0.420%
     - 29.57 mW
   * - top
     - SIGNOFF PASS, 30 checks
     - +7.6 ps
     - +18.9 ps
     - 1.388%, 1.622%
     - 249.1 mW

The routing check notes that it holds nets on a non-default rule to the
LEF's spacing, not to the rule's own; the rule's spacing on the channel
nets is shown by ``make layer-rc-regions`` (next track taken along 0.2% of
their M2 wire and 0.4% of their M4 wire, where the router tapers the rule
at pins).

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - all passed
   * - SLVT share
     - 18.7% partition, 21.5% top, 18.9% both levels (at most 28%)
   * - clock skew and insertion, SS
     - partitions 13.5 ps apart (at most 48), levels 8.5 ps apart (at most 50)
   * - clock skew and insertion, FF
     - partitions 11.7 ps apart, levels 0.1 ps apart
   * - reset, four states
     - passed
   * - scan shift
     - 2 chains of the partition and all 18 of the top, no wrong bit
   * - flat timing, func
     - setup +2.1 ps at SS (gain broadcast into u_part7; read wrap +6.8 ps),
       hold +8.3 ps at FF (sample inputs +17.4 ps)
   * - flat timing, shift
     - setup +331.9 ps at SS, hold +8.3 ps at FF
   * - layer RC tables
     - every signal layer of both levels within 5% by two standard errors;
       top M2 +0.2%, M3 0.0%, M4 +0.8%, M5 -1.2%, M6 -3.7%, M7 -1.8%
   * - stage margins
     - every margin of both levels covers its 95th percentile
   * - trunk report
     - 3,887 hold buffers, 726 of them on the sample outputs

The top's table was fitted to trial build C, and these layouts are those of
trial build D, which it was not fitted to. The worst setup path of flat
timing is now the hub's gain broadcast into u_part7 (+2.1 ps), which the
trunk report shows with 64.1 ps of its 66.3 ps taken by the derates.

Clean run of commit be37ab0, release 1.2
----------------------------------------

Commit be37ab0 adds the status register ECO (runs record Status register
ECO). ``make signoff`` ran on a fresh clone of it with an empty build folder
and ended with exit status 0 in 125 minutes (7,510 s), with the first
release run of the changed top and a CI run sharing the machine for most of
it. It rebuilt both levels of release 1.1 byte-equal to the clean build of
34ae8f5 (the DEFs of both levels), applied the ECO with the same change list
and came out with the changed top's DEF byte-equal to that of the working
build in which the ECO was made. The sign-off command ran on the partition
and on the changed top, which is the top that ships; the released top was
not signed off again.

.. list-table:: Sign-off command
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop VDD, VSS
     - Power
   * - partition
     - SIGNOFF PASS, 29 checks
     - +27.8 ps
     - +8.1 ps
     - 0.398%, 0.420%
     - 29.57 mW
   * - changed top
     - SIGNOFF PASS, 31 checks
     - +7.6 ps
     - +18.9 ps
     - 1.388%, 1.622%
     - 249.1 mW

The changed top's frozen check passed with the figures of the working
build (26 cells added, none removed, resized or moved, 87 nets rerouted),
its equivalence and rtl checks compared the changed netlist with the
patched RTL, and its record check compared 20 figures with those recorded
from the working build.

.. list-table:: Own checks, on the changed top where the check reads the top
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan
     - partition all passed; changed top all passed on its finished DEF
       (``--filled``)
   * - SLVT share
     - 18.7% partition; the changed top's finished DEF 9.0% own cells, 17.9%
       both levels (at most 28%)
   * - clock skew and insertion, SS
     - partitions 13.5 ps apart (at most 48), levels 8.5 ps apart (at most 50)
   * - clock skew and insertion, FF
     - partitions 11.7 ps apart, levels 0.1 ps apart
   * - reset, four states, patched RTL
     - control outputs known 5 ``clk`` and 3 ``apb_pclk`` edges after each
       release, APB first and core first
   * - scan shift
     - 2 chains of the partition and all 18 of the changed top, no wrong bit
   * - flat timing, func and shift
     - every group passes at SS and FF (runs record Flat timing, releases
       1.1 and 1.2)
   * - layer RC tables (released levels)
     - every signal layer within 5% of the extraction
   * - stage margins (released levels)
     - every margin covers the 95th percentile of its slack shift
   * - trunk report (changed top)
     - 3,887 hold buffers, 726 of them on the sample outputs

The layer RC and stage margin checks judge the flow that built the released
levels and ran on those; the ECO adds no stage that they cover.

Clean run of commit 13c8a7f, release 1.3 in progress
----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a fresh clone of commit
13c8a7f with an empty build folder, from 16:59 to 18:49 (109 minutes). From this release
the partition's sign-off run goes on while the top is built, and the top's
while the own checks run. An earlier start of the same commit with
``SIGNOFF_FLAGS="--release --record"`` was stopped, since the sign-off
command refuses to write a record in a release run; the release runs follow
the record, in runs of their own. The target ended with exit status 2.

.. list-table:: Sign-off command
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / FF
     - Hold at SS / FF
     - Power
     - IR drop VDD / VSS
   * - Partition
     - SIGNOFF PASS, 28 checks passed
     - +25.4 / +89.7 ps
     - +20.3 / +5.8 ps
     - 29.80 mW
     - 0.463% / 0.333%
   * - Top
     - SIGNOFF FAIL, 28 checks passed, clocks failed
     - +8.7 / +247.5 ps
     - +9.4 / +3.7 ps
     - 250.7 mW
     - 1.391% / 1.684%

The shift mode of the partition gives setup +5,684.0 ps at SS and hold as in
func. The top's shift mode gives setup +292.4 ps at SS. The top fails the
clock check alone: at TT the hub's registers see a clock slew of up to
172.7 ps (``u_hub.u_estimate.loop_err_valid``), and 723 of its 2,971 register
clock pins lie over the 60 ps limit (signoff/pending, ``top_clock_slew``).
Every other check of the top passes, DRC, LVS and IR drop included. The
record of both levels went to ``runs/signoff.csv``. The top's mutants are
caught at 100% and 95%, with 99.5% of lines and 99.3% of branches covered.

The partition's ``signoff run --release`` on the clean build, after ``make
handoff handoff-check`` (hand-off run 8), gives SIGNOFF PASS with 8 of 8
faults caught (runs record Faults, section Release 1.3). A first release run
before the hand-off lacked the hand-off files that three faults need, and a
second caught all but ``liberty_wire_part``, whose pin was moved to one that
the new layout gives a long wire. The top's release run was not made, since
its sign-off run fails the clock check.

.. list-table:: Own checks of the run
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - pass; 60 and 90 spare flops set aside
   * - SLVT share
     - pass: partition 19.9%, top's own cells 22.3%, both levels 20.1%
   * - spare cells, both levels
     - pass: largest distance 16.8 and 17.2 um on the placed DEFs
   * - clock reports at SS and FF
     - pass: partition skew 16.5 and 14.6 ps, level skew 15.2 and 0.6 ps
   * - reset, four-state
     - pass
   * - scan shift, partition and top
     - pass, 2 and 18 chains
   * - flat timing
     - FAIL: func SS setup -0.1 ps (detector weights into u_part7); func FF,
       shift SS and shift FF pass; hold +9.3 ps at SS and +5.9 ps at FF
   * - layer RC of the signal layers
     - pass on both levels
   * - clock estimate
     - pass (runs record Clock estimate)
   * - stage margins
     - FAIL: eight of twelve short by 1 to 10 ps (runs record Stage margins)
   * - trunk report
     - runs; core groups 30.9 ps apart at SS and 18.3 ps at FF

The bench was also run in Poppy by hand, with the platform's cell models for
the clock gate: every one of the top's 12 bench entries ended with BENCH
PASS.

Steering weights, layout of commit 4eb8dbc
------------------------------------------

Commit 4eb8dbc replaces the detector steering signs by steering weights
(runs record Detector steering). Its layouts were built with ``make
gds-tracker_part abstract-tracker_part gds-tracker`` in an empty build folder
from a clone of 4eb8dbc (28 minutes), and ``make signoff
SIGNOFF_FLAGS=--record`` then ran in the same folder from the clone brought
to commit 1dcca15. The commits between them change the testbench, the model's
notes and tests, documents, the scan shift targets and CI, and no input of a
layout stage, so make kept every stage (``inputs unchanged, kept``) and the
target ran the sign-off command and the own checks on those layouts. It took
38 minutes and ended with exit status 2. The figures are recorded in
runs/signoff.csv.

.. list-table:: Sign-off command
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - IR drop VDD, VSS
     - Power
   * - partition
     - SIGNOFF PASS, 28 checks
     - +22.4 ps
     - +7.4 ps
     - 0.334%, 0.428%
     - 29.77 mW
   * - top
     - SIGNOFF FAIL on clocks, 28 checks pass
     - +6.4 ps (read wrap)
     - +4.0 ps
     - 1.391%, 1.637%
     - 251.2 mW

The top's clock check fails the slew at TT in both modes::

    fail slew/func/TT: 162.59 ps (at most 60), u_hub.u_core_set.core_reciprocal[9]$_SDFFE_PP0P_/CLK; 759 of 2971 pins over

as on release 1.3's clean build (172.7 ps). The partition's die is the
frozen 88.992 x 117.18 um (10,428 um2, goal 10,430) at a placed
utilization of 54.7%, and the top's 777.384 x 130.14 um (101,169 um2, goal
101,230). Coverage is 100% of lines and branches at both levels, and the
mutant checks catch 100% and 85% in the partition and 96.7% and 95% at the
top.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, both levels
     - pass; start utilization 54.0% in the partition; 60 and 90 spare flops set aside
   * - SLVT share
     - pass: partition 21.6%, top's own cells 18.5%, both levels 21.4%
   * - spare cells
     - pass: largest distance 16.75 and 17.29 um; 787 cells of the vertical channels beyond 20 um (listed)
   * - clock reports
     - pass: partitions 6.8 and 5.3 ps apart at SS and FF, levels 0.7 and 7.1 ps
   * - reset, four states
     - pass
   * - scan shift
     - pass: ``tracker_part_scan_tb: passed on build/tracker_part/final.v`` (2 chains) and ``tracker_scan_tb: passed on build/tracker_part/final.v build/tracker/final.v`` (18 chains)
   * - flat timing
     - FAIL: func SS setup -13.4 ps on the detector weights (u_hub.det_gain[7] into u_part7) and -2.4 ps on the read wrap; hold +14.4 ps at SS and +6.1 ps at FF; func FF and shift pass
   * - layer RC of the signal layers
     - FAIL: partition M6 C +3.7% with a standard error of 0.8%, not judged within 5%; every other layer passes
   * - clock estimate
     - FAIL: top trunk C -6.4% (standard error 3.5%); partition and top leaves pass
   * - stage margins
     - FAIL: four of twelve short (partition tree and global-route hold, top placement and global-route setup)
   * - trunk report
     - runs; core groups 17.0 ps apart at SS and 23.5 ps at FF; 3,262 hold buffers, 2,037 of them on the sample outputs

The detector weight path is the one that release 1.3's build missed by
0.1 ps. The hub's register is now clocked 90 ps after u_part7's register at
SS, behind the five delay stages that the trunk stage gave the hub's branch,
and three of the partition's hold buffers sit on its ``detector_gain``
input::

    675.14 ^ u_hub.det_gain[7]$_SDFF_PP0_/CLK
    1506.26  data arrival time (u_part7/detector_gain[7]$_DFF_P_/D)
    1492.82  data required time

The sample outputs took no hold buffers on release 1.3's build and 2,037
here; the hold stage found 1,959 endpoints at up to -174 ps before its
repair. Which change of the partition's output timing caused it was not
read. Each miss stands in signoff/pending with its figure. The hand-off of
these layouts is hand-off run 9 (runs record Hand-off views). No release run
was made.

A second ``make signoff``, without ``--record``, then ran on a fresh clone of
commit fcf7d3f with an empty build folder and rebuilt every stage. It took 55
minutes and ended with exit status 2 on the same checks. Its finished DEFs
of both levels are byte-equal to those above, the record checks of both
levels pass (18 and 20 figures within 2% of runs/signoff.csv), the partition
gives SIGNOFF PASS with 29 checks and the top SIGNOFF FAIL on the clock check
alone with 29 passed. Its own checks pass and fail as listed above, with the
same figures.

Steering by projections: clean run of 00a4aef
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
00a4aef with an empty build folder, from 16:29 to 17:35 on this machine,
and ended with exit 2 on the layer RC check alone; every other own check
passed. Excerpts of the two sign-off runs follow (the partition's, then the
top's, last lines of each log).

.. code-block:: text

   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69 
   bench_throughput_bits_per_cycle=1536 synth_cells=28430 die_area_um2=10428 core_area_um2=9987.4 
   cell_area_um2=4862.6 wire_length_um=1.4455e+05 power_mw=31.055 period_ns=0.9259 
   setup_slack_ns=0.015886 hold_slack_ns=0.015734 timed_endpoints=18682 exceptions=2 
   excepted_endpoints=0
   SIGNOFF PASS tracker_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, 
   record
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  drc          3 of 3 items passed, 1880 s
   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69 
   bench_throughput_bits_per_cycle=1536 synth_cells=9403 die_area_um2=1.0117e+05 core_area_um2=99213 
   cell_area_um2=2611.5 wire_length_um=2.4675e+05 power_mw=260.66 period_ns=0.9259 
   setup_slack_ns=0.009401 hold_slack_ns=0.000122 timed_endpoints=20202 exceptions=12 
   excepted_endpoints=264 max_delays_ns=0.9259 latency_spread_cycles=0
   SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Steering in the frame of the common line: clean run of 8354bd8
--------------------------------------------------------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 58dc740 (build F,
from 22:07 to 23:01 on this machine) gave SIGNOFF PASS at both levels and
ended with exit 2 on flat timing (FF hold -1.26 ps) and the layer RC check.
The top's routed ECO then took a higher hold target (runs record Flat
timing), and the layouts that main held until commit 0531089 came from a
second clean run: a clean clone of
commit 03ba94f with an empty build folder (build G), brought up to commit
8354bd8, which changes only the top's hold target, before the top's routed
ECO ran. It ended with exit 2 on the layer RC check alone; flat timing,
clock RC, stage margins, the scan shift and reset simulations, the
floorplan checks (with the start utilization reported as the listed miss)
and the SLVT check passed. Its partition equals build F's. Excerpts of the
two sign-off runs follow (the partition's, then the top's, last lines).

.. code-block:: text

   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69
   bench_throughput_bits_per_cycle=1536 synth_cells=29672 die_area_um2=10428 core_area_um2=9987.4
   cell_area_um2=4963.6 wire_length_um=1.4905e+05 power_mw=30.97 period_ns=0.9259
   setup_slack_ns=0.035069 hold_slack_ns=0.013841 timed_endpoints=19102 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS tracker_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69
   bench_throughput_bits_per_cycle=1536 synth_cells=9403 die_area_um2=1.0117e+05 core_area_um2=99213
   cell_area_um2=2645.5 wire_length_um=2.4507e+05 power_mw=260.04 period_ns=0.9259
   setup_slack_ns=0.037725 hold_slack_ns=0.012099 timed_endpoints=20202 exceptions=12
   excepted_endpoints=264 max_delays_ns=0.9259 latency_spread_cycles=0
   SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bench entries of that run are those of 8354bd8, before case
``large_signal``; CI on a clean clone of commit 15788fb runs every case,
``large_signal`` with them. The top's ECO stopped 0.07 ps short of its
own hold target of 15 ps (round 3, which met it, gained less than 0.1 ps and
was dropped). The trunk stage left ``clk_tap_part0`` out of every pass for
want of room (runs record Trunk balance). The mutant draws of this run left
the partition's survivor 9 and the top's control survivor 100 (runs record
Coverage and mutants). No release run was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Projections (00a4aef)
     - Common line (8354bd8)
   * - Partition setup, hold
     - +15.9, +15.7 ps
     - +35.1, +13.8 ps
   * - Top setup, hold
     - +9.4, +0.1 ps
     - +37.7, +12.1 ps
   * - Flat timing, SS setup and FF hold
     - +6.9, +0.1 ps
     - +3.9, +7.9 ps
   * - Hold buffers at the top
     - 420
     - 860
   * - Minimum period of ``clk`` in the views
     - 918.6 ps
     - 922.0 ps
   * - Power
     - 31.06 and 260.66 mW
     - 30.97 and 260.04 mW

Tables fitted over two layouts: clean run of b121a96 (build I)
--------------------------------------------------------------

Commit b121a96 is commit 11583cd with both layer tables fitted over two
clean builds of that commit's RTL (runs record Layer RC tables, section
Tables fitted over two layouts of the steering in the frame of the common
line); main's commit 0531089 holds the same tables, so main's flow builds
these layouts. ``make signoff`` ran on a clean checkout of b121a96 with an
empty build folder (build I) in 63 minutes, and ended with exit 2 on the
stage margin check alone (the top's placement setup, 139.9 ps of shift
against 127 ps kept; runs record Stage margins). Flat timing, the layer RC
and clock RC checks, the scan shift and reset simulations, the floorplan
checks (with the start utilization reported as the listed miss), the SLVT,
spare and clock checks and the trunk report passed. Both levels gave
SIGNOFF PASS in that run. ``signoff run --record`` of both levels then ran
on the same layouts, one after the other, and wrote runs/signoff.csv; its
last lines (the partition's, then the top's):

.. code-block:: text

   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69
   bench_throughput_bits_per_cycle=1536 synth_cells=29672 die_area_um2=10428 core_area_um2=9987.4
   cell_area_um2=5003.2 wire_length_um=1.5009e+05 power_mw=31.191 period_ns=0.9259
   setup_slack_ns=0.021611 hold_slack_ns=0.015845 timed_endpoints=19102 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS tracker_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69
   bench_throughput_bits_per_cycle=1536 synth_cells=9403 die_area_um2=1.0117e+05 core_area_um2=99213
   cell_area_um2=2641.2 wire_length_um=2.4676e+05 power_mw=261.79 period_ns=0.9259
   setup_slack_ns=0.025719 hold_slack_ns=0.011179 timed_endpoints=20202 exceptions=12
   excepted_endpoints=264 max_delays_ns=0.9259 latency_spread_cycles=0
   SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's routed ECO met every target in two rounds (hold +15.01 ps by its
own timing, 477 hold buffers). The trunk stage kept two of three passes and
left ``clk_tap_part0`` out of the second and third for want of room (runs
record Trunk balance). No release run was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Common line (8354bd8, build G)
     - Tables over two layouts (b121a96, build I)
   * - Partition setup, hold
     - +35.1, +13.8 ps
     - +21.6, +15.8 ps
   * - Top setup, hold
     - +37.7, +12.1 ps
     - +25.7, +11.2 ps
   * - Flat timing, SS setup and FF hold
     - +3.9, +7.9 ps
     - +29.4, +6.1 ps
   * - Layer RC
     - partition M6 C +4.8% (standard error 0.8%), undecided
     - every signal layer passes
   * - Stage margins
     - every margin covers its shift
     - top placement setup short (139.9 against 127 ps)
   * - Hold buffers at the top
     - 860
     - 758
   * - Trunk stage, SS and FF
     - 20.1, 19.5 ps
     - 25.4, 21.7 ps
   * - Minimum period of ``clk`` in the views
     - 922.0 ps
     - 896.9 ps
   * - Power
     - 30.97 and 260.04 mW
     - 31.19 and 261.79 mW

Steering turned over at the weighted tone: clean run of 4ab517d (build L)
--------------------------------------------------------------------------

Commit 4ab517d holds the repaired steering (runs record Detector steering,
section Turn-over at the weighted tone, and the class's return) with main's
flow, tables and margins as they stood. ``make signoff`` ran on a clean
checkout of 4ab517d with an empty build folder (build L). It built both
levels; the partition gave SIGNOFF PASS, and the top's sign-off failed only
its testbench items (a thirteenth bench run, and the steady-error rules,
which the repaired steering's turn-over after a DET_GAIN change broke).
After the testbench change of 56b69ca, which touches no input of a layout
stage, ``make signoff SIGNOFF_FLAGS=--record`` ran again in the same build
folder on a checkout of 56b69ca: every stage up to the GDS of both levels
was kept with unchanged inputs, and both sign-off runs and every own check
ran again. It ended with exit 2 on two own checks: the layer RC check (the
top's M7, -3.2% with a standard error of 1.5%, too loose to judge) and the
clock RC check (the top trunk's capacitance, -5.2% with a standard error of
2.8%); both are in signoff/pending. Every stage margin covers its shift
(runs record Stage margins), and flat timing, the scan shift and reset
simulations, the floorplan checks (the start utilization reported as the
listed miss), the SLVT, spare and clock checks and the trunk report passed.
The last lines of the two sign-off runs (the partition's, then the top's):

.. code-block:: text

   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69
   bench_throughput_bits_per_cycle=1536 synth_cells=29463 die_area_um2=10428 core_area_um2=9987.4
   cell_area_um2=5008.1 wire_length_um=1.5048e+05 power_mw=31.235 period_ns=0.9259
   setup_slack_ns=0.021445 hold_slack_ns=0.016113 timed_endpoints=19222 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS tracker_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   figures: bench_cycles=1000 bench_latency_max_cycles=69 bench_latency_min_cycles=69
   bench_throughput_bits_per_cycle=1536 synth_cells=9403 die_area_um2=1.0117e+05 core_area_um2=99213
   cell_area_um2=2610.9 wire_length_um=2.4635e+05 power_mw=262.2 period_ns=0.9259
   setup_slack_ns=0.007392 hold_slack_ns=0.011728 timed_endpoints=20202 exceptions=12
   excepted_endpoints=264 max_delays_ns=0.9259 latency_spread_cycles=0
   SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

After case ``class_return`` was added (commit 489eda7, bench and cases
only), ``make signoff`` ran a third time in the same build folder on a
checkout of 489eda7, again keeping every layout stage: both levels gave
SIGNOFF PASS with the record check against the figures above (the partition
29 checks, the top 30), with the same two own checks failed and exit 2.
Its mutants are in runs record Mutants.

The top's routed ECO met every target in two rounds (setup +7.39 ps and
hold +15.01 ps by its own timing, 350 hold buffers and 4 vt swaps). The
trunk stage kept three passes and left ``clk_tap_part0`` out of the third
for want of room (runs record Trunk balance). The partition's final DEF of
build M (below), built from an empty folder with the same partition
inputs, is byte-equal to build L's.

Build M (commit 77ec60a, a branch) refitted the top's signal and clock
tables to build L's top alone and built both levels from an empty folder:
every signal layer of both levels passed (the top's M7 +2.0%, standard
error 1.2%) and the top's routed ECO met its targets (setup +5.44 ps, hold
+15.00 ps), but flat timing failed at SS on the weights (-21.0 ps), so M
was not taken; its sign-off and its other own checks were not run to the
end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tables over two layouts (b121a96, build I)
     - Turn-over at the weighted tone (4ab517d, build L)
   * - Partition setup, hold
     - +21.6, +15.8 ps
     - +21.4, +16.1 ps
   * - Top setup, hold
     - +25.7, +11.2 ps
     - +7.4, +11.7 ps
   * - Flat timing, SS setup and FF hold
     - +29.4, +6.1 ps
     - +9.5, +5.8 ps
   * - Layer RC
     - every signal layer passes
     - the top's M7 C -3.2% (standard error 1.5%), undecided
   * - Clock RC
     - within 2.9%
     - top trunk C -5.2% (standard error 2.8%)
   * - Stage margins
     - top placement setup short (139.9 against 127 ps)
     - every margin covers its shift (top placement setup 92.2 against 127 ps)
   * - Hold buffers at the top (trunk report)
     - 758
     - 542
   * - Trunk stage, SS and FF
     - 25.4, 21.7 ps
     - 18.8, 22.9 ps
   * - Power
     - 31.19 and 261.79 mW
     - 31.23 and 262.21 mW
