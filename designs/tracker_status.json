{
  "top": "tracker",
  "files": [
    "build/status/source/rtl/sram_64x64.sv",
    "build/status/source/rtl/part_input.sv",
    "build/status/source/rtl/part_detector.sv",
    "build/status/source/rtl/part_tone.sv",
    "build/status/source/rtl/part_delay_line.sv",
    "build/status/source/rtl/part_interpolator.sv",
    "build/status/source/rtl/tracker_part.sv",
    "build/status/source/rtl/synchronizer.sv",
    "build/status/source/rtl/clock_gate.sv",
    "build/status/source/rtl/hop_register.sv",
    "build/status/source/rtl/sum_station.sv",
    "build/status/source/rtl/hub_apb.sv",
    "build/status/source/rtl/hub_core_set.sv",
    "build/status/source/rtl/hub_window.sv",
    "build/status/source/rtl/hub_estimate.sv",
    "build/status/source/rtl/hub_offset_line.sv",
    "build/status/source/rtl/tracker_hub.sv",
    "build/status/source/rtl/tracker.sv"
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
      "build/status/source/tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/status/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=jitter",
      "+test=jitter_dgd",
      "+test=jitter_rotated",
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
  "model": "build/status/source/model/tracker_model.py",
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
