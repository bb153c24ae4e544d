{
  "top": "tracker",
  "files": [
    "rtl/sram_64x64.sv",
    "rtl/part_input.sv",
    "rtl/part_detector.sv",
    "rtl/part_tone.sv",
    "rtl/part_delay_line.sv",
    "rtl/part_interpolator.sv",
    "rtl/tracker_part.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/hop_register.sv",
    "rtl/sum_station.sv",
    "rtl/hub_apb.sv",
    "rtl/hub_core_set.sv",
    "rtl/hub_window.sv",
    "rtl/hub_estimate.sv",
    "rtl/hub_offset_line.sv",
    "rtl/tracker_hub.sv",
    "rtl/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracker_tb",
    "files": [
      "tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=jitter+dgd_zero_held+dgd_zero_quarter",
      "+test=jitter_dgd+dgd_quarter+dgd_quarter_held+dgd_five_sixteenths",
      "+test=jitter_rotated+class_change+class_return+small_signal+large_signal",
      "+test=bypass",
      "+test=sets",
      "+test=gaps",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_errors+status_poll+status_release+status_handshake+status_lag+status_write",
      "+test=boundary",
      "+test=handshake +steady_error"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "tracker_part",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/tracker.json",
    "sdc": [
      "constraints/tracker.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
