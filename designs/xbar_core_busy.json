{
  "top": "xbar_core",
  "files": [
    "build/busy/sources/rtl/xbar_pkg.sv",
    "build/busy/sources/rtl/clock_gate.sv",
    "build/busy/sources/rtl/sync_2ff.sv",
    "build/busy/sources/rtl/xbar_rr_arbiter.sv",
    "build/busy/sources/rtl/xbar_matcher.sv",
    "build/busy/sources/rtl/xbar_scheduler.sv",
    "build/busy/sources/rtl/xbar_broadcast.sv",
    "build/busy/sources/rtl/xbar_cfg_mirror.sv",
    "build/busy/sources/rtl/xbar_status_snapshot.sv",
    "build/busy/sources/rtl/xbar_apb.sv",
    "build/busy/sources/rtl/xbar_tile_row.sv",
    "build/busy/sources/rtl/xbar_tile.sv",
    "build/busy/sources/rtl/xbar_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "build/busy/sources/model/xbar_model.sv",
      "build/busy/sources/tb/xbar_bench.sv",
      "build/busy/sources/tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load25",
      "+test=idle",
      "+test=fairness",
      "+test=idle_single",
      "+test=resets",
      "+test=reset_drain",
      "+test=reset_crossing",
      "+test=credits",
      "+test=arbiters",
      "+test=apb",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/busy/sources/model/xbar_model.sv",
  "macros": [
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/xbar_core.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
