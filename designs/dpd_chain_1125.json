{
  "top": "dpd_chain",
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
    "rtl/dpd_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dpd_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_chain_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "tb/dpd_chain_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.888889",
      "+test=idle +period_ns=0.888889",
      "+test=tdd +period_ns=0.888889",
      "+test=switch +period_ns=0.888889",
      "+test=registers +period_ns=0.888889",
      "+test=converge +period_ns=0.888889",
      "+test=extremes +period_ns=0.888889",
      "+test=reset +period_ns=0.888889",
      "+test=random +period_ns=0.888889"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_chain.tcl",
    "sdc": [
      "constraints/dpd_chain_1125.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}