{
  "top": "ashburton_mimo",
  "files": [
    "rtl/ashburton_tables.sv",
    "rtl/angle_normalize.sv",
    "rtl/ashburton_mimo.sv",
    "rtl/booth_recoder.sv",
    "rtl/booth_sum.sv",
    "rtl/bus_pipeline.sv",
    "rtl/butterfly_fir.sv",
    "rtl/capture_control.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/cma_error.sv",
    "rtl/derotator.sv",
    "rtl/mgmt_handler.sv",
    "rtl/packet_port.sv",
    "rtl/phase_estimator.sv",
    "rtl/quadrant_fold.sv",
    "rtl/request_crossing.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_input.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_hist.sv",
    "rtl/sram_tap_store.sv",
    "rtl/sram_trace.sv",
    "rtl/status_crossing.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_filter.sv",
    "rtl/tap_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "mgmt_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ashburton_mimo_tb",
    "files": [
      "tb/ashburton_mimo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=gaps",
      "+test=phases",
      "+test=core_reset",
      "+test=capture",
      "+test=taps",
      "+test=mgmt",
      "+test=mgmt_reset",
      "+test=rotation",
      "+test=reset_crossing",
      "+test=reset_commands_tap_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
