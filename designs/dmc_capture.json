{
  "top": "dmc_capture",
  "files": [
    "rtl/dmc_capture.sv",
    "rtl/dmc_capture_source.sv",
    "rtl/dmc_capture_arbiter.sv",
    "rtl/dmc_capture_regs.sv",
    "rtl/dmc_event_counter.sv",
    "rtl/dmc_crc32.sv",
    "rtl/dmc_cand_queue.sv",
    "rtl/dmc_ring.sv",
    "rtl/dmc_sram_256x128.sv",
    "rtl/dmc_sram_256x64.sv",
    "rtl/dmc_clock_gate.sv"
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
      "rtl/dmc_candidate_arbiter.sv",
      "rtl/dmc_clock_mux.sv",
      "rtl/dmc_clock_reset.sv",
      "rtl/dmc_csr.sv",
      "rtl/dmc_mirror_fifo.sv",
      "rtl/dmc_mirror_framer.sv",
      "rtl/dmc_rate_limiter.sv",
      "rtl/dmc_sensor_ctrl.sv",
      "rtl/dmc_sram_2048x39.sv",
      "rtl/dmc_sram_64x256.sv",
      "rtl/dmc_suppress_table.sv",
      "rtl/dmc_sync.sv",
      "rtl/dmc_table_registers.sv",
      "rtl/dmc_table_sweep.sv",
      "rtl/dmc_table_way_select.sv",
      "rtl/dmc_top.sv",
      "views/thermal_sensor.v",
      "views/fakeram7_64x256.v",
      "model/dmc_model_pkg.sv",
      "tb/thermal_sensor_stimulus_pkg.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/dmc_model_pkg.sv",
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
