{
  "top": "xpmc_top",
  "files": [
    "rtl/xpmc_clock_gate.sv",
    "rtl/xpmc_sram_64x64.sv",
    "rtl/xpmc_sram_128x64.sv",
    "rtl/xpmc_power_unit.sv",
    "rtl/xpmc_symbol_delay.sv",
    "rtl/xpmc_neighbor_filter.sv",
    "rtl/xpmc_sine_table.sv",
    "rtl/xpmc_phase_unit.sv",
    "rtl/xpmc_rotation.sv",
    "rtl/xpmc_power_history.sv",
    "rtl/xpmc_lms_unit.sv",
    "rtl/xpmc_subcarrier_regs.sv",
    "rtl/xpmc_subcarrier.sv",
    "rtl/xpmc_clock_mux.sv",
    "rtl/xpmc_reset_sync.sv",
    "rtl/xpmc_config_decoder.sv",
    "rtl/xpmc_top_regs.sv",
    "rtl/xpmc_power_exchange.sv",
    "rtl/xpmc_aggregate.sv",
    "rtl/xpmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xpmc_top_tb",
    "files": [
      "tb/xpmc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=config_errors",
      "+test=exchange",
      "+test=lms",
      "+test=reset_mid",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=provision",
      "+test=band_edges",
      "+test=depth",
      "+test=scan_mode",
      "+test=idle_filter"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xpmc_model.py",
  "macros": [
    "xpmc_subcarrier",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xpmc_top/config.mk",
    "sdc": [
      "constraints/xpmc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
