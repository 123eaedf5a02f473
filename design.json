{
  "top": "bpu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "tb/bpu_tb_pkg.sv",
      "model/bpu_model_pkg.sv",
      "model/bpu_programs_pkg.sv",
      "tb/bpu_tb.sv"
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
      "+test=ahb_decode_window",
      "+test=ftq_full",
      "+test=midline",
      "+test=callsites",
      "+test=training",
      "+test=two_ahead_alias",
      "+test=wrongpath"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/bpu_model_pkg.sv",
    "model/bpu_programs_pkg.sv"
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
      "constraints/bpu.sdc"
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
