{
  "top": "purslane_lane",
  "files": [
    "build/stepfine/src/rtl/purslane_pkg.sv",
    "build/stepfine/src/rtl/sync_2ff.sv",
    "build/stepfine/src/rtl/reset_sync.sv",
    "build/stepfine/src/rtl/clock_gate.sv",
    "build/stepfine/src/rtl/clock_mux.sv",
    "build/stepfine/src/rtl/lane_clocks.sv",
    "build/stepfine/src/rtl/rx_frontend.sv",
    "build/stepfine/src/rtl/tail_buffer.sv",
    "build/stepfine/src/rtl/canceller_slice.sv",
    "build/stepfine/src/rtl/echo_canceller.sv",
    "build/stepfine/src/rtl/pam4_slicer.sv",
    "build/stepfine/src/rtl/lms_adapter.sv",
    "build/stepfine/src/rtl/sram_128x64.sv",
    "build/stepfine/src/rtl/snapshot_store.sv",
    "build/stepfine/src/rtl/burst_control.sv",
    "build/stepfine/src/rtl/lane_registers.sv",
    "build/stepfine/src/rtl/async_fifo.sv",
    "build/stepfine/src/rtl/ring_node.sv",
    "build/stepfine/src/rtl/purslane_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lane_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "purslane_lane_tb",
    "files": [
      "build/stepfine/src/tb/purslane_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/stepfine/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/stepfine/src/tests/cases",
      "+test=adapt +cases=build/stepfine/src/tests/cases",
      "+test=diverge +cases=build/stepfine/src/tests/cases",
      "+test=tail +cases=build/stepfine/src/tests/cases",
      "+test=ring_reset +cases=build/stepfine/src/tests/cases",
      "+test=ring_order +cases=build/stepfine/src/tests/cases",
      "+test=bursts +cases=build/stepfine/src/tests/cases",
      "+test=replay +cases=build/stepfine/src/tests/cases",
      "+test=resets +seed=1 +cases=build/stepfine/src/tests/cases",
      "+test=resets +seed=2 +ring_phase_ps=6200 +cases=build/stepfine/src/tests/cases",
      "+test=transfers +cases=build/stepfine/src/tests/cases",
      "+test=registers +cases=build/stepfine/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/stepfine/src/model/purslane_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Asynchronous FIFO"
    ]
  }
}
