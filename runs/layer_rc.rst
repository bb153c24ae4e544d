Layer RC tables
===============

The timing set-up of each level sources its own table of unit wire resistance
and capacitance per signal layer and resistance per via cut
(``flow/layer_rc_tracker_part.tcl`` and ``flow/layer_rc_tracker.tcl``), in
place of the platform's ``setRC.tcl``. Both tables are written by
``flow/layer_rc.py`` (``make layer-rc-table``) and checked against OpenRCX by
``make layer-rc``.

Run 1 used the routed partition of commit 374cdea and the routed top of commit
3f2a2b2, both built with the platform's table. Run 2 rebuilt both levels from
the sources of commit 3f2a2b2 with the tables fitted to run 1. The committed
tables are fitted to both runs together (``LAYER_RC_KEEP``).

Extraction
----------

``flow/layer_rc.tcl`` reads the routed DEF of a level into OpenROAD and
extracts it with OpenRCX, the platform's ``rcx_patterns.rules`` and the cut
resistances of the platform's ``setRC.tcl``, because the technology LEF gives
the cuts none. This is the extraction that sign-off runs. On the partition its
totals agree with the SPEF of the partition's sign-off run to the last digit
(7.14 Mohm and 16.75 pF over 32,377 nets).

The router's own extraction, which the flow uses for the repair on routed
wires and for ``final.spef``, is not OpenRCX. Against OpenRCX it gives 2% more
resistance and 11% more capacitance on the partition (18.53 pF against
16.75 pF), and 6% more on the top (41.85 pF against 39.35 pF). The correlation
therefore runs OpenROAD on the DEF.

Fit
---

For each net the DEF gives the routed length on each layer and the number of
vias on each cut, and the SPEF gives the total resistance and the total
capacitance, ground and coupling together. Clock nets on the nondefault rule
are left out. Resistance is additive over wires and vias, so least squares
over all nets gives each layer's unit resistance and each cut's resistance.
The estimate carries no via or pin capacitance, so a layer's unit capacitance
is chosen such that the estimated capacitance of the nets that run mostly on
that layer equals OpenRCX's total for them. That gives one linear equation
per layer and layout, and with two layouts the relative errors are balanced
by least squares.

The check groups the nets of a level by the layer that carries most of their
length and compares the summed estimate of each group (the table's values
times the lengths, plus the via resistance) with OpenRCX's sum. A layer passes
when its error stays within 5% by two standard errors, and fails when it is
beyond 5% by two standard errors. In between, or with fewer than 30 nets, the
layer fails as undecided.

Results
-------

The run 1 tables, checked on run 2 before the refit, held on every layer of
the partition (capacitance -2.3% to +0.3%) and on every layer of the top but
M2. The top's M2 came out at +4.5% with a standard error of 0.6%, within 5%
but not by two standard errors, so the check failed it as undecided. Fitted
to both runs, the tables give the errors below. Resistance was within 0.1% on
every layer of both runs, and the standard error of a layer's capacitance was
0.2% to 1.1%.

.. list-table:: Committed tables and the capacitance error of the estimate against OpenRCX
   :header-rows: 1

   * - Level
     - Layer
     - R (ohm/um)
     - C (fF/um)
     - Platform table, run 1
     - Run 1
     - Run 2
   * - partition
     - M2
     - 29.87
     - 0.1544
     - +21.2%
     - +0.6%
     - -0.6%
   * - partition
     - M3
     - 31.29
     - 0.1295
     - +22.8%
     - +0.8%
     - -0.8%
   * - partition
     - M4
     - 18.03
     - 0.1393
     - +30.6%
     - +0.5%
     - -0.5%
   * - partition
     - M5
     - 18.99
     - 0.1310
     - +29.2%
     - -0.1%
     - +0.1%
   * - partition
     - M6
     - 11.89
     - 0.1366
     - +30.1%
     - +1.1%
     - -1.2%
   * - top
     - M2
     - 29.71
     - 0.1372
     - +32.4%
     - -2.1%
     - +1.9%
   * - top
     - M3
     - 31.29
     - 0.1230
     - +30.8%
     - +1.1%
     - -1.0%
   * - top
     - M4
     - 18.03
     - 0.1285
     - +46.0%
     - +1.3%
     - -1.4%
   * - top
     - M5
     - 18.98
     - 0.1310
     - +32.1%
     - 0.0%
     - 0.0%
   * - top
     - M6
     - 11.87
     - 0.2549
     - -20.7%
     - -0.3%
     - +0.3%
   * - top
     - M7
     - 12.51
     - 0.0927
     - +4.8%
     - +0.3%
     - -0.2%

