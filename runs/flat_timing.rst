Flat timing across the hierarchy
================================

flow/flat_timing.tcl links the top's routed netlist with the partition's,
reads the top's parasitics and the partition's once for each of the eight
copies (``read_spef -path``), and times each mode at each corner in a session
of its own, through the pins of each kind of exchange. Run 1 used the top
routed on the partition views of the first routed partition and that same
partition's netlist and parasitics (the layout of its second sign-off run).

.. list-table:: Worst slack in ps, run 1
   :header-rows: 1

   * - Paths through
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
   * - input wrap (``u_part0/ovl_in``)
     - 96.0
     - 336.9
     - 437.1
     - 159.9
   * - input hops
     - 667.1
     - 28.3
     - 762.0
     - 5.2
   * - read wrap (``u_part7/rdx_in_data``)
     - -3.4
     - 497.4
     - 279.7
     - 310.5
   * - read hops
     - 608.0
     - 65.9
     - 758.3
     - 12.4
   * - offset
     - 74.4
     - 146.5
     - 356.8
     - 69.7
   * - detector weights
     - 67.1
     - 165.3
     - 344.9
     - 85.3
   * - reset
     - 83.5
     - 171.0
     - 344.6
     - 85.9
   * - detector errors
     - 623.5
     - 91.8
     - 745.9
     - 51.3
   * - sample inputs
     - 124.3
     - -12.3
     - 302.0
     - -25.2
   * - sample outputs
     - 165.1
     - 92.6
     - 353.8
     - 43.0

The shift mode gives the same hold figures (sample inputs -12.6 ps at SS and
-25.0 ps at FF) and no setup below 5.5 ns.

Two paths miss. The read wrap's wire came out at 659 ps pin to pin, against
the 580 ps that the budgets now leave it, and misses setup by 3.4 ps at SS.
The sample inputs miss hold by up to 25 ps at FF: the top's own timing, read
through the partition views, had them passing, but those views were written
without wire parasitics (the timer saw none after extraction), so they gave
the partition's clock latency about 50 ps short, and the top balanced its
tree against that. The partition's views are being rewritten with
parasitics, which moves the balance point, and the read wrap needs its
repeaters sized for the 580 ps budget.

Run 2: the frozen RTL
---------------------

Run 2 used the routed partition of sign-off run 7 and the routed top of
sign-off run 3 (frozen RTL ba70585, layouts from commit 80a6f23), with the
partition views written from the extracted wires. Every setup group passes at
both corners and in both modes. One hold group misses at the fast corner.

.. list-table:: Worst slack in ps, run 2
   :header-rows: 1

   * - Paths through
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
   * - input wrap (``u_part0/ovl_in``)
     - 6.1
     - 464.5
     - 384.5
     - 265.5
   * - input hops
     - 601.5
     - 85.0
     - 716.6
     - 33.1
   * - read wrap (``u_part7/rdx_in_data``)
     - 44.7
     - 510.3
     - 293.2
     - 347.2
   * - read hops
     - 488.0
     - 157.1
     - 678.7
     - 59.3
   * - offset
     - 21.4
     - 194.6
     - 357.0
     - 104.1
   * - detector weights
     - 17.5
     - 226.9
     - 349.5
     - 121.2
   * - reset
     - 80.2
     - 229.4
     - 392.9
     - 119.6
   * - detector errors
     - 671.5
     - 12.0
     - 780.8
     - 9.4
   * - sample inputs
     - 43.1
     - 15.8
     - 257.6
     - -18.2
   * - sample outputs
     - 169.1
     - 87.8
     - 362.7
     - 29.1

The shift mode gives -18.4 ps on the sample inputs at FF and passes
otherwise. The read wrap, which missed by 3.4 ps in run 1, now has 44.7 ps:
its wire fell from 659 to 525 ps with the repeater chains.

