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