Via resistance came out at 17.6 to 17.8 ohm on V1 to V3, 12.1 to 12.2 ohm on
V4 and V5, and 8.6 ohm on V6. Nets that run mostly on one layer numbered 175
(M7 at the top) to 9,394 (M3 in the partition).

With the platform's table the check fails on 17 counts and exits 1, as it
should. The resistance of M2 was then 14.4% high on the partition and 23.9%
on the top:

.. code-block:: text

   layer_rc: FAIL tracker_part M2: estimated R off by +14.4%
   layer_rc: FAIL tracker_part M2: estimated C off by +21.2%
   layer_rc: FAIL tracker M6: estimated C off by -20.7%
   layer_rc: FAIL tracker M7: estimated C off by +4.8% with a standard error of 1.1%, too loose to judge

One table for both levels does not hold. Fitted to both levels of run 1, it
left the partition's M6 at +14.6% and the top's M6 at -21.1%. The top's M6
carries the 97 wrap chains side by side in the 4.32 um channels, so its
capacitance per micron is almost twice the partition's, while its M7 is
sparse.

Runs 3 and 4: the tables in the flow
------------------------------------

Run 3 checked the committed tables on the first layouts built with them (the
partition and the top of commit 11297dd), which no table had been fitted to.
Every layer of the top and the partition's M2 to M5 passed. The partition's M6
failed the two-standard-error rule:

.. code-block:: text

   tracker_part    M6         361    11.89   0.1366     0.0%    -4.5%         0.8%
   layer_rc: FAIL tracker_part M6: estimated C off by -4.5% with a standard error of 0.8%, too loose to judge

The partition's table was fitted again to that layout (``layer_rc.py --write``
for the partition alone, commit 74abc8a), and the top
kept its table. Run 4 checked both on the next build (commit 74abc8a, raised
stage margins), which neither table had been fitted to. The partition passed
on every layer. The top failed on two:

.. code-block:: text

   layer_rc: FAIL tracker M2: estimated C off by -5.3% with a standard error of 0.7%, too loose to judge
   layer_rc: FAIL tracker M4: estimated C off by -8.5%

The top's M4 now carries more of the trunk's and the channel's nets than in
the layouts its table came from (the sample inputs' delay cells and the hub's
own trunk branch changed the channel). The top's table was fitted again to
run 4 (commit 8646d3d), with M4 at 0.1436 fF/um (was 0.1285) and M2 at
0.1438 fF/um (was 0.1372). Both tables are checked once more by
``make signoff`` on the layouts of the sign-off runs, which they were not
fitted to (runs record Clean sign-off).

Run 5: the layouts of the sign-off runs
---------------------------------------

On the layouts of commit 887ebc6, which neither table was fitted to, every
signal layer of both levels is within 5% of OpenRCX in resistance and
capacitance, by two standard errors (``make layer-rc``):

.. code-block:: text

   tracker_part    M2        3953    29.89   0.1594     0.1%    -0.1%         0.4%
   tracker_part    M6         349    11.88   0.1478     0.0%    -0.7%         0.9%
   tracker         M4        2147    18.03   0.1436     0.0%     0.9%         0.8%
   tracker         M6         789    11.87   0.2542     0.0%    -3.6%         0.4%
   layer_rc: every signal layer within 5% of the extraction

The other layers lie between -1.7% and +0.3% in capacitance, and every layer
within 0.1% in resistance.

