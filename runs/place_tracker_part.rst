Partition placement
===================

``make place-tracker_part`` at commit ece4c2f: synthesis, floorplan, power
grid, scan swap, global placement with the chains stitched by location,
placement repair, SLVT limit. Slow corner for setup with 5% derates, 10% on
the SRAMs and 28 ps uncertainty, fast corner loaded for hold.

.. code-block:: text

   worst slack max 10.47
   tns max 0.00
   worst slack min -11.32
   Design area 4868 um^2 51% utilization.
   place: SLVT 2939 of 25390 cells (11.6%)
   [INFO GRT-9011] Tightest area (20.5, 77.5) (22.8, 79.8) um: 82% of what detailed routing can fill; 0.0% of the die is above 100%.

The worst setup paths are port budgets and the detector weights:

.. code-block:: text

   det_gain[10] -> detector_gain[10]                                  +10.5 ps
   detector_gain[1] -> g_symbol[0].u_detector.weighted_error[18]      +13.4 ps
   det_err[6] (output budget)                                         +15.2 ps
   u_delay_line.stage_r_lanes[49] -> rdx_out_data[1]                  +15.4 ps

Hold at the fast corner is not repaired before the clock tree. Its worst
path (-11.3 ps) writes stage B into the SRAMs, whose pin channels were left
wide enough for the hold buffers. The tightest routing spot is in the left
SRAM pin channel. Two chains of 2,012 and 2,013 flops are stitched, and
``scan_en`` has a buffer tree from repair. The floorplan check
(``make check-tracker_part``) passes.

Not yet run: clock tree, hold repair, routing.
