{
  "top": "vxu",
  "files": [
    "rtl/vxu_pkg.sv",
    "rtl/vxu_clock_gate.sv",
    "rtl/vxu_sync.sv",
    "rtl/vxu_sram_256x128.sv",
    "rtl/vxu_sram_128x64.sv",
    "rtl/vxu_sram_64x256.sv",
    "rtl/vxu_cdc.sv",
    "rtl/vxu_ring.sv",
    "rtl/vxu_lane.sv",
    "rtl/vxu_read_xbar.sv",
    "rtl/vxu_write_xbar.sv",
    "rtl/vxu_bank_port.sv",
    "rtl/vxu_bank_sched.sv",
    "rtl/vxu_bitmap.sv",
    "rtl/vxu_ingress.sv",
    "rtl/vxu_egress.sv",
    "rtl/vxu_sequencer.sv",
    "rtl/vxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vxu_tb",
    "files": [
      "build/vxu/tb/vxu_harness.sv",
      "build/vxu/tb/vxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=ops",
      "+test=backpressure",
      "+test=bitmap",
      "+test=framing",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=passthrough_order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vxu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