The sample-input miss is a skew between the levels at the fast corner. A
sample input is timed from the mean clock arrival over all registers of both
levels (397.8 ps at FF, a register of ``u_part7``), with a minimum input
delay of 0. The capture register of ``smp_in_data[4]`` in ``u_part0``
receives its clock at 463.2 ps: the trunk's pair buffer for partitions 0 and
1 also feeds the hub and took 70.2 ps at FF against 38.2 ps for the pair of
partitions 6 and 7, which the tap delays of the far partitions balance only
at the slow corner. The top's own sign-off, which reads the partition views,
passes hold on these inputs. Two fixes are open, both needing a build of the
levels: the partition's sample inputs can carry the 50 ps of skew between
the levels in their minimum delay, as their maximum delay already does
(Timing budgets, section Partition ports), or the trunk can feed the hub from
a branch of its own, so that the pair buffers carry equal loads.

Releases 1.1 and 1.2
--------------------

Runs 1 and 2 timed layouts from before RTL freeze's last fixes. Every clean
``make signoff`` since has run flat timing (``make flat-timing``) on its own
layouts, and the runs record Clean sign-off keeps those figures: the read
wrap and the sample inputs, which missed in runs 1 and 2, pass in all of
them. The table gives the release 1.1 layouts (clean build of 34ae8f5) and,
where they differ, the changed top of release 1.2 after the slash (the same
partition, the top of commit 17ed46a with the status register ECO).

.. list-table:: Worst slack in ps, releases 1.1 and 1.2
   :header-rows: 1

   * - Paths through
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - input wrap (``u_part0/ovl_in``)
     - 203.9
     - 226.1
     - 9278.0
     - 226.1
   * - input hops
     - 599.1
     - 50.9
     - 9673.2
     - 50.9
   * - read wrap (``u_part7/rdx_in_data``)
     - 6.8
     - 388.1
     - 9080.9
     - 388.1
   * - read hops
     - 567.3
     - 32.2
     - 9641.4
     - 32.2
   * - offset
     - 46.0
     - 76.6
     - 9120.1
     - 76.6
   * - detector weights
     - 2.1
     - 92.7
     - 9076.2
     - 92.7
   * - reset
     - 83.4
     - 97.5
     - 9157.5
     - 97.5
   * - detector errors
     - 683.9
     - 22.4
     - 9758.0
     - 22.4
   * - sample inputs
     - 130.0
     - 17.4
     - 5570.6
     - 17.5
   * - sample outputs
     - 229.0
     - 32.9
     - 5673.1
     - 32.9
   * - all paths
     - 2.1
     - 8.3
     - 331.9 / 331.5
     - 8.3

Every group passes in both releases at both corners and in both modes (func
FF setup +251.6 ps and SS hold +24.3 ps, shift FF setup +638.4 ps and
+638.2 ps). The worst setup path of both releases is the hub's gain
broadcast into u_part7, whose 2.1 ps are thin: the trunk report gives 64.1 ps
of its 66.3 ps to the derates. The ECO changes only the APB logic, which none
of the exchange groups reaches, so every group keeps its figure. Only the
worst setup path in shift, from the APB side's held set into the core, moves
by 0.4 ps.

Steering by projections
-----------------------

``make flat-timing`` on a rebuild of the layouts of 87f1777 gave the
figures recorded for that commit: func at SS -0.2 ps on the worst setup
path over all groups, with every named group passing (weights +6.3 ps, read
wrap +15.5 ps, input wrap +9.4 ps). That path lies inside one partition,
from ``u_part4/u_tone.accumulator_y[10]`` to
``u_part4/u_tone.accumulator_y[22]``, both on the same leaf buffer of the
partition's tree; launch and capture clocks agree within 0.74 ps once the
reconvergence pessimism is taken off, as they do in the partition alone.

