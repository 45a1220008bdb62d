{
  "top": "huambo_ulc",
  "files": [
    "rtl/ulc_tables_pkg.sv",
    "rtl/ulc_clock_gate.sv",
    "rtl/commit_queue.sv",
    "rtl/ulc_ram_512x32.sv",
    "rtl/ulc_ram_256x32.sv",
    "rtl/bin_writer.sv",
    "rtl/bin_reader.sv",
    "rtl/corr_sched.sv",
    "rtl/zc_gen.sv",
    "rtl/cmul_root.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_sdf.sv",
    "rtl/peak_search.sv",
    "rtl/corr_pipe.sv",
    "rtl/peak_store.sv",
    "rtl/report_reader.sv",
    "rtl/occ_summary.sv",
    "rtl/ulc_remote.sv",
    "rtl/ulc_sync.sv",
    "rtl/ulc_reset_sync.sv",
    "rtl/ulc_clock_mux.sv",
    "rtl/crg.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/counter_bank.sv",
    "rtl/combine_seq.sv",
    "rtl/occ_tracker.sv",
    "rtl/combiner.sv",
    "rtl/egress.sv",
    "rtl/rpt_arb.sv",
    "rtl/huambo_ulc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huambo_ulc_tb",
    "files": [
      "tb/huambo_ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rst_n_mid",
      "+test=presetn_mid",
      "+test=late_remote",
      "+test=slots",
      "+test=summary_order",
      "+test=framing",
      "+test=spacing",
      "+test=threshold_zero",
      "+test=reset_open",
      "+test=commit_reach",
      "+test=commit_skipped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ulc_remote"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/huambo_ulc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
