{
  "top": "island_cwb",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "clk_nbr",
      "period_ns": 1.876,
      "target_ns": 1.876
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_nbr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "island_cwb_tb",
    "files": [
      "build/eco/src/tb/cwb_random.sv",
      "build/eco/src/tb/cwb_reference.sv",
      "build/eco/src/tb/cwb_dram_model.sv",
      "build/eco/src/tb/island_cwb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=collisions +seed=3",
      "+test=lookup_stream +seed=4",
      "+test=rewrite +seed=5",
      "+test=full_buffer +seed=6",
      "+test=config +seed=7",
      "+test=watermark_stream +seed=8",
      "+test=resets +seed=9",
      "+test=reset_offsets +seed=10",
      "+test=passthru +seed=11",
      "+test=review +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/cwb_reference.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Single-copy and multi-copy atomicity (section 7.2)"
    ]
  }
}
