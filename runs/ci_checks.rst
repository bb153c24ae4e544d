Checks of the project's own scripts
===================================

Each check that the project writes was run once on a bad input, and each
failed it. The bad inputs were copies under build/, never committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Layout gates, constraints (flow/gate_checks.tcl)
     - an extra SDC line naming the port ``no_such_port``
     - ``FAIL constraints match objects: 1 lines`` (STA-0366 port not found)
   * - Layout gates, endpoints
     - an extra SDC line removing the output delay of ``det_err[0]``
     - ``FAIL every endpoint constrained`` (1 unconstrained endpoint)
   * - Layout gates, macros and supplies
     - a copy of the placed partition with SRAM 0 moved onto SRAM 1 and one cell's VSS pin disconnected
     - ``FAIL macros legal (4): 1 macro faults`` and ``FAIL every supply pin connected: 1``
   * - Equivalence (make equivalence-tracker_part)
     - the placed netlist with one AND2 changed to OR2; another with two AO21 pins swapped; a budget of 3 s
     - not equivalent (exit 1) twice, inconclusive (exit 2); make failed each time
   * - Floorplan and scan targets (flow/check_floorplan.py)
     - a layer settings file with the partition's top signal layer at M7; a DEF with ``smp_in_data[5]`` moved to the left edge; a top DEF with ``u_part5`` mirrored and moved 2 um; a missing DEF
     - failed the layer, pin-side and lane-order, orientation, grid, channel and keep-out checks, and exit 1 on the missing file
   * - Scan end gates (flow/check_floorplan.py)
     - the routed top's placed DEF with the B pin of ``scan_out_gate_16`` moved from the scan_en tree to the chain's own net
     - ``FAIL scan end gates: 2 chain ends through an AND, 1 of them not gated by the scan_en tree``
   * - Grid channel straps (flow/pdn.tcl)
     - the grid step with the pin-channel pairs kept 0.072 um from the core pairs instead of 0.3 um
     - ``pdn: channel pair at 61.212 um has no VSS strap``, error, no database written
   * - Steady-error refill (tb/tracker_tb.sv, run ``handshake``)
     - the estimate stage and the model without the window clear on the fill flags beside the products, with the run's case generated from that model
     - ``output word changed during the refill that began at edge 710``, BENCH FAIL
   * - Testbench, scan outputs
     - a copy of the top whose gate drives ``scan_out`` high while ``scan_en`` is low
     - ``core edge 11: scan_out is 0ffff with scan_en low``, BENCH FAIL
   * - Testbench, other checks
     - corrupted case copies (a flipped data bit, changed ``loop_err`` and ``apb_prdata``, a malformed line, a missing and a short file) and stand-in designs (70-cycle latency, dropped words, ``loop_err_valid`` high in reset, ``apb_pready`` in reset, ``apb_pslverr`` without ``apb_pready``)
     - BENCH FAIL in every case
   * - Testbench, tracking bound of ``dgd_quarter``
     - the previous design, which steered by the tone's sign, with the case that its own model generated; copies of that case with ``jitter.txt`` missing, cut to 100 lines, with a malformed line or without jitter, with every file cut to 6,050 edges, and the ``workload`` case under its name (a CTRL write)
     - ``offset wanders by 7.99/64 without jitter, bound 4/64`` and ``residual jitter 1.589 of the input, limit 0.50`` with 0 mismatches, BENCH FAIL at both levels; BENCH FAIL in every other case
   * - Testbench, steady-error start after a release (run ``handshake``)
     - copies of the steered design with bit 5 of the tone stage's mantissa held at 1, and with no window clear on a change of DET_GAIN alone, each run with the case's ``loop_err`` columns left undefined; a copy with bit 3 of the X weight held at 0; the clean design under the former start of 100 edges
     - ``core edge 351: loop_err 2640 is neither 2600 nor its negative`` and ``core edge 510: loop_err 2a00 is neither 3800 nor its negative``, BENCH FAIL; the held weight bit only changes the constant, which the comparison with the model reports from core edge 227 and this check cannot; the former start failed the clean design at core edges 1008 to 1010 and 1440 to 1442
   * - Scan shift simulation (make scan-sim-tracker_part, scan-sim-tracker)
     - a partition netlist with one flop's scan enable tied low; one with a scan input left open; a chain length that disagrees with the layout's report; a top netlist with a chain 17 flop's scan enable tied low; a 2 s time limit
     - SCAN FAIL with 2,013 and 63 wrong bits, the chain tracer stopping after 1,236 flops, a length mismatch, exit 124 on the time limit
   * - Four-state reset simulation (make reset-sim)
     - a copy of the APB slave without the reset of ``apb_pslverr``; an empty RTL folder
     - 20 unknown outputs in both release orders; failure to build
   * - SLVT share (flow/slvt_report.py)
     - a DEF with 31.6% SLVT cells; a cut-off DEF; a missing file
     - each failed
   * - Clock skew and insertion delay (flow/clock_report.tcl)
     - the top before its clock tree (6,401 ps between partitions); a missing database; a top run without the partition's figures
     - each failed
   * - Flat timing (flow/flat_timing.tcl)
     - the routed levels of flat-1, whose read wrap and sample inputs miss
     - exit 1 in every mode and corner, with the missing groups named
   * - Model self-test (model/test_model.py)
     - nine expected values changed one at a time
     - each failed its test
   * - Change list of the status register ECO (flow/status_changes.py --verify)
     - the change list with the new inputs of ``apb_prdata[0]`` and ``apb_pslverr`` swapped (also the release fault ``status_change_crossed``); a copy of the build without the large cell libraries
     - ``the change list leaves 2 points unequal``; ``no liberty for AND2x2_ASAP7_75t_L ...``, exit 1
   * - Floorplan check of a finished DEF (flow/check_floorplan.py --filled)
     - the changed top's final DEF with one filler in the port band over u_part3 made a BUFx2
     - ``FAIL band contents: 1 other cells in the band over the partitions``
   * - Start utilization against 53% +- 1.5%, with the pending list (flow/check_floorplan.py --pending)
     - the partition's outline of commit 316f034 (start 0.584) with a copy of the pending list that lacks the row start_utilization; the same outline with the list and the start set to 0.530
     - ``FAIL start utilization: 0.584 against 0.530 +- 0.015``, exit 1; ``FAIL start utilization: 0.530 against 0.530 +- 0.015, listed as start_utilization in the pending list but met``, exit 1
   * - Tracking bound of case ``dgd_five_sixteenths`` (tb/tracker_tb.sv, model/gen_cases.py)
     - the case run on the steering of d324845 (its model, and its part_tone.sv in the testbench)
     - model ``largest_deviation 10.45/64 bound 4/64 MISSED`` and ``ratio 0.721 limit 0.50 MISSED``; testbench ``offset wanders by 10.47/64 without jitter, bound 4/64`` and ``residual jitter 0.776 of the input, limit 0.50``, BENCH FAIL
   * - Held offsets and slow jitter of case ``dgd_quarter_held`` (tb/tracker_tb.sv, model/gen_cases.py)
     - the case made and run on the design before commit e28b907; copies of the case with a value changed within a hold, a step of 17/64 between holds, ``jitter.txt`` cut to 100 lines, every file cut to 19,000 edges, and no jitter
     - ``largest fall 2.67/64 between held offsets, bound 4.4/64`` and ``residual jitter 0.861 of the input, limit 0.50``; BENCH FAIL on each copy

On the placed netlists all 18 chains shift without a wrong bit (2,012 and
2,013 flops in each partition, 2,813 in chain 16 and 121 in chain 17), the
reset simulation passes in both release orders, and the SLVT share is 11.6% in
the partition and 15.9% of the top's own cells (11.8% over both levels). On
the routed top the partitions' mean clock arrivals lie within 19.3 ps of each
other and 16.9 ps of the top's registers.

Passing runs at commit 78abdad: the layout gates on the placed partition
(all passed), the equivalence of the placed partition with the RTL
(EQUIVALENT in 18 s), and the floorplan checks of both levels (38 checks at
the top).
