{
  "top": "srch",
  "files": [
    "rtl/srch.sv",
    "rtl/srch_ahb.sv",
    "rtl/srch_array.sv",
    "rtl/srch_delay_line.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_lane.sv",
    "rtl/srch_passthru.sv",
    "rtl/srch_pn_gen.sv",
    "rtl/srch_regs.sv",
    "rtl/srch_report.sv",
    "rtl/srch_sample_buffer.sv",
    "rtl/srch_sched.sv",
    "rtl/srch_sched_dispatch.sv",
    "rtl/srch_sched_sweep_position.sv",
    "rtl/srch_sched_sweeper.sv",
    "rtl/srch_sorter.sv",
    "rtl/srch_sram_capture.sv",
    "rtl/srch_systime.sv",
    "rtl/ihp/srch_clock_gate.sv",
    "rtl/ihp/srch_reset_sync.sv",
    "rtl/ihp/srch_sram_1p256x32.sv",
    "rtl/ihp/srch_sram_1p256x48.sv",
    "rtl/ihp/srch_sram_1p512x32.sv",
    "rtl/ihp/srch_sram_1p64x64.sv",
    "rtl/ihp/srch_sram_2p512x32.sv",
    "rtl/ihp/srch_sync.sv",
    "rtl/ihp/srch_sync_clear.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srch_tb",
    "files": [
      "tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=preempt",
      "+test=collide",
      "+test=backpressure",
      "+test=ahb",
      "+test=edges",
      "+test=paced",
      "+test=invalid",
      "+test=smoke",
      "+test=sweep_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srch_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/srch/config.mk",
    "sdc": [
      "flow/constraints/srch_func.sdc"
    ]
  },
  "goal": {
    "figure": "realtime_hypothesis_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