Not covered
-----------

M1 carries no routed length and has no line in the tables, and M8 and M9 hold
only power (the top's final step gives them values of its own). Clock nets
keep ``set_wire_rc -clock -layer M5``, as the clock tree and routing steps
set it. The clock wires themselves were not correlated, and the stage margins
(runs record Stage margins) show that the estimate of the top's clock trunk
was low.

Run 6: the layouts of c1a129e
-----------------------------

The clean ``make signoff`` of commit d5afc89 builds the layouts of c1a129e,
whose top has M7 strap pairs every 5.8 um instead of 11.7 um. Its layer RC
check fails on the top (the partition's layout is that of run 5 and passes).
From commit 13aff83 the check leaves out every net marked as a clock in the
DEF, which the flow prices apart (below); before, only the clock nets on the
nondefault rule were left out. With the clock nets left out:

.. code-block:: text

   tracker         M2        2405    29.71   0.1438     0.0%    -5.7%         0.8%
   tracker         M4        2406    18.03   0.1436     0.0%    -2.3%         0.7%
   tracker         M5        2352    18.98   0.1326     0.0%    -3.9%         0.6%
   tracker         M6         761    11.87   0.2542     0.0%    -2.7%         0.3%
   tracker         M7         123    12.51   0.0879    -0.0%    -3.5%         1.0%
   layer_rc: FAIL tracker M2: estimated C off by -5.7% with a standard error of 0.8%, too loose to judge
   layer_rc: FAIL tracker M5: estimated C off by -3.9% with a standard error of 0.6%, too loose to judge
   layer_rc: FAIL tracker M7: estimated C off by -3.5% with a standard error of 1.0%, too loose to judge

Every layer of the top now reads low, M2 beyond 5%. The denser M7 pairs
bring twice the via stacks down to the rails, and the signal wires on the
layers between run beside more supply metal. Resistance is unchanged.

Trial: the top's table fitted to run 6
--------------------------------------

The top's table was fitted to the extraction of run 6 (signal nets alone:
M2 0.1555 fF/um, was 0.1438; M4 0.1459, was 0.1436; M5 0.1387, was 0.1326;
M7 0.0927, was 0.0879), and the top was rebuilt with it from a clean
checkout on a branch of its own (commit 0c0b6c0, not merged). The partition,
whose stages read the same margins file, was rebuilt byte-equal. The top
came out of routing at -85.6 ps of setup, and three ECO rounds of 70 Vt
swaps took it to +9.8 ps. On that top the refitted table fails the other
way:

.. code-block:: text

   tracker         M2        2598    29.71   0.1555     0.0%    12.4%         0.7%
   tracker         M4        2150    18.03   0.1459     0.0%     9.6%         0.7%
   layer_rc: FAIL tracker M2: estimated C off by +12.4%
   layer_rc: FAIL tracker M4: estimated C off by +9.6%

Flat timing of that top also failed at SS, on the hub's broadcasts into the
partitions (``weights`` -19.3 ps and ``offset`` -6.2 ps of setup), so its
sign-off run was stopped and the branch was dropped. The table of commit
8646d3d stays in the flow.

A layer's capacitance is fitted so that the estimate of the nets that run
mostly on it matches their extracted total, which takes in the pin and via
capacitance that the estimate lacks. On the top that share moves with the
mix of short nets that repair leaves on each layer, and the rebuilt tops of
runs 4, 6 and this trial read M2 at -5.3%, -5.7% and +12.4% against the
table of the build before. The top's M2 and M4 stay outside 5% after three
fits, and the miss is listed in signoff/pending. A table that separates the
pin capacitance from the wire is the next step.

Where the top's capacitance moves
---------------------------------

``make layer-rc-regions`` (``flow/layer_rc_regions.py``) splits each layer
group of the top by where its nets lie: the horizontal channel under the
partitions (every point below 10.8 um, plus 1 um for the pins on the
partitions' lower edge), the hub left of the partitions, and the rest. For
the channel nets of 20 um span or more it also gives the share of their
horizontal wire that has another wire on a next track (within one track
pitch, 45 nm on M2 and 48 nm on M4). It was run on the layouts of c1a129e
(the extraction of the clean build of ce1e445) and on the trial top above
(commit 0c0b6c0):

.. list-table:: Extracted capacitance per micron of the top's layer groups, by region (fF/um, share of the group's length)
   :header-rows: 1

   * - Group
     - Region
     - c1a129e
     - Trial top
   * - M2
     - channel
     - 0.1466 (72%)
     - 0.1295 (80%)
   * - M2
     - hub
     - 0.1623 (25%)
     - 0.1617 (16%)
   * - M4
     - channel
     - 0.1447 (78%)
     - 0.1276 (75%)
   * - M4
     - hub
     - 0.1652 (15%)
     - 0.1677 (17%)
   * - M5
     - channel
     - 0.1205 (41%)
     - 0.1185 (40%)
   * - M5
     - hub
     - 0.1619 (31%)
     - 0.1612 (36%)
   * - M5
     - rest
     - 0.1387 (27%)
     - 0.1298 (24%)
   * - M7
     - rest
     - 0.1540 (100%)
     - 0.1541 (100%)

.. code-block:: text

   c1a129e    M2: 12904 um of horizontal wire, next track taken along 24.2%
   c1a129e    M4: 36451 um of horizontal wire, next track taken along 37.9%
   trial top  M2: 19680 um of horizontal wire, next track taken along 7.4%
   trial top  M4: 29421 um of horizontal wire, next track taken along 14.3%

The hub's nets keep their capacitance per micron within 2% on every layer,
and so do the channel's nets on M5 and the M7 group. What moves is the
channel on M2 and M4: the long nets that repair strings along it under the
partitions make up three quarters of both groups, and the router packed
them about three times as closely on c1a129e as on the trial top, which put
13% more capacitance on each micron. The M5 group moves with its mix
instead: its hub nets (0.16 fF/um) made up 31% of its length on one layout
and 36% on the other, and its nets between the partitions read 7% apart. The earlier reading above, that the fit takes in pin and via
capacitance that moves with the mix of short nets, is not what these
figures show: the short hub nets hold steady and the long channel nets move.

A table of one value per layer cannot follow how closely the router packs
the channel, so a fit to any one build leaves the next build's M2 and M4 up
to 13% off. Routing the long channel nets at twice the spacing would keep
the next track empty in every build, and a table fitted to such a layout
would hold for them; the mix of hub and channel nets on M5 would remain.

Run 7: the top's channel nets at twice the spacing
--------------------------------------------------

From commit 34ae8f5 the top's route stage gives the long channel nets (every
pin under the partitions, plus 1 um for the pins on their lower edge, and
20 um of span or more; the wrap chains keep their own rule-free wires) a
rule of twice the spacing on M2 to M7, before each global route
(``flow/top_route.tcl``). The layer check now prices signal nets on a
spacing rule with the table, as the timer does; clock nets are still left
out. Four tops were built on a trial branch from the partition of c1a129e,
each checked on a layout that its table was not fitted to:

