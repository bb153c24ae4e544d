Hub clock tree and the detector weights
=======================================

The layouts of commit 4eb8dbc missed five targets: the hub's clock slew, flat
timing on the detector weights and the read wrap, the hold buffer count at
the top, the layer and clock RC estimates and four stage margins (runs record
Clean sign-off, section Steering weights). Three causes lie behind the first
four, and this record gives them with the fixes and the build that measured
them. The new build has the flow of commit 2475056 and the RTL of 4eb8dbc.
It was made in a build folder that had first rebuilt the layouts of 4eb8dbc,
and ran the partition from synthesis and the top from its outline.

Hub clock tree
--------------

The hub is a fence region, and the tree builder places every buffer that it
adds outside all fences, also when the region is turned into a guide. At the
clock tree stage of 4eb8dbc every buffer of the hub's trees stood in the
horizontal channel under ``u_part0``, between x = 29.6 and 43.5 um and below
y = 10 um, while the registers that they clocked lay up to 100 um higher in
the hub. The script's own taps fared the same: ``clk_trunk_hub`` and
``clk_tap_hub``, put in the middle of the hub's width, were pushed out of the fence
by legalization into the channel at x = 29.3 and 33.6 um, and so were the six
delay stages in front of the hub tap. The leaf nets of the hub spanned the
whole height of the hub, as release 1.3's records noted (1,123 um of
half-perimeter against 289 um on trial build A).

The tree builder's clusters were compact, but each leaf buffer drove a wire
of 60 to 100 um into the hub. The hub tap's tree came out with 48 ps of skew
and edges of 186 ps at SS, and the trees behind the hub's clock gates with
up to 135 ps. The late end of the hub then set the balance of the whole
trunk: the hub's gated registers were the latest group, every partition tap
took three delay stages to meet them, the hub tap six and the local taps six
to nine.

The clock tree stage now removes the hub's region and group while the tree
builder runs and makes them again after, with the new buffers that stand in
the hub as members. The root, the hub's feed and its taps join the hub's group
as soon as they are made, so that legalization keeps them where the script
puts them. Every hub tree then stays below 33 ps of slew in the tree
builder's estimate at SS, the partition
taps need no delay stage and the hub tap one::

    cts: clk_tap_part0 has 0 delay stages, mean 582.8 ps against 591.5 ps
    cts: clk_tap_hub_gates has 0 delay stages, mean 591.8 ps against 581.7 ps
    cts: clk_tap_hub has 1 delay stages, mean 580.4 ps against 581.7 ps

The trunk stage took the hub tap's remaining delay stage off in its first
pass, so the hub's branch carries none. The sign-off clock check of the
finished top reads::

    PASS  clocks       16 of 16 items passed, 1138 s
    slew/func/TT: 31.433 ps (at most 60), u_station1.g_delay.error_stage[5][9]$_DFF_P_/CLK; 0 of 2971 pins over

Detector weights
----------------

The weight broadcast from ``u_hub.det_gain`` into ``u_part7`` lost on both
ends. At the hub the launching register sat on one of the long leaves above,
90 ps after ``u_part7``'s capture register at SS. In the partition, each
``det_gain`` input was held to a minimum delay of 0 like a neighbour
exchange, so three SLVT hold cells (52 ps at SS) stood in front of the
capture register of ``det_gain[7]``. The weights come only from the hub's register through the
broadcast's BUFx6f repeaters. At the clock tree stage of the new top they
reach ``u_part0``, the nearest partition, 60 ps after the mean clock arrival
at FF, and held there with 93.5 ps to spare through the former view. The
partition's constraints now give ``det_gain`` a minimum of 30 ps in both
modes, half of that, and its sign-off configuration holds the budget
(doc/timing_budgets.rst, section Partition ports). ``det_gain[7]``, the bit
of the flat timing miss, keeps one hold cell of its three, and its setup slack
in the partition rises from +64.1 to +93.6 ps. The view's setup requirement
on the weights is 38 to 43 ps easier at SS. Flat timing of the new build gives the weights +57.6 ps of hold at FF. The
budget holds for any netlist of the partition, since it follows from the
top's broadcast.

Sample outputs
--------------

The partition's views did not move the sample outputs. Against release 1.3's
clean build of 13c8a7f, the earliest clock-to-output arc of ``smp_out_data``
is 156.1 ps at FF (157.4 ps) and of ``smp_out_valid`` 179.1 ps (180.3 ps),
and the partition's inside latency 185.5 ps at SS (185.2 ps). The top's port
budgets count from the mean register arrival, which the constraints take from
one register near the mean, and 1,712 of the 2,971 core registers are the
hub's. With the hub's leaves 60 to 100 um long, that register was a hub flop
at the far end of a leaf (``u_hub.u_estimate.gain_product[35]``, 46 ps behind
its leaf buffer at FF on placement estimates), late against every partition
at FF. The sample outputs, which leave the partitions from early clocks, then
missed hold at the top's ports by up to 174 ps on extracted wires, and the
hold stage padded 1,959 of them. On the same estimates at the clock tree
stage the worst sample output went from -31.9 to -9.9 ps with the hub fixed,
and the hold stage of the new build found 109 ends short in all::

    hold: 131 hold buffers added on extracted wires, 144 in all

