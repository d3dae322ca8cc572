{
  "top": "gla_top",
  "files": [
    "rtl/**/*.v",
    "rtl/**/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gla_top_tb",
    "files": [
      "tb/gla_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=registers +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=reset_min +seed=6",
      "+test=review +seed=7",
      "+test=sequences +seed=8",
      "+test=slow_decay +seed=9",
      "+test=order_error +seed=10",
      "+test=rounding +seed=11",
      "+test=extremes +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "gla_lane",
    "gla_gate"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