.. list-table:: Capacitance error of the top's table against OpenRCX, spaced channel nets (standard error in brackets)
   :header-rows: 1

   * - Build
     - Table fitted to
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - A
     - trial top (0c0b6c0)
     - +11.6% (0.7)
     - -1.7% (0.5)
     - +10.3% (0.6)
     - -0.2% (0.7)
     - +4.1% (0.4)
     - -2.1% (1.4)
   * - B
     - A
     - +1.3% (0.5)
     - -0.1% (0.6)
     - -1.0% (0.5)
     - -0.9% (0.7)
     - -2.0% (0.3)
     - -1.8% (1.3)
   * - C
     - A
     - +0.5% (0.5)
     - -0.2% (0.6)
     - -2.4% (0.6)
     - +0.4% (0.7)
     - +3.2% (0.4)
     - +3.2% (1.4)
   * - D
     - C
     - +0.2% (0.5)
     - 0.0% (0.6)
     - +0.8% (0.6)
     - -1.2% (0.7)
     - -3.7% (0.3)
     - -1.8% (1.3)

Resistance was within 0.1% on every layer of every build. On all four the
long channel wires have the next track taken along 0.2 to 0.4% of their
length on M2 and M4 (``make layer-rc-regions``), against 7 to 38% without
the rule, and their capacitance per micron is 0.1120 to 0.1123 fF/um on M2
and 0.1121 to 0.1131 on M4, within 1% from build to build (13% apart on
the two builds without it). Build A still carried the table of the
unspaced trial top, which priced those wires 11% too high. B's table held
on every layer. C changed the wrap nets' layers at u_part7's right edge
(below), which moved nets out of the M7 group, and its M7 read +3.2% with
a standard error of 1.4%, too loose to pass; the table fitted to C held on
every layer of D, the layout that the flow now builds. The committed table
(fitted to C) has M2 0.1144, M3 0.1369, M4 0.1218, M5 0.1399, M6 0.2359 and
M7 0.1062 fF/um.

