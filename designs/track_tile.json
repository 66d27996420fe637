{
  "top": "track_tile",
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
    "rtl/track_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "primula_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_sp_256x32.sv",
      "rtl/sram_tp_256x32.sv",
      "rtl/reg_port.sv",
      "rtl/reg_file.sv",
      "rtl/nonius.sv",
      "rtl/table_lane.sv",
      "rtl/table_unit.sv",
      "rtl/primula_enc.sv",
      "tb/models/sg13g2_slgcp_1.sv",
      "tb/primula_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/track_tile.tcl",
    "sdc": [
      "constraints/track_tile.sdc"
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
