{
  "top": "dmc_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "model/dmc_model_pkg.sv",
      "tb/thermal_sensor_stimulus_pkg.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=functions",
      "+test=resets",
      "+test=review",
      "+test=storm",
      "+test=output",
      "+test=stalls",
      "+test=mixed",
      "+test=lines",
      "+test=table",
      "+test=inserts",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "thermal_sensor",
    "dmc_capture"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_top/config.mk",
    "sdc": [
      "constraints/dmc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
