{
  "top": "cbs4_top",
  "files": [
    "build/cbs4_scale_eco/src/rtl/cbs_pkg.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_clock_gate.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_fifo.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_gram_bank.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_gram_store.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_hyp_table.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_ingress.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_column.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_fetch.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_issue.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_log2.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_matrix.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_rank.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_snr.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_lane_survivor.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_monitor_if.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_report.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_scorer.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_scorer_core.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_scorer_dot.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_scorer_form.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_scorer_inverse.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_scorer_log2.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_scorer_reciprocal.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_skid.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_sorter.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_sorter_merge.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_sorter_order.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_sorter_read.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_surv_list.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_sync.sv",
    "build/cbs4_scale_eco/src/rtl/cbs_top.sv",
    "build/cbs4_scale_eco/src/rtl/cbs4_top.sv",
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
      "build/cbs4_scale_eco/src/tb/cbs_port_check.sv",
      "build/cbs4_scale_eco/src/tb/cbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cbs4_scale_eco"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back,monitor",
      "+test=survivors",
      "+test=commits",
      "+test=framing",
      "+test=tables",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=spread,drop_header",
      "+test=rank_exclusion,rank_jobs,rank_packets,rank_reset,rank_sustained",
      "+test=scale_commits,scale_reset,scale_carriers,scale_sustained"
    ],
    "defines": [
      "CBS_LEVEL_CBS4_SCALE_ECO"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/cbs4_scale_eco/src/model/cbs_model.py",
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