The same path reads +26.52 ps in the partition alone, and +26.52 ps in a
session that loads the same netlists, parasitics and constraints as the
check and asks for it by its endpoint (``report_checks -to``). The 26.7 ps
lie in two cells, ``_42411_`` (FAx1, carry output) with 42.34 ps against
28.47 ps and ``_42423_`` (MAJx2) with 35.62 ps against 23.66 ps; every other
stage agrees within 0.1 ps. The check's whole-design query runs after its
group queries, which trace paths through the partition pins; its report
does not show input pins, so the arc of ``_42411_`` that gave 42.34 ps is
not known, and the cause of the difference was not found. The check's
figure stands as the result of that run.

On the clean build of 00a4aef every group passes in both modes at SS and
FF. In func at SS the worst setup path over all groups is the read wrap's,
+6.9 ps (weights +24.0 ps, input wrap +98.8 ps, offset +37.0 ps), and hold
+6.3 ps; at FF setup +251.0 ps and hold +0.1 ps over all paths, with the
sample inputs at +22.0 ps. The shift mode passes (SS setup +279.8 ps, FF
hold +0.1 ps). The hold figure at FF is thin, as is the top's sign-off hold
of +0.1 ps on the same layouts.

Steering in the frame of the common line
----------------------------------------

On the clean build of 58dc740 (the new steering, the top's routed ECO at a
hold target of 2 ps) flat timing passed at SS in both modes (func worst
setup +4.2 ps on the weights, hold +13.6 ps) and missed hold at FF in both:

.. list-table::
   :header-rows: 1

   * - Top's ECO hold target
     - ECO's own worst hold
     - Flat hold at FF, worst
     - Sample inputs
   * - 2 ps (58dc740)
     - +2.08 ps
     - -1.26 ps, ``scan_in[16]`` into ``u_hub.u_core_reset_sync.first_stage`` (SI)
     - -0.86 ps, ``smp_in_valid`` into ``u_part4/u_input.stage_a_valid``
   * - 4 ps
     - +4.03 ps
     - -1.47 ps, the same scan path
     - -1.07 ps
   * - 8 ps
     - +8.06 ps
     - -0.86 ps, the sample valid path
     - -0.86 ps
   * - 16 ps
     - +15.95 ps (target missed by 0.05 ps)
     - +7.7 ps
     - passes

The rows after the first reran the top's ECO and what follows it on copies
of that build. Both paths launch from the input delay, which counts from the
mean register arrival (``at_mean_arrival``), at 374 ps at FF, and the
capture clocks arrive at 447 and 433 ps. The ECO had already put five hold
buffers on the scan path and the partition two on the sample valid path;
by its own timing, with the partitions' views, both met the target, while
flat timing read them 3 to 9 ps worse. The cause of that difference was not
read. The top's hold target is now 15 ps (8354bd8), which costs 728 hold
cells in the 16 ps trial against 91 with 2 ps.

Tables fitted over two layouts
------------------------------

``make flat-timing`` on the clean builds of runs record Layer RC tables,
section Tables fitted over two layouts of the steering in the frame of the
common line, func mode:

