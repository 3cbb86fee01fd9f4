{
  "top": "huila_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_regfile_128x64.sv",
    "rtl/dpd_amplitude.sv",
    "rtl/dpd_table.sv",
    "rtl/dpd_apply.sv",
    "rtl/dpd_adapt.sv",
    "rtl/dpd_clock_enable.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_switch.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_chain.sv",
    "rtl/top_reset.sv",
    "rtl/top_ahb.sv",
    "rtl/top_bridge.sv",
    "rtl/top_registers.sv",
    "rtl/top_beam.sv",
    "rtl/top_router_stream.sv",
    "rtl/top_router.sv",
    "rtl/top_spine.sv",
    "rtl/huila_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dpd_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "dpd_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "huila_dpd_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "model/huila_model_pkg.sv",
      "tb/huila_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.888889",
      "+test=idle +period_ns=0.888889",
      "+test=beam +period_ns=0.888889",
      "+test=ahb +period_ns=0.888889",
      "+test=reset +period_ns=0.888889",
      "+test=reset_bus +period_ns=0.888889",
      "+test=loop +period_ns=0.888889",
      "+test=tdd +period_ns=0.888889",
      "+test=drain +period_ns=0.888889"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/huila_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dpd_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/huila_dpd.tcl",
    "sdc": [
      "constraints/huila_dpd_1125.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ]
}