{
  "top": "dmc_capture",
  "files": [
    "build/eco1/src/rtl/dmc_capture.sv",
    "build/eco1/src/rtl/dmc_capture_source.sv",
    "build/eco1/src/rtl/dmc_capture_arbiter.sv",
    "build/eco1/src/rtl/dmc_capture_regs.sv",
    "build/eco1/src/rtl/dmc_event_counter.sv",
    "build/eco1/src/rtl/dmc_crc32.sv",
    "build/eco1/src/rtl/dmc_cand_queue.sv",
    "build/eco1/src/rtl/dmc_ring.sv",
    "build/eco1/src/rtl/dmc_sram_256x128.sv",
    "build/eco1/src/rtl/dmc_sram_256x64.sv",
    "build/eco1/src/rtl/dmc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmc_tb",
    "files": [
      "build/eco1/src/rtl/dmc_candidate_arbiter.sv",
      "build/eco1/src/rtl/dmc_clock_mux.sv",
      "build/eco1/src/rtl/dmc_clock_reset.sv",
      "build/eco1/src/rtl/dmc_csr.sv",
      "build/eco1/src/rtl/dmc_mirror_fifo.sv",
      "build/eco1/src/rtl/dmc_mirror_framer.sv",
      "build/eco1/src/rtl/dmc_rate_limiter.sv",
      "build/eco1/src/rtl/dmc_sensor_ctrl.sv",
      "build/eco1/src/rtl/dmc_sram_2048x39.sv",
      "build/eco1/src/rtl/dmc_sram_64x256.sv",
      "build/eco1/src/rtl/dmc_suppress_table.sv",
      "build/eco1/src/rtl/dmc_sync.sv",
      "build/eco1/src/rtl/dmc_table_registers.sv",
      "build/eco1/src/rtl/dmc_table_sweep.sv",
      "build/eco1/src/rtl/dmc_table_way_select.sv",
      "build/eco1/src/rtl/dmc_top.sv",
      "views/thermal_sensor.v",
      "views/fakeram7_64x256.v",
      "build/eco1/src/model/dmc_model_pkg.sv",
      "build/eco1/src/tb/thermal_sensor_stimulus_pkg.sv",
      "build/eco1/src/tb/dmc_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "seconds": 40,
    "instance": "dut.u_capture0",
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
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/dmc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_capture/config.mk",
    "sdc": [
      "constraints/dmc_capture_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