The trial met two other faults, which the flow now mends:

- Builds A and B each left one short on M6 where a wrap net meets a pin on
  u_part7's right edge, which the ECO stage then refused to build on, so
  B's top missed setup by 38 ps after routing. Rerouting the wrap nets near
  that edge of the released top (layouts of c1a129e), with the rule or
  without it, left two such shorts, and none with M4 and M5 open to the
  nets on that edge: the pins lie on M4 within 0.9 um of the first M7
  strap. The released top had routed clean by chance. From commit d54e5c4
  those nets may take M4 to M7; C and D routed with no marker.
- B's table moved the clock trunk's tap balancing, which put no delay
  stage on partitions 4 to 7, and the read wrap from u_part0 into u_part7
  missed setup by 33.4 ps in flat timing (at SS, u_part7's tap switched
  56 ps before u_part0's). D's trunk came out the same way (67 ps), but its
  read wrap passes at +6.8 ps: the data arrive 42 ps sooner, 26 ps of it on
  the last net into u_part7, which now takes M4 and M5 to the pin. The
  trunk's balance stays an open item in signoff/pending.

On D, flat timing passes (setup +2.1 ps at SS on the hub's gain broadcast,
read wrap +6.8 ps; hold +8.3 ps at FF), the routed ECO met its targets with
one Vt swap (setup +7.58 ps on OpenRCX), and every stage margin covers its
shift (runs record Stage margins, run 8).

The clean ``make signoff`` of commit 34ae8f5 (release 1.1, runs record
Clean sign-off) built a top byte-equal to D, and its layer RC check gave
D's figures above: every signal layer of both levels within 5% by two
standard errors (``layer_rc: every signal layer within 5% of the
extraction``).

Clock nets
----------

``make layer-rc-clock`` prices every routed clock net as the stages before
routing do and compares it with OpenRCX. Up to the clock tree stage, the
timer prices a clock net at M5's unit RC whatever its layers
(``set_wire_rc -clock -layer M5``). On global routes it takes each layer's
values from the table. On the layouts of c1a129e:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock nets, routed length
     - M5's unit RC: R, C
     - Layer table: R, C
     - Extracted unit RC
   * - partition
     - 117, 5,263 um (M2 21%, M3 27%, M4 22%, M5 23%, M6 7%)
     - -69.7%, +1.8%
     - -0.1%, +11.5%
     - 62.6 ohm/um, 0.1252 fF/um
   * - top
     - 356, 11,720 um (M2 6%, M3 13%, M4 35%, M5 10%, M6 13%, M7 23%)
     - -48.3%, -5.0%
     - 0.0%, +1.2%
     - 36.7 ohm/um, 0.1395 fF/um

The standard errors are 1.8% or less. Up to the clock tree stage the clock
wires' resistance is estimated at less than half of what routing gives,
because the nets run mostly below M5, on layers of 30 ohm/um. On global
routes resistance is right. The partition's capacitance reads 11.5% high
there, since its tree's upper nets take the wider clock rule, whose
spacing the table of default-rule wires does not know. The check fails for
both reasons and is not part of ``make signoff``.

The error reaches timing through the clock tree stage, whose repair times
the built tree on this estimate. Its margins, 36 and 75 ps of setup and 8
and 30 ps of hold at the partition and the top, were measured from that
stage's slack to extracted sign-off timing on these layouts (runs record
Stage margins), and so they carry this error. Pricing the clock nets at
the measured values (``set_wire_rc -clock`` with the extracted unit RC)
would change both trees and needs new layouts. It is listed in
signoff/pending.

