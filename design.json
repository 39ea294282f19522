{
  "top": "cbs_top",
  "files": [
    "rtl/cbs_pkg.sv",
    "rtl/cbs_top.sv",
    "views/margin_monitor_stub.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cbs_tb",
    "files": ["views/margin_monitor_stim_pkg.sv", "tb/cbs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=survivors",
      "+test=commits",
      "+test=framing",
      "+test=tables",
      "+test=monitor",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cbs_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32", "margin_monitor"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cbs_func.sdc", "constraints/cbs_shift.sdc"]},
  "goal": {"figure": "bench_column_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
