{
  "top": "aoede_mod",
  "files": [
    "rtl/aoede_pkg.sv",
    "rtl/aoede_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_1024x64.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_dp_1024x32.sv",
    "rtl/ingress.sv",
    "rtl/frame_timer.sv",
    "rtl/dab_mapper.sv",
    "rtl/drm_mapper.sv",
    "rtl/ifft_address.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_sdf_stage.sv",
    "rtl/ifft.sv",
    "rtl/symbol_store.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_engine.sv",
    "rtl/peak_detector.sv",
    "rtl/peak_scale.sv",
    "rtl/peak_correction.sv",
    "rtl/peak_reducer.sv",
    "rtl/egress_fifo.sv",
    "rtl/egress.sv",
    "rtl/aoede_mod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "uc_clk",
      "period_ns": 30.517,
      "target_ns": 30.517
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "uc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aoede_mod_tb",
    "files": [
      "tb/aoede_mod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 600,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +expect=eco1",
      "+test=throughput +expect=eco1",
      "+test=protocol +seed=1 +expect=eco1",
      "+test=peak",
      "+test=core_reset +seed=2 +expect=eco1",
      "+test=uc_reset +seed=3 +expect=eco1",
      "+test=both_resets +seed=4 +expect=eco1 +verilator+rand+reset+2",
      "+test=test_mode +seed=5 +expect=eco1",
      "+test=stop +seed=6 +expect=eco1",
      "+test=eco1 +case=fac_16qam,sdc_4qam,msc_order,fac_end,position_next",
      "+test=eco1 +case=position_wrong,position_skip",
      "+test=eco1 +case=position_late,fac_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aoede_model/top.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
