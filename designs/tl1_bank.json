{
  "top": "tl1_bank",
  "files": [
    "rtl/common/tl1_pkg.sv",
    "rtl/common/tl1_clock_gate.sv",
    "rtl/common/tl1_sync.sv",
    "rtl/common/tl1_reset_sync.sv",
    "rtl/common/tl1_data_sram.sv",
    "rtl/common/tl1_small_sram.sv",
    "rtl/bank/tl1_bank.sv",
    "rtl/bank/tl1_bank_input.sv",
    "rtl/bank/tl1_bank_records.sv",
    "rtl/bank/tl1_bank_tags.sv",
    "rtl/bank/tl1_line_buffer.sv",
    "rtl/bank/tl1_miss_tracker.sv",
    "rtl/bank/tl1_park_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tex",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    }
  ],
  "reset": {
    "port": "rst_tex_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_tl1_bank",
    "files": [
      "model/tl1_reference_pkg.sv",
      "tb/tl1_bench_pkg.sv",
      "tb/bank/tl1_bank_bench_pkg.sv",
      "tb/bank/tb_tl1_bank.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=serial",
      "+test=entries",
      "+test=park_full",
      "+test=park_sweep",
      "+test=pressure",
      "+test=bubbles",
      "+test=reset",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tl1_reference_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tl1_bank.tcl",
    "sdc": [
      "constraints/tl1_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
