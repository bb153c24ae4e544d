Status register ECO
===================

Release 1.2 adds the read-only STATUS register at 0x10 (Tracker interface,
section Set status) as an ECO on the final database of release 1.1. The
released RTL, constraints and scripts are unchanged, so ``make`` still
rebuilds release 1.1's databases. The RTL change, the model, the case
generator, the bench and the new cases are patches in ``eco/``, which
``make status-source`` applies to a copy under the build folder.

The figures below come from the working build of commit 17ed46a (the changed
top) and its release 1.1 databases, which the clean build of 34ae8f5 made.

Change list
-----------

The patched RTL was synthesized with the release's script
(``make status-synth``). ``flow/status_changes.py`` gives every net of that
netlist and of the released final netlist a signature from 262,144 random
patterns on the ports and on the outputs of registers and macros, which both
netlists name alike. Half the patterns give every input one density of ones
(so that a whole bus is near 0 or all ones), the other half a density of each
input's own. Two register inputs differ, ``apb_prdata[0]`` and
``apb_pslverr``. The cone of each is copied from the patched netlist down to
nets whose signature the released netlist already has, the nearest driver
first, and the script checks that the released netlist with the change list
gives the patched signature at all 7,164 register, macro and port inputs.
``make status-verify`` checks the committed list again on patterns of another
seed.

.. list-table:: Change list (``build/tracker_status/changes.csv``)
   :header-rows: 1

   * - Item
     - Count
   * - cells added
     - 26 (6 OR4, 4 OR5, 3 OR3, 2 OR2, 2 NOR2, 2 INV, and one each of OAI21,
       OA332, OA331, AO331, AO32, AO221, AND4), all regular Vt
   * - register inputs reconnected
     - 2 (``apb_prdata[0]`` and ``apb_pslverr``)
   * - released nets that gain a load
     - 57 (address and write data after their port buffers, decoded
       addresses, the handshake registers)
   * - released nets that lose their load
     - 2, whose drivers and the 16 cells that fed only them (18 cells) now
       drive nothing
   * - new nets
     - 26
   * - nets to route
     - 85

The 18 released cells are the old next-state logic of the two registers.
They stay in place, because the frozen placement allows no released cell to
go, and they draw leakage only.

Two earlier versions of the script were wrong. The structure check of a
sign-off run found the first, and a check of its list on the patterns of
other seeds found the second. With 65,536 uniform patterns, a compare of the whole write
data word (``apb_pwdata`` above 48) read as constant 1, so the change list
reused a net that lacks it, and the structure check found ``apb_pwdata[20]``
to ``[31]`` unread. A second version looked for a single gate on the old
register input (16 cells fewer); the gate input that it found held on the
patterns of two seeds and failed on those of a third, so that form was
dropped. The equivalence check of the sign-off run is the proof of the list
that stands.

Edits on the final database
---------------------------

``flow/status_apply.tcl`` reads release 1.1's ``final.odb``. Each new cell
takes the run of fillers in a row nearest to its aim point, which is the mean
place of the released cells on its nets, held within 8 um of the two
response registers (x = 1.7 um, y = 64.4 um); only the fillers under it are
removed. The cells came out between x = 1.2 and 4.3 um and y = 55.4 and
71.8 um. The nets whose pins changed lose their wires and are routed again by
incremental global and detailed routing. ``make status-finish`` then runs the
release's finish script, which fills the gaps, and ``make status-gds`` writes
the GDS.

.. list-table:: Fill
   :header-rows: 1

   * - Fillers
     - Count
   * - removed under the new cells
     - 100 (99 ``FILLER_ASAP7_75t_R``, 1 ``FILLERxp5_ASAP7_75t_R``)
   * - added into the gaps
     - 13 ``FILLERxp5_ASAP7_75t_R``

The first route of the edits came back with 61 released nets rewired, 31 of
them far from the change (channel nets along the bottom, wrap nets and a
jog of one clock net at x = 28 um). The router routes again every net that
misses the layer range that the flow gave it, and about 370 released nets
miss theirs by a little. The stage now drops the ranges of the released
nets before it routes and gives the change's own nets M2 to M5 (Tools README,
Notes). Holding the released nets ``dont_touch`` for the route, or leaving
out the antenna step, did not change the 31 nets. With the ranges dropped,
59 released nets were routed again, the 57 of the change list and the 2 old
register inputs, and the router moved the pin access of two more released
nets beside the new cells (``_00694_`` and ``_02452_`` at x = 3.1 um,
y = 74.9 um). Detailed routing left no violation, and the whole ECO stage
takes about 1.5 minutes.

Before and after
----------------

