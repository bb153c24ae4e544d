Timing budgets
==============

The tracker is timed in two modes. In ``func`` the core clock ``core_clk`` runs
at 925.9 ps on port ``clk`` and the APB clock ``apb_clk`` at 10 ns on port
``apb_pclk``. In ``shift`` both clocks run at 10 ns from their own pins with
``scan_en`` held at 1. The partition has only ``core_clk``. Every clock carries
28 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5%
early and late, and the SRAM, which has only a typical view, by 10%. The SDC
works in ps and fF.

Every port delay counts from the mean clock arrival at the registers of its
clock, so a budget means the same before and after the clock tree.

Top-level ports
---------------

The top-level budgets are the locked limits of the specification.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay in ``func``
     - Driver
     - Load
   * - ``smp_in_*``, ``smp_out_*``
     - ``core_clk``
     - 370 ps
     - BUFx4_ASAP7_75t_R
     - 4 fF
   * - ``loop_err``, ``loop_err_valid``
     - ``core_clk``
     - 500 ps
     -
     - 10 fF
   * - ``apb_*``
     - ``apb_clk``
     - 4.5 ns
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``core_clk``
     - 370.4 ps (40%)
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``apb_clk``
     - 4 ns (40%)
     - BUFx2_ASAP7_75t_R
     - 4 fF

In ``shift`` every port has 4 ns, 40% of the shift period, against the clock of
its own domain, and every input is driven by BUFx2_ASAP7_75t_R. Chain 17 runs
through the APB registers, so its ports count from ``apb_clk``. The minimum
delay is 0 on every port.

``rst_n`` and ``apb_presetn`` have no input delay. Each reaches only the first
stage of its synchronizer, and that path is bounded as a crossing.

Partition ports
---------------

The offset, the detector weights, the reset and both wraps cross the strip in
one cycle between registers at the pins of the two ends. The wraps are the
longest of these wires, about 770 um across the strip and down to the channel,
which is estimated at 320 to 480 ps with LVT repeaters on M6. Every partition
is identical, so each of its ports of this kind is budgeted for the wrap.
``det_err`` and ``det_valid`` reach only the station under their own
partition, but take the same budget.

One core cycle less the setup uncertainty leaves 897.9 ps from register to
register. The budget gives 480 ps to the wire between the pins, the upper
estimate, and 370 ps to the two ends inside the partitions together:

* 170 ps at the launching end, for the clock-to-output of the pin register and
  its driver to the pin. An LVT flip-flop at the slow corner takes 56 ps and a
  BUFx4 into 4 fF another 38 ps, which leaves room for the route to the edge.
* 200 ps at the capturing end, for the route from the pin, an input buffer
  (21 ps), the reset gating in front of the register, its setup time (16 ps)
  and the hold cells. Each input is also held to a minimum delay of 0, because
  the shortest exchange runs between neighbours about 10 um apart, so the hold
  cells that the fast corner needs cost about twice their delay at the slow
  corner. Inputs are timed from the mean clock arrival with the derates on
  the whole tree and no common path, which costs about 17 ps at each corner,
  and the capture registers' place in the tree moved by up to 50 ps between
  the corners. With 120 ps at this end the routed partition missed setup by
  12 ps while its hold cells were just enough.

The remaining 48 ps cover the skew between the mean clock arrivals of two
partitions at the top. A partition input therefore sees the far end's 170 ps,
the wire and the skew outside, about 700 ps, and a partition output sees the
wire, the far end's 200 ps and the skew, about 730 ps. With these rounded
values a partition has 197.9 ps for each input path and 167.9 ps for each output
path. The wire's share holds only with repeaters sized for it: the top's
flow rebuilds each wrap bit as a chain of BUFx12f at most 90 um apart on M6
and M7 (Chenango-TR block plan, section Floorplan). In the layout of the
top's sign-off run 3 the read wrap took 525 ps pin to pin by the router's
extraction, 45 ps over its share. Flat timing still passes it with 44.7 ps,
because both partition ends came in under their budgets there (runs record
Flat timing, run 2).

