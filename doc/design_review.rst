Design review
=============

The block plan was reviewed against the requirements before design work
started, by reviewers who had no part in the plan and worked concrete cases
through it. Each finding below was shown with a failing case, and the plan was
changed as stated. The last column names the bench run (``+test=NAME`` of the
testbench) or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The read overlap came from the wrong word. R2 joined its own word w with the hop lanes of word w-1, and the read wrap gave partition 7 lanes 0 and 1 of word w instead of w+1. At tau = +32/64, lane 8p+7 read 25 where the model gives 0, whenever mu was not zero.
     - serious
     - Join stage R3, registered at the ``rdx_in`` pins, takes R2 and the hop lanes of the same word. Latency 69 cycles.
     - Bench run ``boundary`` (non-zero fractions, boundary lanes that differ from the next word's, every partition boundary and both wraps compared bit for bit). Flat timing of the read wrap at the top.
   * - DR-2
     - A fixed sum of the three detectors has no gain at half-symbol DGD with the principal states on X and Y, because eY = -eX and eS = 0 there.
     - serious
     - Signed weights wX, wY and wS in DET_GAIN, applied in every partition, with reset values from the model's gain table.
     - Model gain table (model/detector_gain.py). Bench run ``jitter_dgd``.
   * - DR-3
     - A fill counter that waited for all 64 writes left the first valid words after a core reset, read at pointers 62 and 63, with ``smp_out_valid`` low.
     - moderate
     - The read valid is masked for the first 60 reads after reset only.
     - Bench run ``core_reset`` (valid from the first accepted cycle, every accepted word must leave valid).
   * - DR-4
     - With ``apb_pready`` tied high, a write of WINDOW = 16 in the first cycle after the APB reset was answered and lost while the synchronized reset still held the registers.
     - serious
     - ``apb_pready`` is low while the synchronized APB reset is on.
     - Bench run ``apb_reset`` (write in the first cycle after ``apb_presetn`` rises, then read back).
   * - DR-5
     - The toggle handshake could not resend the set after a reset of one domain, so the core ran L = 48 while WINDOW read 16, and a forced capture at reset end could take a half-written value.
     - serious
     - The APB side sends the set when its own reset ends and when the core asks for it after a core reset, always through the handshake.
     - Bench runs ``core_reset`` and ``apb_reset`` (non-default set before each reset, core behaviour compared with the model after it).
   * - DR-6
     - Clock gates blocked synchronous resets and clears. After a core reset under a steady error, 47 history entries kept their values and the window sum stayed at 1/48 of the model's.
     - serious
     - Every gate enable includes its domain's reset and any clear. The history takes an entry every cycle, zero for a word without valid.
     - Bench run ``core_reset`` (steady error, ``loop_err`` and the offset compared with the model). Four-state reset simulation of the design.
   * - DR-7
     - WINDOW and GAIN were applied one write at a time, so changing L from 48 to 16 applied three times the offset for at least 21 words. WINDOW = 0 and 49 to 255 were accepted.
     - serious
     - A CTRL write applies the whole set, a CTRL write while a set is in flight waits, and WINDOW outside 1 to 48 gets ``apb_pslverr`` and changes nothing.
     - Bench runs ``sets`` and ``apb_errors``.
   * - DR-8
     - The cross-strip wires are about 770 um and cost 320 to 480 ps. With 40% port budgets at both partitions, a wrap path summed to more than one period in flat timing while each level passed alone. An 8 um channel put wrap bits on M4.
     - moderate
     - Exchanges, offset and weights are registered at the pins on both ends, the partition port budgets come from the wire, and the horizontal channel is 10 um with M6 tracks kept for the wraps.
     - Flat timing of the wraps, the offset and the hops on the routed top. Global-route congestion map of the channel.
   * - DR-9
     - The partition area assumed 0.09 um2 a cell. The registers and multipliers of the plan alone need about 2,970 um2, and 0.13 um2 a cell needs 8,630 um2 at 53% against 7,178 um2 planned.
     - moderate
     - The outline is derived again at 0.13 um2 a cell, and again from the trial synthesis.
     - Trial synthesis of each level and the outline derived from it at 53%.
   * - DR-10
     - The kit's SRAM view carries placeholder clock energies worth 5.8 mW at 1.08 GHz, on top of the 2.0 mW that the specification gives each SRAM. At 2.0 mW the die runs at about 2.4 W/mm2, where the planned bumps give about 2.0% of drop against a top share of 1.7%.
     - serious
     - A run-time copy of the SRAM view with those energies at zero, so that 2.0 mW stands. The drop limit is shared as 0.6% in the partition and 1.9% at the top, with M8 and M9 sized for 2.4 W/mm2.
     - Sign-off power and IR drop at both levels, with the macro power at 2.0 mW per SRAM.
   * - DR-11
     - With both resets on and ``apb_presetn`` released first, the set sent at the end of the APB reset stayed in flight while the core was in reset, and a CTRL write then waited with ``apb_pready`` low until the core took it. A bus master that releases ``rst_n`` with its next write hangs the bus. In the bench the CTRL write written before the core reset ended waited from APB edge 12 until the core left reset.
     - serious
     - A CTRL write completes in its first access cycle. Its set is committed and sent when the handshake in progress ends, and ``apb_pready`` never waits for the core.
     - Bench run ``handshake`` (CTRL write during the core reset, every transfer checked for an answer in its first access cycle).
   * - DR-12
     - A core reset applied register values that no CTRL write had committed. With WINDOW 48 and GAIN 273 running and GAIN 1092 written alone, the core took (48, 1092) after the reset, and its offset went from 8/64 to 32/64. A core reset of four edges between two APB edges was not seen at all, and the core ran the reset set while the registers read another.
     - serious
     - The APB side sends only a committed set, loaded by a CTRL write or the APB reset. The core holds a set-wanted level from its reset until it takes a set, so a core reset of any length is served.
     - Bench run ``handshake`` (output word after each core reset compared with the one before it, under a steady detector error).
   * - DR-13
     - An APB reset that took hold before the acknowledge of a send had come back turned the send toggle back, which the core took as a new toggle. It took the held set as it returned to the reset values, during the APB reset, and cleared its window there.
     - moderate
     - A four-phase handshake whose request and acknowledge both rest at 0. The core takes a set only on a rising request, the APB side raises a request only after the last acknowledge has fallen, and the held set has no reset and changes only at a send.
     - Bench run ``handshake`` (CTRL write with ``apb_presetn`` falling in its setup phase, and a plain APB reset, with ``loop_err_valid`` required to stay high while the APB domain is in reset).
   * - DR-14
     - Every fixed weight set loses all gain at half-symbol DGD at the linear rotation a where tan 2a = 2(wX - wY)/wS. For (1, 0, 2) that is 22.5 degrees, and the reset weights (3, 2, 0) reversed the sign beyond 45 degrees (-0.25 of nominal at 85 degrees). At 22.5 degrees with those weights a sinusoidal jitter kept 0.85 of its RMS after tracking.
     - serious
     - Each partition scales every detector's weight by a steering weight from the projections of the timing lines (tone and error) onto the line of X + Y and onto that line turned a quarter turn, with a class that picks the principal state the partition follows. The gain at the lock point stays within 0.74 to 1.26 of nominal for every linear rotation up to DGD T/2 in steps of T/32, and within 0.70 to 1.25 against offsets that last (Chenango-TR block plan, section Detector weights). With a 90 degree phase between the states and a rotation of 45 degrees the three detectors see the same mixture of the states, and the gain is cos(pi DGD/T) of nominal, 0.03 at DGD T/2, which is a limit of the detector set that the requirements fix.
     - Model gain table over rotation 0 to 180 degrees at phase 0 and 90 degrees. Bench run ``jitter_rotated`` (DGD T/2, rotation 22.5 degrees and then 45 degrees, tracked residual at most half the untracked one in each part).
   * - DR-15
     - A set that cleared the window and changed GAIN at once let the two estimates already past the fill flag take the old window sum times the new GAIN, and the offset then held that product through the refill instead of the last estimate of the old set (seen in the run ``handshake``).
     - moderate
     - The window clear also drops the fill flags beside the products of T+4 and T+5, so the estimate register keeps the last value of the old set.
     - Bench run ``handshake``, whose output words must stay as they were from the edge at which ``loop_err_valid`` falls for a clear until the refill ends (seen to fail on the design before the change).

Status register ECO
-------------------

The status register of release 1.2, added as an ECO on the released top, was
reviewed in the same way against the requirements, the plan's section on the
ECO and the released specification and RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The released top is filled. Every free site beside the APB response registers holds a filler in the final database, so new cells can only go in by removing released cells, which the frozen placement check reports. The databases before fill either lack the routed ECO's Vt swap or have their band rows cut back, and a top filled from them failed the well-tap check before.
     - serious
     - The ECO starts from the released final database with its ``final.def`` as the frozen start, removes only the fillers on the sites that the new cells take and fills the gaps again. The sign-off placement comparison leaves filler cells out, so fill needs no exception in the frozen table (an exception that matches no change fails that check), and the size goals of the change count logic cells only.
     - The ECO's sign-off run with the frozen check passing (no released cell moved or removed), and the runs record Status register ECO, which lists the fillers removed and added.
   * - ECO-2
     - A second sign-off configuration that includes the locked limits under another name was thought to fail the lock check.
     - none
     - Not a fault. A configuration of another name that includes the locked limits passes the lock check.
     - Lock check of the ECO configuration (``signoff/tracker_status.toml``).
   * - ECO-3
     - SET_BUSY lags a core reset. After a set with bypass 1 has been taken and STATUS reads 0, a core reset of four ``clk`` edges makes the core run the reset set while the synchronized set wanted level is still low, so reads answered at the next two ``apb_pclk`` edges return 0. A core reset at the end of a handshake, with the two synchronizers resolving one edge apart, gives the same single read.
     - minor
     - The logic stays. The Tracker interface, section Set status, states that SET_BUSY follows a core reset after up to two ``apb_pclk`` edges, and the model gives the same edges.
     - Bench case ``status_lag`` (two four-edge core resets after STATUS has read 0 with bypass 1, read on the first and on the second ``apb_pclk`` edge after the reset holds the hub and on every other edge around them, and a core reset at the end of a handshake with its single read of 0). Model unit test of the lag.

Release 1.3
-----------

The plan for the second layout of both levels (plan, section Second layout
of release 1.3) was reviewed against the requirements and the release 1.2
project and its records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - Decap put in at finish lands after detailed routing. Its M1 shapes were never seen by the router, so a via landing or an M1 patch beside a gap can short or break spacing, and only the final routing check shows it.
     - serious
     - Decap goes in at the route stage of both levels, after global routing and repair and before detailed routing. The stages after routing take out decap and one-site fillers under and beside the cells that they add or widen. Fillers stay at finish.
     - The routing, DRC and LVS checks of both levels in the sign-off runs of the clean build of 13c8a7f, and the decap count and capacitance in the runs record Spare cells and decap.
   * - R13-2
     - Spare scan flops kept off the chains fail the own scan check, which counts every scan flop and fails scan coverage on one that is on no chain.
     - serious
     - The floorplan and scan check sets a ``spare_*`` flop aside only while its D, SI, SE and CLK pins sit on a net driven by a tie cell alone and its QN drives nothing, and prints the count. Every other flop stays under the rule.
     - The floorplan and scan check of both levels in the clean build (60 and 90 spare flops set aside), and the faults ``spare_live_part`` and ``spare_live_top``, in which a spare flop's D pin is on a live net and the check fails.
   * - R13-3
     - Clock nets priced at one layer's unit RC cannot come within 5%, because vias make up most of the resistance of the routed clock nets. The taps are balanced on global routes already, so the estimate alone does not fix the balance.
     - serious
     - Per-length resistance and capacitance with vias, fitted on each level's extracted clock nets, the top's trunk apart. A stage after detailed routing balances the taps on the extracted top.
     - ``make layer-rc-clock`` on the clean build (runs record Clock estimate), and the runs record Trunk balance.
   * - R13-4
     - The hold-buffer aim cannot be met while the margin table keeps the largest of every measurement, and the trunk stage moves clock arrivals after any earlier hold repair.
     - serious
     - Every margin is taken from this release's own layouts and checked again on the clean build. The top repairs hold only on extracted wires, after the trunk stage.
     - ``make stage-margins`` on the clean build, and the hold buffers by cause in the trunk report (runs record Hold buffers).
   * - R13-5
     - Covering every top cell within 20 um, the sample port buffers in the band included, needs about 2% of the top's cells, and the gaps between those buffers are too narrow for a flop.
     - minor
     - Coverage applies to the logic that a change can reach: the partition's logic, the hub and the horizontal channel. The port buffers are left out, and the count follows from coverage.
     - ``make spares-tracker_part spares-tracker`` on the clean build (runs record Spare cells and decap).
