{
  "top": "vxu",
  "files": [
    "build/vxu_1g2/rtl/vxu_pkg.sv",
    "build/vxu_1g2/rtl/vxu_clock_gate.sv",
    "build/vxu_1g2/rtl/vxu_sync.sv",
    "build/vxu_1g2/rtl/vxu_sram_256x128.sv",
    "build/vxu_1g2/rtl/vxu_sram_128x64.sv",
    "build/vxu_1g2/rtl/vxu_sram_64x256.sv",
    "build/vxu_1g2/rtl/vxu_cdc.sv",
    "build/vxu_1g2/rtl/vxu_ring.sv",
    "build/vxu_1g2/rtl/vxu_lane.sv",
    "build/vxu_1g2/rtl/vxu_read_xbar.sv",
    "build/vxu_1g2/rtl/vxu_write_xbar.sv",
    "build/vxu_1g2/rtl/vxu_bank_port.sv",
    "build/vxu_1g2/rtl/vxu_bank_sched.sv",
    "build/vxu_1g2/rtl/vxu_bitmap.sv",
    "build/vxu_1g2/rtl/vxu_ingress.sv",
    "build/vxu_1g2/rtl/vxu_egress.sv",
    "build/vxu_1g2/rtl/vxu_sequencer.sv",
    "build/vxu_1g2/rtl/vxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333333,
      "target_ns": 0.8333333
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
      "build/vxu_halt/tb/vxu_harness.sv",
      "build/vxu_halt/tb/vxu_tb.sv"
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
      "+test=framing +then=passthrough_order",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=halt",
      "+test=halt_control",
      "+test=halt_reset"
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
      "constraints/vxu_1g2_func.sdc"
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
