First whole sign-off of the top
===============================

``signoff run signoff/tracker.toml -j 4`` on the top with the port-buffer band
(the build of commit 3bc2ad0 before its last two fixes), routed on the views of
the first routed partition, started at 02:48. The DRC deck had done 57 of its
201 windows about 50 minutes in, and had not finished when this record was
written, so this is a record of every other group.

.. code-block:: text

   OPEN  rtl          error run: yosys exited with 1: final.v:50773: ERROR: Cannot add cell `\clk_tap_hub'
                      because a signal with the same name was already created at final.v:10882
   OPEN  parasitics   fail SS: 78 of 25110 loaded nets have no or partial parasitics: clk_tap_hub,
                      clk_tap_hub_delay1, clk_tap_hub_gates, clk_tap_local0, clk_tap_local0_delay1 and 73 more
   OPEN  slack        fail setup/func/SS: -0.03579 ns, u_ovl_wrap.data_out[24]$_DFF_P_/QN to u_part0/ovl_in_data[24];
                      26 of 8421 endpoints miss, by 0.3556 ns in all
   OPEN  lvs          fail wells: 1508 n-wells reach no tap (fill every row): 393.12,125.55 um and 1507 more
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The hand-built clock trunk named each net after its buffer, and the netlist
reader refuses a net and a cell of one name, so rtl, structure, crossings,
equiv, power, ir and the final netlist's gate simulation could not run. The
trunk's nets are now named apart (``_out``). The 78 trunk nets without full
parasitics are the same nets, and the cause is not yet confirmed. The wells
of the band's rows reached no tap because the tap step removes every row over
the partitions and the band's rows were cut back before fill; they are now
laid again before fill, which passed ``--only lvs`` on a rebuild of the finish
and GDS steps alone. Both fixes are in the flow and not yet rebuilt.

Timing misses on the input wrap by 35.8 ps in sign-off; the router's own
timing read the read wrap at -70.7 ps, whose wire came out at 763 ps against
659 ps on the build before the band. Hold passed at every corner.

Every other group (antenna, grid, electrical with every port buffered,
placement, corners, routing, macros, exceptions, clocks, constrained, sdc,
size, design, lock) passed; their only failures were pending rows that the
run no longer needed, and the list was rewritten after this run.

Runs 2 to 4: the frozen RTL
---------------------------

The top was rebuilt on the views of partition run 7 with the flow changes
of this round: every wrap bit a chain of BUFx12f at most 90 um apart on M6
and M7 (runs record Top clock tree and routing), the trunk nets named apart
from their buffers, the band's rows laid again before fill, and the two hub
chains ended through an AND with ``scan_en``.

Run 2 (layout of c4d3771) was stopped in its DRC deck, which takes most of an
hour at this size. It had shown three faults. Setup missed by 1.5 ps on
``smp_in_valid`` into ``u_part0``, through three BUFx3 side taps of the
valid's fan-out. Power and IR drop stopped because signoff/tracker.toml gave
the SRAMs a macro power at the top, where they sit inside the partitions;
each partition now counts with the 29.34 mW of its own run. The workload on
the final netlist of an earlier layout had also failed on ``scan_out[17:16]``,
which followed the last hub flops while ``scan_en`` was low.

Run 3 (layout of 80a6f23, the valid tree's small buffers made BUFx6f at global
routing) passed every group but IR drop; DRC, levels and record failed only on
pending rows that the run no longer needed.

.. code-block:: text

   FAIL  ir      drop/VDD: 2.9781 % (at most 1.9), 20.8 mV at wrap_repeater_586 (725.814, 9.45)
                 drop/VSS: 3.85 % (at most 1.9), 27 mV at clkbuf_leaf_2_clk_tap_local0_out (79.596, 9.18)
   PASS  slack   setup_slack_func_SS +0.008 ps, hold_slack_shift_FF +3.519 ps
   PASS  drc     0 violations beyond the stock classes (197,485 stock markers)
   PASS  clocks  slew 24.1 ps, skew 77.7 ps, port skew 55.5 ps, latency 696 ps at SS
   SIGNOFF FAIL tracker (not signed off): 26 passed; failed: ir, drc, levels, record

The drop was spread over the whole die (15 to 20 mV on VSS even inside the
partitions), not a local hot spot: one feed point a bump put the current of
each bump into one node of a 2 um M9 strap. Each bump is now a pad of 16 um
that feeds its strap at five points 3 um apart, and a run of power and IR
drop alone on the same layout read VDD 1.48% (at ``u_part3``) and VSS
1.848% (at ``clkbuf_leaf_2_clk_tap_local0_out``), against 1.9%, at
248.3 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (3bc2ad0)
     - Run 3 (80a6f23)
   * - Setup at SS (ps)
     - -35.8 (input wrap)
     - +0.008
   * - Hold, worst corner (ps)
     - not reached
     - +3.5
   * - Read wrap, pin to pin (ps)
     - 763 (router)
     - 525 (router)
   * - Drop on VDD / VSS
     - not reached
     - 2.98% / 3.85% one point a bump; 1.48% / 1.848% with pads
   * - Power (mW)
     - not reached
     - 248.3
   * - Coverage, mutants
     - 98.2% / 96.7%, passed
     - 98.9% / 98.6%, 96.7% and 95% caught
   * - DRC
     - not finished
     - 0 beyond the stock classes

Run 3 recorded its figures with ``--record``. Run 4 repeats the whole run on
the same layout with the pad model and without the pending rows.

Run 4 repeated the whole run on the layout of run 3, with the pad model and
without the pending rows, and gave SIGNOFF PASS. It was made with
``--record``, which wrote its figures to runs/signoff.csv.

.. code-block:: text

   ir        drop/VDD 1.48 % (at most 1.9), 10.4 mV at u_part3 (354.672, 69.477)
             drop/VSS 1.848 % (at most 1.9), 12.9 mV at clkbuf_leaf_2_clk_tap_local0_out (79.596, 9.18)
   mutants   all 100 % (at least 85), 30 of 30; control 95 % (at least 70), 19 of 20
   coverage  lines 99.468 % (374 of 376), branches 99.281 % (138 of 139); not rtl/hub_estimate.sv:85-86
   levels    tracker_part build/signoff/tracker_part/report.json says PASS
   SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS has +0.008 ps on the worst path, so any change to the top's
layout must be judged again. The flat timing of both levels (runs record Flat
timing, run 2) still misses hold on the sample inputs at FF, which this run,
timing the partitions through their views, does not see.