Read wrap
---------

The read wrap was not changed, and flat timing gives it +30.6 ps at SS. Where
its 33 ps came from was not read in full. The partition taps start the trunk
stage with no delay stage instead of three, but the derates still take
61.4 ps of the read wrap into ``u_part7/rdx_in_data[32]`` (trunk report,
60.6 ps on the read wrap of the sign-off layouts of commit 887ebc6). The
wraps' M6 reads 5.4% less
capacitance than the top's table, which was fitted with 3,262 hold buffers in
the channel.

Results
-------

.. list-table:: Figures of the layouts of 4eb8dbc and of the new build, same RTL
   :header-rows: 1

   * - Target
     - Aim
     - 4eb8dbc
     - New build
   * - Hub clock slew at TT (sign-off clocks)
     - at most 60 ps
     - 162.6 ps, 759 of 2,971 pins over
     - 31.4 ps, none over
   * - Flat timing func SS, weights into ``u_part7``
     - no negative slack
     - -13.4 ps
     - +96.5 ps
   * - Flat timing func SS, read wrap
     - no negative slack
     - -2.4 ps
     - +30.6 ps
   * - Flat timing, worst setup and hold
     - no negative slack
     - -13.4 ps at SS, +6.1 ps at FF
     - +14.7 ps at SS (inside ``u_part6``), +0.9 ps at FF (``smp_in_valid`` into ``u_part4``)
   * - Hold buffers at the top
     - at most 1,943
     - 3,262, 2,037 on the sample outputs
     - 155, 36 on the sample outputs
   * - Top setup and hold (sign-off slack, views)
     - met
     - +6.4 ps, +4.0 ps
     - +32.2 ps, +3.5 ps
   * - Partition setup and hold (sign-off slack, with the sdc check)
     - met
     - +22.4 ps, +7.4 ps
     - +23.6 ps, +7.4 ps, sdc and clocks pass
   * - Stage margins short
     - none
     - four of twelve, by 7 to 35 ps
     - one, partition global-route hold (4 ps kept, 6 ps needed)
   * - Partition layer RC, M6 C
     - within 5% by two standard errors
     - +3.7%, standard error 0.8%
     - +3.0%, standard error 0.9% (within)
   * - Top layer RC, M6 C
     - within 5% by two standard errors
     - within
     - +5.4%, standard error 0.4%
   * - Clock estimate, top trunk
     - R and C within 5%
     - C -6.4%
     - R +9.0%, C -3.8%
   * - Clock estimate, top leaves
     - R and C within 5%
     - R -0.4%, C -3.7%
     - R -30.6%, C +5.5%
   * - Trunk balance, trunk stage (OpenRCX)
     - 15 ps
     - not kept (13c8a7f: 22.7 ps at SS, 23.7 ps at FF)
     - 21.8 ps at SS and FF
   * - Trunk balance, trunk report (router's extraction)
     - 15 ps
     - 17.0 ps at SS, 23.5 ps at FF
     - 34.2 ps at SS (``u_hub`` 610.1 ps early), 13.5 ps at FF

The flat timing summary of the new build, func at SS and FF::

    flat timing func slow: passed
      weights setup 96.5
      read_wrap setup 30.6
      all setup 14.7
    flat timing func fast: passed
      samples_in hold 0.9
      all hold 0.9

The trunk report's count of hold buffers by the pin they serve::

    other                      26
    top register data          19
    top scan shift             74
    sample outputs             36
    total                     155

Tables to refit
---------------

The clock estimate of the top's leaves was fitted on trial build B, whose
hub leaves ran twice as long as trial build A's with fewer vias a micron.
The short leaves of the new build read 41.3 ohm/um over all the top's clock
nets against the fitted 33.5 ohm/um, close to trial build A's 49.2 ohm/um
for the leaves. The top's M6 table was fitted with 3,262 hold buffers in the
channel. Both tables, the trunk's values and the stage margins depend on the
final layouts, which the partition's coming RTL will change, so none was
refitted here. After the final layouts of both levels are built, the tables
are refitted and checked on a layout built with them::

    make finish-tracker_part finish-tracker
    make refit-tables FIT_NAME=final
    make signoff
    make layer-rc layer-rc-clock stage-margins

``make refit-tables`` fits the signal layers of both levels, then the clock
values, then measures the stage margins with the new tables, and keeps the
extraction and the shifts in ``build/fits/FIT_NAME``. A second round names
that folder in ``LAYER_RC_KEEP`` and ``MARGIN_KEEP``.

Not run or not checked
----------------------

The full ``make signoff`` was not run. Of the sign-off command, the top ran
slack, electrical and clocks and the partition slack, sdc and clocks. DRC,
LVS, IR drop, power, the scan simulations, the bench checks and the
hand-off views were not made, so the views' minimum period of ``clk`` was
not read. The trunk balance stays over 15 ps: the hub's branch runs out to
the strip's centre and 400 um back, which keeps it late at FF against the
partitions, and the trunk report and the trunk stage disagree by about 25 ps
on the hub's arrival at SS. The worst flat hold, +0.9 ps on
``smp_in_valid``, is thin.