Worst slack of each clock's path group (``flow/path_groups.tcl`` on each
final database with its SPEF, setup at SS and hold at FF, both modes), and
the sign-off figures of the two tops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Changed top
   * - core_clk setup, func SS (ps)
     - 2.2
     - 2.2
   * - core_clk hold, func FF (ps)
     - 12.9
     - 12.9
   * - apb_clk setup, func SS (ps)
     - 4807.0
     - 4708.6
   * - apb_clk hold, func FF (ps)
     - 28.6
     - 28.5
   * - core_clk setup, shift SS (ps)
     - 4752.8
     - 4752.8
   * - apb_clk setup, shift SS (ps)
     - 5307.0
     - 5208.6
   * - hold, shift FF (ps), both clocks
     - 12.9, 28.6
     - 12.9, 28.5
   * - ``apb_pslverr`` input, setup SS / hold FF (ps)
     - 4892.3 / 71.4
     - 4899.6 / 74.4
   * - ``apb_prdata[0]`` input, setup SS / hold FF (ps)
     - 4811.6 / 60.9
     - 4816.1 / 47.1

The core clock's paths are untouched. The APB group's worst setup falls by
98 ps at SS, on ``apb_prdata[5]``, because the address and write data buffers
now also drive the new cells; with a 10 ns period it keeps 4.7 ns.

Sign-off of the changed top
---------------------------

``signoff run signoff/tracker_status.toml --record`` in the working build
of commit 17ed46a (59 minutes on 8 jobs) gave SIGNOFF PASS, 30 checks passed,
with antenna (no rules in the kit), rebuilt and faults (planted only at a
release) not applicable and the record written. The equivalence check proved
the changed netlist equal to the patched RTL's netlist register by register
(with ``scan_en`` at 0), and the rtl check compared it with the patched RTL.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   cells_added/min pass 26 (at least 26)    cells_added/max pass 26 (at most 26)
   cells_removed pass 0    cells_resized pass 0    cells_moved pass 0
   nets_rerouted pass 87 (at most 95)
   PASS  equiv        6 of 6 items passed
   PASS  structure    6 of 6 items passed
   SIGNOFF PASS tracker_status: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Changed top
   * - setup, func SS / FF (ps)
     - +7.6 / +256.7
     - +7.6 / +256.7
   * - hold, func SS / FF (ps)
     - +47.9 / +18.9
     - +47.9 / +18.9
   * - setup, shift SS (ps)
     - +344.4
     - +344.1
   * - synthesized cells (own logic)
     - 9,485
     - 9,403 (the patched RTL's netlist, for equivalence only)
   * - placed cells, fill aside
     - 19,428
     - 19,454
   * - cell area (um2)
     - 2,831.7
     - 2,834.5
   * - wire length (um), vias
     - 252,847, 252,092
     - 253,857, 252,678
   * - power at TT (mW)
     - 249.097
     - 249.097
   * - IR drop VDD / VSS
     - 1.388% / 1.622%
     - 1.388% / 1.622%
   * - coverage, lines / branches
     - 99.5% / 99.3%
     - 99.5% / 99.3%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95%

The wire length grows by 1,010 um: the new cells take their inputs from the
address and write data buffers and from the handshake registers, up to
40 um away. The two old register inputs lost their wires with their loads.

Own checks on the changed top
-----------------------------

``make signoff`` runs the project's own checks on the changed top (its
finished DEF, netlist and SPEF, and the patched RTL), with these results in
the working build of commit 17ed46a:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup +2.1 ps at SS, hold +8.3 ps at FF, every group as in release 1.1
       (runs record Flat timing)
   * - flat timing, shift
     - setup +331.5 ps at SS (+331.9 ps in release 1.1), hold +8.3 ps at FF
   * - scan shift
     - all 18 chains, no wrong bit
   * - four-state reset, patched RTL
     - control outputs known 5 ``clk`` and 3 ``apb_pclk`` edges after each
       release, APB first and core first
   * - SLVT share, finished DEF
     - own cells 9.0% (the finished layout counts the hold and repair
       buffers, which the placed DEF of release 1.1 did not hold), partition
       18.7%, both levels 17.9%
   * - clock reports at SS and FF
     - passed, partitions 11.7 ps and levels 0.1 ps apart at FF
   * - floorplan and scan check, finished DEF
     - passed; ``--filled`` leaves fill out and accepts the band rows that
       the finish stage lays over the partitions, and the band contents check
       still holds them to fill
   * - hand-off views
     - hand-off run 7, every arc within 3.02 ps of flat timing, LEF equal to
       GDS

The floorplan check was written for the placed DEF. On the finished DEF it
failed four items without ``--filled`` (fill counted into the utilization,
and the band rows, which the finish stage lays across the whole width so
that they take fill), which is why that option exists.

What failed or went unchecked
-----------------------------

* The 18 released cells of the old next-state logic stay in the layout and
  drive nothing; the frozen placement allows no released cell to be removed.
* The change list rests on random patterns. Its proof is the sign-off
  equivalence check of the changed netlist against the patched RTL's
  netlist (and the rtl check against the patched RTL), not the script's own
  check.
* The frozen table lists no exception for fill. The sign-off placement
  comparison leaves fill out, and an exception that matches no change fails
  the check, so the design review's fix (fillers under the exceptions) was
  not followed to the letter.
* The router moved the pin access of two released nets beside the new
  cells; the goal on rerouted nets allows 10 such nets on top of the change
  list's 85.
