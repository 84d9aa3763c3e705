{
  "top": "nprach_bank",
  "files": [
    "rtl/carrier_shift.v",
    "rtl/cfg_regs.v",
    "rtl/chan_butterfly.v",
    "rtl/chan_fft32.v",
    "rtl/chan_mac_lane.v",
    "rtl/channelizer.v",
    "rtl/clock_gate.v",
    "rtl/eng_lane.v",
    "rtl/hop_bank_mux.v",
    "rtl/hop_dft.v",
    "rtl/hop_extract.v",
    "rtl/hop_fifo.v",
    "rtl/hop_jobs.v",
    "rtl/hop_pattern.v",
    "rtl/hop_products.v",
    "rtl/hop_schedule.v",
    "rtl/hop_sums.v",
    "rtl/link_fifo.v",
    "rtl/link_rx.v",
    "rtl/report_fmt.v",
    "rtl/reset_sync.v",
    "rtl/shift_mac.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x64.v",
    "rtl/sram_64x64.v",
    "rtl/sync_2ff.v",
    "rtl/timing_engine.v",
    "rtl/twiddle_rom.v",
    "rtl/nprach_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_link",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nprach_bank_tb",
    "files": [
      "tb/nprach_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=smoke",
      "+case=workload",
      "+case=reset_link",
      "+case=reset_core",
      "+case=backpressure",
      "+case=reset_busy",
      "+case=coef_rate",
      "+case=config_mid",
      "+case=ghost",
      "+case=cells",
      "+case=delays",
      "+case=levels"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nprach_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
