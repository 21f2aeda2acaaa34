{
  "top": "xbar_tile",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/xbar_tile_row.sv",
    "rtl/xbar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/xbar_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/sync_2ff.sv",
      "rtl/xbar_rr_arbiter.sv",
      "rtl/xbar_matcher.sv",
      "rtl/xbar_scheduler.sv",
      "rtl/xbar_broadcast.sv",
      "rtl/xbar_cfg_mirror.sv",
      "rtl/xbar_status_snapshot.sv",
      "rtl/xbar_apb.sv",
      "rtl/xbar_core.sv",
      "model/xbar_model.sv",
      "tb/xbar_bench.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile[0].u_slice",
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
  "model": "model/xbar_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/xbar_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
