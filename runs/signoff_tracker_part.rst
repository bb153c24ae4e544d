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

Runs 3 and 4: the 780 ps budget, the grid and the wire parasitics
-----------------------------------------------------------------

Run 3 judged the layout of run 2 again with the strip inputs at 780 ps. It
ended OPEN: setup passed (+5.7 ps) and nothing else changed (hold -14.0 ps,
VDD drop 0.852%).

For run 4 the flow was changed in three ways. The capture registers of the
strip inputs became single-drive SLVT flops kept from resizing, with SLVT
buffers and hold cells in front of them, padded to 0 ps on global routes and
to the 4 ps margin on extracted wires. The timer takes the reference register
late at SS and the capture register early at FF with no credit for the common
clock path, and registers near the edges sit on long leaf wires, so the window
at 780 ps is about zero once the 4 ps margin is kept. The power grid gained an
M5 pair at every row end that meets an SRAM with no core pair within 1.2 um,
because the core straps stop at the SRAM halos and rows in the pin channels
were fed from one strap only (the hotspot buffer drew 31 uA, estimated at
5.9 mV, measured 5.96 mV). The final timing and the views now read the
parasitics back from build/tracker_part/final.spef, since the timer saw no
wires after extraction alone; the slow view's clock tree paths went from
about 130 ps to 175 to 244 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (800 ps)
     - Run 3 (780 ps, same layout)
     - Run 4 (780 ps, new flow)
   * - Verdict
     - FAIL (stale pending rows)
     - OPEN
     - FAIL
   * - Setup at SS (ps)
     - -13.7 (44 endpoints)
     - +5.7
     - -18.4 (90 endpoints, ``ovl_in_data[41]`` to stage B)
   * - Hold, worst corner (ps)
     - -14.0 (114 endpoints)
     - -14.0
     - +1.1
   * - Drop on VDD / VSS
     - 0.852% / under
     - 0.852% / under
     - 0.44% / 0.794%
   * - Power (mW)
     - 28.2
     - 28.2
     - 28.5
   * - Cell area (um2), placed cells
     - 4,010.5, 26,837
     - 4,010.5, 26,837
     - 4,061.7, 27,387

Run 4 also failed electrical: setup repair on global routes removed 155
buffers, two of them the port buffers of ``ovl_in_data[8]`` and ``[9]``. The
clock tree step now keeps every instance on a port's net from repair. Its VSS
hotspot lies in the pin channel of SRAMs 2 and 3, where the core VSS strap at
60.78 um overhangs the row start and gets no via, and the added pair there came
out with its VDD strap only, because it stood too close to the core VDD strap
at 60.972 um. The strip-input paths swing by about 10 ps between layouts, so
setup and hold on them are not yet closed together; a build with the first
version of the grid reached +1.2 ps setup and -1.35 ps hold.

Check 5: port buffers kept
--------------------------

The partition rebuilt from the clock tree on with every instance on a port's
net kept from repair (625 of them), judged with
``--only electrical,slack``: electrical passes, and slack reads setup
-12.1 ps at SS on 82 strip-input endpoints (``ovl_in_data[42]`` to stage B),
-2.0 ps on the ``det_err[8]`` output, and hold -1.1 ps at FF on one endpoint.
IR drop was not judged again; the grid is that of run 4.

Runs 6 and 7: SIGNOFF PASS
--------------------------

Three changes went into the flow after check 5. The grid step keeps each
added pin-channel pair 0.3 um from the core pairs, and fails when a pair
comes out without one of its straps (it was seen to fail on the old
clearance, with the VSS strap at 61.212 um missing). The strip inputs and
outputs took the 700 and 730 ps budgets of the Timing budgets document, once
the top's wrap chains had given the wire back 80 ps (runs record Top clock
tree and routing). The capture registers had sat 21 ps early at SS and 30 ps
late at FF against the mean clock arrival, which left the hold cells and
setup no common window at 118 ps. The route step's SLVT padding also skips
cells kept from repair, which had stopped it on a kept hold buffer.

Run 6 judged that flow on the RTL before the second review (3f2a2b2), run 7
on the frozen RTL (ba70585), which adds the timing-tone steering to each
partition. Both passed every check; run 6 reported slack and IR drop as
failures only because signoff/pending still listed them. Run 7 was made with
``--record``, which wrote its figures to runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS tracker_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   ir        drop/VDD 0.38657 % (at most 0.6), 2.71 mV at hold3593 (87.615, 38.07)
             drop/VSS 0.423 % (at most 0.6), 2.96 mV at clkbuf_early3102 (14.256, 64.8)
   clocks    port_skew/func/SS/core_clk 0.0030895 ns (at most 0.046295); slew/func/TT 30.574 ps (at most 60)
   mutants   all 100 % (at least 85), 30 of 30; control 85 % (at least 70), 17 of 20
   coverage  lines 100 % (153 of 153), branches 100 % (51 of 51)

.. list-table::
   :header-rows: 1

   * - Figure
     - Check 5 (8213c1e)
     - Run 6 (3f2a2b2)
     - Run 7 (ba70585)
   * - Setup at SS (ps)
     - -12.1 (82 endpoints)
     - +9.4
     - +16.3
   * - Hold, worst corner (ps)
     - -1.1
     - +5.5
     - +4.8
   * - Drop on VDD / VSS
     - 0.44% / 0.794% (run 4)
     - passes
     - 0.387% / 0.423%
   * - Power (mW)
     - 28.5 (run 4)
     - 28.5
     - 29.3 (SRAMs 8.57)
   * - Synthesized cells, die (um2)
     - 23,783, 9,894
     - 24,018, 10,037
     - 25,757, 10,428

With the 700 ps budget the worst strip input kept 37 ps of setup and the
worst output (``det_err``) 8.8 ps (run 6 layout, timed on sign-off's
parasitics by flow probe). The control mutants that survived run 7 are
examined in the Mutants record.