.. list-table::
   :header-rows: 1

   * - Build
     - SS setup, worst
     - Weights
     - Read wrap
     - Offset
     - FF hold, worst
   * - G2 (main's layouts until 0531089)
     - +3.9 ps (weights)
     - +3.9 ps
     - +55.2 ps
     - +71.6 ps
     - +7.9 ps
   * - H2
     - -0.3 ps (weights)
     - -0.3 ps
     - +27.8 ps
     - +2.2 ps
     - +13.9 ps
   * - I (main's layouts)
     - +29.4 ps (read wrap)
     - +66.9 ps
     - +29.4 ps
     - +57.7 ps
     - +6.1 ps (sample inputs)
   * - K
     - -19.6 ps (weights)
     - -19.6 ps
     - +4.1 ps
     - -16.0 ps
     - +9.8 ps

On I every group passes in both modes at SS and FF: func SS hold +13.8 ps,
shift SS setup +276.2 ps and FF hold +7.7 ps.

The router's extraction and OpenRCX
-----------------------------------

``make flat-timing`` reads each level's ``final.spef``, which the finish
stage writes with the router's own extraction. Sign-off and the routed ECO
read OpenRCX instead. On G2 the router's extraction holds 40.10 pF on the
top against OpenRCX's 37.18 pF (+7.8%) and 23.10 pF on the partition against
20.86 pF (+10.7%). ``make flat-timing-rcx`` runs the same flat timing on
OpenRCX's extraction of both levels (``make layer-rc-extract``). On G2:

.. list-table::
   :header-rows: 1

   * - Figure
     - G2, router's extraction
     - G2, OpenRCX
     - I, router's extraction
     - I, OpenRCX
   * - func SS setup, worst
     - +3.9 ps (weights)
     - +23.4 ps (inside u_part4 and u_part6, detector error into the error accumulator)
     - +29.4 ps (read wrap)
     - +23.5 ps (read wrap)
   * - func SS setup, weights
     - +3.9 ps
     - +37.3 ps
     - +66.9 ps
     - +100.0 ps
   * - func FF hold, worst
     - +7.9 ps (``scan_in[16]`` into the core reset synchronizer)
     - +2.2 ps (the same path)
     - +6.1 ps (sample inputs)
     - +5.2 ps (sample inputs)
   * - func FF hold, sample inputs
     - +9.1 ps
     - +9.2 ps
     - +6.1 ps
     - +5.2 ps

On OpenRCX the weights path from ``u_hub.det_gain[7]`` into u_part7 reads
+37.3 ps, within 0.5 ps of the top's routed ECO, which times it through the
partitions' views on its own OpenRCX extraction (+37.8 ps). The flat check's
thin setup on the hub's broadcasts is therefore the router's extraction,
whose 7.8% more capacitance lies on the eight buffered wires of that path
(433.9 ps from the hub's inverter to u_part7's pin, against 405.1 ps in the
ECO). For hold the router's extraction is the kinder one: the scan input
path into the reset synchronizer has 5.7 ps less hold on OpenRCX. The flat
check keeps the router's extraction, the one that the views and the
hand-off SPEF are written from; every group passes on both extractions of
G2 and of I, in both modes at SS and FF. The partitions'
views are written from the same ``final.spef``, so the top's sign-off reads
the partitions through views made on the router's extraction, while it
extracts the top itself with OpenRCX. This was not changed here.

Steering turned over at the weighted tone
-----------------------------------------

``make flat-timing`` in the clean ``make signoff`` of 4ab517d (build L,
main's layouts), and ``make flat-timing-rcx`` on the same build folder:

.. list-table:: Flat timing of build L, worst slack
   :header-rows: 1

   * - Check
     - Router's extraction (``make flat-timing``)
     - OpenRCX (``make flat-timing-rcx``)
   * - func SS setup, worst
     - +9.5 ps (read wrap)
     - +8.6 ps (read wrap)
   * - func SS setup, weights
     - +64.2 ps
     - +102.3 ps
   * - func SS hold, worst
     - +17.1 ps (the partitions' errors)
     - +18.5 ps
   * - func FF hold, worst
     - +5.8 ps (sample inputs)
     - +1.7 ps (outside the named groups; sample inputs +3.4 ps)
   * - shift SS setup, FF hold
     - +265.8, +7.3 ps
     - +271.8, +1.7 ps

Every group passes on both extractions in both modes at SS and FF. The
worst setup moved from the weights (build I's +29.4 ps was the read wrap,
with the weights at +66.9 ps) to the read wrap alone. Build M, whose top
tables were fitted to L's top alone, failed ``make flat-timing`` at SS on
the weights (-21.0 ps), with the offset at +12.7 ps and the input wrap at
+18.3 ps, and build N, whose top tables were fitted over L and M, failed it
by 0.3 ps on the weights, with the offset at +4.1 ps (runs record Layer RC
tables, section Steering turned over at the weighted tone).
