{
  "top": "bpu",
  "files": [
    "build/fast/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "build/fast/src/tb/bpu_tb_pkg.sv",
      "build/fast/src/model/bpu_model_pkg.sv",
      "build/fast/src/model/bpu_programs_pkg.sv",
      "build/fast/src/tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redirect",
      "+test=bist",
      "+test=bist_twice",
      "+test=resets",
      "+test=ahb",
      "+test=ftq_full",
      "+test=midline",
      "+test=callsites",
      "+test=decode_window",
      "+test=two_ahead_alias",
      "+test=wrongpath"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "build/fast/src/model/bpu_model_pkg.sv",
    "build/fast/src/model/bpu_programs_pkg.sv"
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/fast/src/constraints/bpu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