Steering by projections
-----------------------

``make layer-rc`` in the clean ``make signoff`` of commit 00a4aef fails on
two layers that it cannot judge: the partition's M6 capacitance reads +3.4%
with a standard error of 0.9%, and the top's M7 +2.5% with a standard error
of 1.8%, so neither lies within 5% by two standard errors. Every other
signal layer of both levels passes (partition within 1.6% and top within
1.8% in capacitance; resistance within 0.1% on every layer). The tables are
those fitted before the clock RC refit and the new stage margins changed
both levels' layouts.

Fitted over build C2 (main's build after the trunk stage's route retry) and
the clean build together, each of the two reads within 1.2% on every layer
(commit 426598b). A clean ``make signoff`` of that commit stopped in the
top's trunk stage: the first pass resized ``clk_tap_part0`` to a BUFx24,
and the detailed placer found no place for it (DPL-0036), which ends the
stage with an error. Commit 59f646d takes it back, so that main's tables are
those of the clean build.

A second clean ``make signoff`` then ran on a branch that held the same
tables and a trunk stage that applies a pass again without the taps whose
new cells the placer cannot place (build E2, not on main). There every
signal layer of both levels passed (partition within 1.2%, top within 0.8%
in capacitance; top M7 -0.8% with a standard error of 1.3%), and the
partition gave SIGNOFF PASS (setup +19.4 ps, hold +16.1 ps). But flat timing
missed hold at FF by 5.7 ps over all paths (every named group passed), and
the top's placement setup shift rose to 165.3 ps against the margin of
127 ps, so the run was stopped before the top's sign-off and its layouts
were not taken. ``layer_rc`` stayed in signoff/pending with the clean build's
figures.

Steering in the frame of the common line
----------------------------------------

The clean build of 58dc740 and that of 8354bd8 (main's layouts until commit
0531089) share one
partition, whose M6 capacitance reads +4.8% against the table with a
standard error of 0.8%, so the check cannot judge it within 5%; every other
layer of both levels passes (the top's M6 +3.6%, M7 +0.3%).

A refit of the partition's table alone on that partition (M6 C 0.1461 fF/um,
was 0.1571; M4 C 0.1378, was 0.1409) was built from a clean folder on a
branch off 8354bd8, brought up to 8ecc602 before the top's routed ECO ran
(build H, not on main), and stopped during the top's sign-off. On its partition every layer then
read within 0.8% (M6 +0.3%, standard error 0.8%), but the new partition
changed the top, whose M7 C read +3.5% with a standard error of 1.3% on 111
nets, which the check cannot judge either, and flat timing at SS missed by
0.3 ps on the detector weights path (func, ``all setup -0.3``). The
partition signed off (setup +20.6 ps, hold +16.3 ps) and every stage margin
covered its shift. The refit was not taken, so main kept the tables of
00a4aef and ``layer_rc`` stayed in signoff/pending with the partition's M6
until the fit over two layouts below.

Tables fitted over two layouts of the steering in the frame of the common line
-------------------------------------------------------------------------------

Four builds followed, each a clean ``make signoff`` from an empty build folder
on this machine, all with the RTL of main's layouts:

- build G2: commit 11583cd as it stood, to reproduce the layouts that main
  then held. It gave
  the figures recorded above for them: the partition's M6 C +4.8% (standard
  error 0.8%), the top's M6 +3.6% and M7 +0.3% (standard error 1.4%), flat
  timing at SS +3.9 ps on the weights and at FF +7.9 ps of hold, and the
  partition's sign-off figures to the last digit.
- build H2: the partition's table alone refitted to G2's partition (commit
  on a branch, not on main). It gave build H's figures: the partition within
  0.8% (M6 +0.3%), the top's M7 +3.5% with a standard error of 1.3% on 111
  nets, and flat timing at SS -0.3 ps on the weights.
- build I: both tables fitted over G2 and H2 together (``flow/layer_rc.py
  --write`` with the four extractions, on a branch; main's commit 0531089
  holds the same tables). Every layer of both levels passes on
  build I's own layouts, which neither table was fitted to. These are main's
  layouts (runs record Clean sign-off).
- build K: build I's tables and stage margins written from G2's and I's
  shifts (runs record Stage margins). It failed the top's M6 C (-5.0%,
  standard error 0.3%) and the top trunk's clock R (-5.2%), and was not
  taken.

.. list-table:: Capacitance error of the estimate against OpenRCX (standard error in brackets)
   :header-rows: 1

   * - Build
     - Partition M2 to M5
     - Partition M6
     - Top M2 to M5
     - Top M6
     - Top M7
   * - G2
     - +0.6 to +1.7%
     - +4.8% (0.8)
     - +0.3 to +1.7%
     - +3.6% (0.4)
     - +0.3% (1.4)
   * - H2
     - -0.8 to +0.3%
     - +0.3% (0.8)
     - -0.5 to +1.0%
     - +3.0% (0.5)
     - +3.5% (1.3)
   * - I
     - -1.2 to -0.1%
     - -0.1% (0.7)
     - -0.4 to +1.1%
     - -1.5% (0.4)
     - -0.2% (1.7)
   * - K
     - -1.7 to -0.4%
     - -1.0% (0.9)
     - -1.5 to +0.3%
     - -5.0% (0.3)
     - -1.9% (1.4)

Resistance was within 0.1% on every layer of every build. On build I the
check reads:

.. code-block:: text

   tracker_part    M6         403    11.87   0.1455     0.0%    -0.1%         0.7%
   tracker         M6         739    11.87   0.2313    -0.0%    -1.5%         0.4%
   tracker         M7         101    12.51   0.1149    -0.0%    -0.2%         1.7%
   layer_rc: every signal layer within 5% of the extraction

``make layer-rc-packing`` (``flow/layer_rc_packing.py``) shows where a
group's capacitance per micron comes from: the share of the group's wire in
the layer's preferred direction that has another wire on a next track, and
the nets with less than a quarter of their wire so packed against the rest.
On G2 and H2:

.. list-table:: Extracted capacitance per micron of a layer group (fF/um), loosely and closely packed nets
   :header-rows: 1

   * - Group
     - Build
     - Nets
     - Next track taken
     - Nets below 25%
     - Nets from 25%
   * - partition M6
     - G2
     - 397
     - 17.9%
     - 0.1333 (295 nets)
     - 0.1691 (102 nets)
   * - partition M6
     - H2
     - 402
     - 16.3%
     - 0.1338 (314 nets)
     - 0.1682 (88 nets)
   * - top M7
     - G2
     - 95
     - 16.1%
     - 0.1442 (68 nets)
     - 0.1793 (27 nets)
   * - top M7
     - H2
     - 111
     - 11.5%
     - 0.1433 (90 nets)
     - 0.1789 (21 nets)

