Clock estimate
==============

Before global routing, the clock tree stages of both levels now price clock
nets at one per-length resistance and capacitance, vias included, fitted to
OpenRCX on the level's routed clock nets (plan, section Second layout of
release 1.3). Up to release 1.2 the router priced the tree by the layers that
it would take (M4 to M6 or M7), which leaves the vias out, and
``set_wire_rc -clock -layer M5`` in the stage scripts had no effect (tools
notes). The routed clock nets read 62.6 ohm/um in the partition and
40.8 ohm/um at the top, against 18 to 19 ohm/um for M4 and M5.

Fit
---

``make layer-rc-clock-table`` (``flow/layer_rc.py --clock --write``) divides
OpenRCX's summed resistance and capacitance of a level's clock nets by their
summed routed length. The top's trunk nets (the clock port's net and the
outputs of the ``clk_t*`` trunk, tap and delay buffers) are fitted apart,
because they differ from the leaf nets by more than 5%: their long runs on M4
and M7 carry few vias a micron. The first fit used trial build 0, the sources
of commit 5097c90 with release 1.2's flow. The top was fitted again on trial
build B, whose leaf nets came out twice as long as those of trial build A,
with fewer vias a micron (below).

.. list-table:: Clock nets and the fitted values
   :header-rows: 1

   * - Level, nets, layout fitted to
     - Nets
     - Length (um)
     - R (ohm/um)
     - C (fF/um)
   * - Partition, all, trial build 0 (committed)
     - 117
     - 5,263
     - 62.61
     - 0.1252
   * - Top, leaves, trial build 0
     - 240
     - 6,658
     - 49.15
     - 0.1384
   * - Top, trunk, trial build 0
     - 66
     - 2,719
     - 20.32
     - 0.1379
   * - Top, leaves, trial build B (committed)
     - 269
     - 14,591
     - 33.51
     - 0.1464
   * - Top, trunk, trial build B (committed)
     - 129
     - 2,409
     - 24.41
     - 0.1317

The leaf values go into ``set_wire_rc -clock`` of each layer table, and the
trunk's into ``clock_trunk_wire_rc`` of the top's. The router reads
``set_wire_rc -clock`` only with its gcell-centre estimate, which
``tools/hooks/clock_estimate.tcl`` sets in the clock tree stages. At the top,
``estimate_placement_parasitics`` (``flow/top_clock.tcl``) then gives each
trunk net a pi model and one Elmore delay per load, each load priced as a
branch of its own from the driver. Priced as one wire over the whole net's
span, the quarter stage of trial build A read 193 ps at SS against 96 ps
extracted; branch by branch it reads 80 ps.

The partition's tree built on the fitted value has 83 buffers against 108,
and its latency inside the view rose from 165.9 to 175.4 ps at SS (trial
build A).

Check
-----

``make layer-rc-clock`` compares, over each level's routed clock nets, the
summed estimate (length times the fitted values) with OpenRCX's sum, for the
trunk and the leaves apart. It fails where either error exceeds 5%. The sum
over the layout's own clock nets is judged, not a sample, so the standard
error is printed but not added. A value must be judged on a layout that it
was not fitted to.

.. list-table:: Error of the estimate against OpenRCX, resistance and capacitance, on layouts the values were not fitted to
   :header-rows: 1

   * - Layout, values
     - Partition
     - Top leaves
     - Top trunk
   * - Trial build A, values of trial build 0
     - +0.7%, +1.9%
     - +0.5%, +0.2%
     - -2.5%, +2.4%
   * - Trial build B, values of trial build 0
     - -0.8%, +0.4%
     - +46.6%, -5.4%
     - -16.7%, +4.7%
   * - Clean build of 13c8a7f, committed values
     - +0.4%, +1.3%
     - -1.3%, -2.1%
     - -2.1%, -2.9%
   * - Layouts of 87f1777, values fitted at e3f8fc5
     - -0.5%, +1.2%
     - -0.7%, -1.0%
     - -7.5% (standard error 5.0%) in R
   * - Clean build of 00a4aef, values fitted on a rebuild of 87f1777 (0b97eb6)
     - -0.4%, -0.7%
     - +1.2%, -1.0%
     - -0.9%, +1.3%

On the clean build every estimate lies within 5% of OpenRCX, so the clock
estimate is closed for both levels. Over all the top's clock nets the error
is -1.4% in resistance and -2.2% in capacitance, and the routed clock nets
read 62.3 ohm/um in the partition and 32.7 ohm/um at the top.

The top's leaf nets are the weak point of a per-length estimate. Trial builds
A and B were built on the same values, yet B's hub leaf nets came out about
twice as long (14,591 um of leaf wire against 6,825 um), with fewer vias a
micron, and read 46.6% under the estimate. No single value fits both layouts
within 5% (fitted to both, A reads -21.4% and B +14.6%). The cause of the
longer leaves in B was not found; B differs from A in its spare groups, its
margins and the trunk's estimate. The clean build, which differs from B only
in its margins and tables, kept B's leaf lengths (14,275 um). From global
routing on, clock nets are priced by the layer table, whose capacitance reads
7.0% low at the top and 12.0% high in the partition on the clock nets, which
this check shows and does not judge.

Steering by projections
-----------------------

On the layouts of 87f1777 the top trunk's resistance read 7.5% under the
extraction with the values fitted on the top built at e3f8fc5, so
``layer-rc-clock`` failed. ``make layer-rc-clock-table`` on a rebuild of
those layouts (the same figures) fitted the trunk at 22.34 ohm/um and
0.1343 fF/um (was 20.67 and 0.1341), the top's leaves at 49.02 ohm/um and
0.1381 fF/um and the partition at 62.01 ohm/um and 0.1234 fF/um (commit
0b97eb6). On the clean build of 00a4aef, whose layouts the values were not
fitted to, every clock estimate of both levels lies within 1.3% of OpenRCX
(table above), and the check passes.
