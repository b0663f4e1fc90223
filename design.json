{
  "top": "purslane_lane",
  "files": [
    "rtl/purslane_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/lane_clocks.sv",
    "rtl/rx_frontend.sv",
    "rtl/tail_buffer.sv",
    "rtl/canceller_slice.sv",
    "rtl/echo_canceller.sv",
    "rtl/pam4_slicer.sv",
    "rtl/lms_adapter.sv",
    "rtl/sram_128x64.sv",
    "rtl/snapshot_store.sv",
    "rtl/burst_control.sv",
    "rtl/lane_registers.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/purslane_lane.sv"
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
      "tb/purslane_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=diverge",
      "+test=tail",
      "+test=ring_reset",
      "+test=ring_order",
      "+test=bursts",
      "+test=replay",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +ring_phase_ps=6200",
      "+test=transfers",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/purslane_model.py",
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