Closely packed nets carry 16 to 52% more capacitance per micron than loose
ones on every layer of both levels of G2 and H2 (25 to 27% in the
partition's M6 group and 24 to 25% in the top's M7 group), and each group's
mix of the two moves from layout to layout. A group of about a hundred nets (the top's M7) or four
hundred (the partition's M6) has a standard error of 0.7 to 1.7%, so the
check passes a table only where it lies within 3.6% (at a standard error of
0.7%) to 1.6% (at 1.7%) of the layout's own value, while the partition's M6,
checked each time on a layout that its table was not fitted to, read between
-4.5% and +4.8% over the builds of this record. A table fitted over two layouts of the same RTL sits
between them and held on build I. It did not hold on build K, whose margins
changed both levels' layouts: the top's M6 group, the wrap chains, read
-5.0% there.

Steering turned over at the weighted tone
-----------------------------------------

Build L, the clean ``make signoff`` of 4ab517d with the tables of 0531089
(runs record Clean sign-off), is main's layout. Its layer RC check:

.. code-block:: text

   level           layer     nets        R        C  R error  C error  C std error
   tracker_part    M2        4775    29.86   0.1601     0.1%    -1.0%         0.3%
   tracker_part    M3       11484    31.29   0.1349     0.0%    -0.6%         0.2%
   tracker_part    M4        2777    18.02   0.1375     0.0%    -2.7%         0.3%
   tracker_part    M5        1786    18.98   0.1340     0.0%    -1.8%         0.4%
   tracker_part    M6         547    11.87   0.1455     0.0%    -2.8%         0.7%
   tracker         M2        2508    29.73   0.1174     0.0%     1.0%         0.5%
   tracker         M3        7192    31.29   0.1289     0.0%    -0.1%         0.5%
   tracker         M4        2266    18.05   0.1208     0.0%    -0.2%         0.6%
   tracker         M5        2208    18.98   0.1304     0.0%    -0.4%         0.6%
   tracker         M6         741    11.87   0.2313    -0.0%    -1.9%         0.4%
   tracker         M7          96    12.51   0.1149    -0.0%    -3.2%         1.5%
   layer_rc: FAIL tracker M7: estimated C off by -3.2% with a standard error of 1.5%, too loose to judge

and its clock RC check:

.. code-block:: text

   level           estimate        nets  length um  R error  C error  R std error  C std error
   tracker_part    clock RC         116       5828     0.3%    -1.0%         3.8%         0.7%
   tracker         clock RC         363       9300    -1.1%    -0.5%         2.6%         1.2%
   tracker           trunk          105       2547     0.8%    -5.2%         6.1%         2.8%
   tracker           leaves         258       6753    -1.4%     1.4%         2.9%         1.1%
   layer_rc: FAIL tracker clock, trunk: estimated C off by -5.2% (standard error 2.8%)

The partition's layout differs from build I's only by the steering logic,
and its layers moved by up to 2.7% (M6 -0.1% to -2.8%). The top's RTL is
build I's; its M7 group of 96 nets read -0.2% on I, -1.9% on K and -3.2% on
L with the same table, within the spread that the packing of that group
gives (section Tables fitted over two layouts of the steering in the frame
of the common line).

Two refits followed, each a clean ``make signoff`` on a branch:

- build M (77ec60a): the top's signal and clock tables fitted to L's top
  alone. Every signal layer of both levels passed (the top's M7 +2.0%,
  standard error 1.2%), but flat timing failed at SS on the weights
  (-21.0 ps). Not taken.
- build N (b1898cd): the top's tables fitted over the tops of L and M,
  which read M7 -1.0% on L and +0.9% on M. Every signal layer of both
  levels passed on N's own layouts (the top's M7 +0.4%, standard error
  1.5%), and so did every clock estimate; every stage margin covered its
  shift (the top's placement setup 101.6 ps against 127) and the top's
  routed ECO met its targets (setup +10.45 ps, hold +15.02 ps). Flat timing
  failed at SS on the weights by 0.3 ps (offset +4.1 ps, read wrap
  +8.3 ps), and the stage margins' own sign-off timing of the top read a
  hold slack of -7.6 ps at FF. Not taken; the top's sign-off was stopped
  before its end.

Main keeps build L and the tables of 0531089. Of the three layouts of this
RTL, L misses the top's M7 and trunk estimates and meets flat timing, and
M and N meet every estimate and miss flat timing (by 21.0 and 0.3 ps).
