{
  "top": "smu_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/field_mul.sv",
    "rtl/sbox_lane.sv",
    "rtl/round_constants.sv",
    "rtl/round_sequencer.sv",
    "rtl/linear_layer.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/context_sequencer.sv",
    "rtl/stack_sequencer.sv",
    "rtl/egress_formatter.sv",
    "rtl/ingress_dispatcher.sv",
    "rtl/ahb_config.sv",
    "rtl/smu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smu_tb",
    "files": [
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "model/poseidon2.py",
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=batches +seed=2",
      "+test=errors +seed=3",
      "+test=backpressure +seed=4",
      "+test=config +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=reset_sweep +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smt.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_compression",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
