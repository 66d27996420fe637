include = ["signoff/track_tile_lp.limits.toml", "signoff/track_tile_common.toml", "signoff/corners.toml"]
design = "build/lp/track_tile.json"

[files]
synth = "build/lp/flow/track_tile/synth.v"
def = "build/lp/track_tile/6_final.def"
gds = "build/lp/track_tile/final.gds"

# chip integration sees only new views of the tile
[frozen]
start = "build/eco2/track_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is an all-layer revision of the tile, laid again from synthesis, that keeps release 1.4's ports, pins, pin order and outline"

# the locked bench already has twelve runs, so the mid-run reset case, ECO 2's case, the learning reset case and
# the clock gate case run as benches of their own, with the top around the tile as the design file's bench has it
[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/rtl/sync_2ff.sv", "build/lp/src/rtl/reset_sync.sv", "build/lp/src/rtl/sram_sp_256x32.sv", "build/lp/src/rtl/sram_tp_256x32.sv", "build/lp/src/rtl/reg_port.sv", "build/lp/src/rtl/reg_file.sv", "build/lp/src/rtl/nonius.sv", "build/lp/src/rtl/table_lane.sv", "build/lp/src/rtl/table_unit.sv", "build/lp/src/rtl/primula_enc.sv", "build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/rtl/sync_2ff.sv", "build/lp/src/rtl/reset_sync.sv", "build/lp/src/rtl/sram_sp_256x32.sv", "build/lp/src/rtl/sram_tp_256x32.sv", "build/lp/src/rtl/reg_port.sv", "build/lp/src/rtl/reg_file.sv", "build/lp/src/rtl/nonius.sv", "build/lp/src/rtl/table_lane.sv", "build/lp/src/rtl/table_unit.sv", "build/lp/src/rtl/primula_enc.sv", "build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=fault_latch +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/rtl/sync_2ff.sv", "build/lp/src/rtl/reset_sync.sv", "build/lp/src/rtl/sram_sp_256x32.sv", "build/lp/src/rtl/sram_tp_256x32.sv", "build/lp/src/rtl/reg_port.sv", "build/lp/src/rtl/reg_file.sv", "build/lp/src/rtl/nonius.sv", "build/lp/src/rtl/table_lane.sv", "build/lp/src/rtl/table_unit.sv", "build/lp/src/rtl/primula_enc.sv", "build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=learn_reset +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/rtl/sync_2ff.sv", "build/lp/src/rtl/reset_sync.sv", "build/lp/src/rtl/sram_sp_256x32.sv", "build/lp/src/rtl/sram_tp_256x32.sv", "build/lp/src/rtl/reg_port.sv", "build/lp/src/rtl/reg_file.sv", "build/lp/src/rtl/nonius.sv", "build/lp/src/rtl/table_lane.sv", "build/lp/src/rtl/table_unit.sv", "build/lp/src/rtl/primula_enc.sv", "build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=gate_enables +cases=build/lp/src/tests/cases"]

# the revision keeps release 1.4's latency and throughput on every locked case
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000
