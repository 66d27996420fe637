{
  "top": "primula_enc",
  "files": [
    "rtl/primula_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_input.sv",
    "rtl/tile_conditioning.sv",
    "rtl/harmonic_subtract.sv",
    "rtl/cordic.sv",
    "rtl/sector_correction.sv",
    "rtl/observer.sv",
    "rtl/projection.sv",
    "rtl/harmonic_estimate.sv",
    "rtl/lms_unit.sv",
    "rtl/tile_config.sv",
    "rtl/track_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/nonius.sv",
    "rtl/table_lane.sv",
    "rtl/table_unit.sv",
    "rtl/primula_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "primula_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.sv",
      "tb/primula_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=projection",
      "+test=resets",
      "+test=tables",
      "+test=harmonics",
      "+test=gaps",
      "+test=limits",
      "+test=startup",
      "+test=learnsat",
      "+test=alternate",
      "+test=suppression"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/primula_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "track_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/primula_enc.tcl",
    "sdc": [
      "constraints/primula_enc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