The sample ports start from the top's 370 ps. The partitions sit under their
own lanes, so a data bit crosses only the top's port buffer and about 12 um of
wire, together 30 ps. ``smp_in_valid`` enters between lanes 31 and 32 and fans
out along M7 to all eight partitions, up to about 300 um. At the wraps' upper
rate of 0.62 ps/um that is 186 ps, or 210 ps with the port buffer. Each sample
budget also carries the 50 ps of skew between the levels.
``smp_out_valid`` leaves from ``u_part3``, which sits beside its pin, so it
takes the data bits' budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay in ``func``
     - Driver or load
   * - ``smp_in_data``
     - in
     - 450 ps (370 + 30 + 50)
     - BUFx4_ASAP7_75t_R
   * - ``smp_in_valid``
     - in
     - 630 ps (370 + 210 + 50)
     - BUFx4_ASAP7_75t_R
   * - ``smp_out_valid``, ``smp_out_data``
     - out
     - 450 ps (370 + 30 + 50)
     - 4 fF
   * - ``ovl_in_*``, ``rdx_in_data``, ``det_gain``, ``offset``, ``rst_n``
     - in
     - 700 ps
     - BUFx2_ASAP7_75t_R
   * - ``ovl_out_*``, ``rdx_out_data``, ``det_err``, ``det_valid``
     - out
     - 730 ps
     - 4 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 370.4 ps (40%)
     - BUFx2_ASAP7_75t_R, 4 fF

The detector weights ``det_gain`` have a minimum delay of 30 ps in both modes
instead of 0. They never come from a neighbour: the hub's register drives them
through the broadcast's repeaters, and they reach the nearest partition,
``u_part0``, about 60 ps after the mean clock arrival at FF. Held to 0, each
weight took three hold cells in front of its capture register, which cost
about 50 ps at SS on the broadcast into ``u_part7``, the strip's longest
setup path. Flat timing checks the minimum at the top (group ``weights``).

In ``shift`` every partition port has 4 ns. These budgets stand in the
partition's sign-off configuration, since the locked limits of the partition
give only its clocks.

Crossings
---------

The two clocks are not related, and no clock group or false path is set
between them, because either would remove the bound on the crossings. Each
crossing is bounded instead by ``set_max_delay -ignore_clock_latency`` to one
core period, and its hold check is removed by ``set_false_path -hold``. A path
between the clocks that is not in this table is timed as a synchronous path,
and fails.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rst_n``
     - first stage of ``u_hub.u_core_reset_sync``
     - synchronizer
   * - ``apb_presetn``
     - first stage of ``u_hub.u_apb_reset_sync``
     - synchronizer
   * - ``apb_clk`` (set request)
     - first stage of ``u_hub.u_core_set.u_request_sync``
     - synchronizer
   * - ``core_clk`` (acknowledge and set wanted)
     - first stages of ``u_hub.u_apb.u_acknowledge_sync`` and ``u_hub.u_apb.u_wanted_sync``
     - synchronizer
   * - held set (``u_hub.u_apb.held_*``)
     - ``core_clk``
     - qualified capture

There is no multicycle or false path within one clock.

Constraint files
----------------

Each level has ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``,
which source ``constraints/LEVEL.common.sdc`` for the uncertainty, the derates
and, at the top, the crossings. The flow reads the ``func`` file. Sign-off
passes ``SCAN_EN`` = 0 with that mode, which holds ``scan_en`` by case analysis.
The flow leaves ``scan_en`` free, so that hold repair also sees the shift
paths, and bounds the paths from ``scan_en`` into the APB registers like a
crossing, since its input delay counts from ``core_clk``.

The partition's timing views are written with ``VIEW_WITHOUT_DRIVERS`` set,
which leaves out the input drivers. A view would otherwise count the clock
port's driver into every arc.
