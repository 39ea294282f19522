{
  "top": "cbs4_lp_top",
  "files": [
    "rtl/cbs_pkg.sv",
    "rtl/cbs_clock_gate.sv",
    "rtl/cbs_fifo.sv",
    "rtl/cbs_gram_bank.sv",
    "rtl/cbs_gram_store.sv",
    "rtl/cbs_hyp_table.sv",
    "rtl/cbs_ingress.sv",
    "rtl/cbs_lane.sv",
    "rtl/cbs_lane_column.sv",
    "rtl/cbs_lane_fetch.sv",
    "rtl/cbs_lane_issue.sv",
    "rtl/cbs_lane_log2.sv",
    "rtl/cbs_lane_matrix.sv",
    "rtl/cbs_lane_rank.sv",
    "rtl/cbs_lane_snr.sv",
    "rtl/cbs_lane_survivor.sv",
    "rtl/cbs_monitor_if.sv",
    "rtl/cbs_report.sv",
    "rtl/cbs_scorer.sv",
    "rtl/cbs_scorer_core.sv",
    "rtl/cbs_scorer_dot.sv",
    "rtl/cbs_scorer_form.sv",
    "rtl/cbs_scorer_inverse.sv",
    "rtl/cbs_scorer_log2.sv",
    "rtl/cbs_scorer_reciprocal.sv",
    "rtl/cbs_skid.sv",
    "rtl/cbs_sorter.sv",
    "rtl/cbs_sorter_merge.sv",
    "rtl/cbs_sorter_order.sv",
    "rtl/cbs_sorter_read.sv",
    "rtl/cbs_surv_list.sv",
    "rtl/cbs_sync.sv",
    "rtl/cbs_top.sv",
    "rtl/cbs4_lp_top.sv",
    "views/margin_monitor_stub.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cbs_tb",
    "files": [
      "views/margin_monitor_stim_pkg.sv",
      "tb/cbs_port_check.sv",
      "tb/cbs4_lp_dut.sv",
      "tb/cbs_tb.sv"
    ],
    "instance": "dut.u_grade",
    "inc": [],
    "data": [
      "tests/cases/cbs4"
    ],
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
      "+test=random +seed=2",
      "+test=spread",
      "+test=drop_header"
    ],
    "defines": [
      "CBS_LEVEL_CBS4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cbs_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "margin_monitor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cbs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
