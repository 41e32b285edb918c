{
  "top": "srch",
  "files": [
    "build/eco1/src/rtl/srch.sv",
    "build/eco1/src/rtl/srch_ahb.sv",
    "build/eco1/src/rtl/srch_array.sv",
    "build/eco1/src/rtl/srch_delay_line.sv",
    "build/eco1/src/rtl/srch_energy.sv",
    "build/eco1/src/rtl/srch_lane.sv",
    "build/eco1/src/rtl/srch_passthru.sv",
    "build/eco1/src/rtl/srch_pn_gen.sv",
    "build/eco1/src/rtl/srch_regs.sv",
    "build/eco1/src/rtl/srch_report.sv",
    "build/eco1/src/rtl/srch_sample_buffer.sv",
    "build/eco1/src/rtl/srch_sched.sv",
    "build/eco1/src/rtl/srch_sched_dispatch.sv",
    "build/eco1/src/rtl/srch_sched_sweeper.sv",
    "build/eco1/src/rtl/srch_sorter.sv",
    "build/eco1/src/rtl/srch_sram_capture.sv",
    "build/eco1/src/rtl/srch_systime.sv",
    "build/eco1/src/rtl/ihp/srch_clock_gate.sv",
    "build/eco1/src/rtl/ihp/srch_reset_sync.sv",
    "build/eco1/src/rtl/ihp/srch_sram_1p256x32.sv",
    "build/eco1/src/rtl/ihp/srch_sram_1p256x48.sv",
    "build/eco1/src/rtl/ihp/srch_sram_1p512x32.sv",
    "build/eco1/src/rtl/ihp/srch_sram_1p64x64.sv",
    "build/eco1/src/rtl/ihp/srch_sram_2p512x32.sv",
    "build/eco1/src/rtl/ihp/srch_sync.sv",
    "build/eco1/src/rtl/ihp/srch_sync_clear.sv"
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
      "build/eco1/src/tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
      "+test=smoke"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/srch_model.py",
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
