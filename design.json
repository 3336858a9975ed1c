{
  "top": "ogu",
  "files": [
    "rtl/ogu_reset_sync.v",
    "rtl/ogu_clock_gate.v",
    "rtl/ogu_sram_128x64.v",
    "rtl/ogu_sram_256x128.v",
    "rtl/ogu_rf_64x64.v",
    "rtl/ogu_ctrl.v",
    "rtl/ogu_meta.v",
    "rtl/ogu_stage.v",
    "rtl/ogu_bank_select.v",
    "rtl/ogu_sched.v",
    "rtl/ogu_xbar.v",
    "rtl/ogu_opnd.v",
    "rtl/ogu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ogu_tb",
    "files": [
      "tb/ogu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fp8",
      "+test=conflict",
      "+test=stream",
      "+test=backpressure",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=swizzle",
      "+test=random +case=random1 +seed=1",
      "+test=random +case=random2 +seed=2",
      "+test=write_priority"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ogu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ogu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
