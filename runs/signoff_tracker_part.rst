First whole sign-off of the partition
=====================================

``signoff run signoff/tracker_part.toml -j 4`` on the routed partition, twice:
run 1 with RVT capture registers at the strip inputs and a 6 ps hold margin,
run 2 with SLVT capture registers and a 4 ps margin. Both took about half an
hour. Every group passed in both except slack and ir; the other groups failed
only because signoff/pending still listed them for a layout that now exists,
and the list was rewritten after run 2.

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.013679 ns (at least 0), det_gain[5] to detector_gain[5]$_DFF_P_/D; 44 of 8339 endpoints miss
         fail hold/func/FF: -0.01401 ns (at least 0), ovl_in_data[19] to u_input.stage_b_lanes[19]$_SDFF_PP0_/D; 114 of 8339 endpoints miss
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 0.85186 % (at most 0.6), 5.96 mV at clkbuf_leaf_75_clk
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack at SS (ps)
     - -5.4 (3 endpoints)
     - -13.7 (44 endpoints)
   * - Hold slack, worst corner (ps)
     - -27.0 (117 endpoints)
     - -14.0 (114 endpoints)
   * - Static drop on VDD
     - 0.676%
     - 0.852%
   * - Power (mW), of it the four SRAMs
     - 28.0, 8.57
     - 28.2, 8.56
   * - Clock latency, skew, slew at TT
     - 165 ps, 12.5 ps, 31.1 ps
     - 164 ps, 9.8 ps, 31.8 ps
   * - Cell area, utilization
     - 4,003.8 um2, 52.9%
     - 4,010.5 um2, 52.9%
   * - Router violations, wire length
     - 0, 122,554 um
     - 0, 123,006 um

Every miss of the slack check captures a strip input port (``ovl_in``,
``rdx_in_data``, ``det_gain``, ``offset``, ``rst_n``). With 800 ps outside,
the 0 ps minimum delay and a 164 ps clock tree with 5% derates, the window at
the capture register was too narrow for both checks: the hold cells that the
fast corner needs take about twice their delay at the slow corner, and moving
the capture registers to SLVT traded the hold misses for setup misses. The
budget of these inputs was therefore cut to 780 ps (Timing budgets, Partition
ports), which gives the capture end 120 ps.

The drop peaks at a clock buffer just under the SRAM row, where the macros
interrupt the M1 rails and the clock tree's leaf buffers crowd the pin
channels. The grid is next.

Not judged here: flat timing across the hierarchy, which the partition's own
run leaves out (Flat timing record).
