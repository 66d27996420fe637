include = ["signoff/track_tile_eco2.limits.toml", "signoff/track_tile_common.toml", "signoff/corners.toml"]
design = "build/eco2/track_tile.json"

[files]
synth = "build/eco2/track_tile/synth.v"
def = "build/eco2/track_tile/6_final.def"
gds = "build/eco2/track_tile/final.gds"

# ECO 2 only rewires spare cells of release 1.3's final tile
[frozen]
start = "build/spares/track_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
reason = "ECO 2 is made in metal only: spare inputs move from their tie nets to logic nets, spare outputs drive new nets, two read-back flops and the scan links of the new registers are cut, and only the tile's signal metals and vias change"

# the locked bench already has twelve runs, so the mid-run reset case and ECO 2's case run as benches of their
# own, with the top around the tile as the design file's bench has it
[[extra_bench]]
top = "primula_tb"
files = ["build/eco2/src/rtl/sync_2ff.sv", "build/eco2/src/rtl/reset_sync.sv", "build/eco2/src/rtl/sram_sp_256x32.sv", "build/eco2/src/rtl/sram_tp_256x32.sv", "build/eco2/src/rtl/reg_port.sv", "build/eco2/src/rtl/reg_file.sv", "build/eco2/src/rtl/nonius.sv", "build/eco2/src/rtl/table_lane.sv", "build/eco2/src/rtl/table_unit.sv", "build/eco2/src/rtl/primula_enc.sv", "build/eco2/src/tb/models/sg13g2_slgcp_1.sv", "build/eco2/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/eco2/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/eco2/src/rtl/sync_2ff.sv", "build/eco2/src/rtl/reset_sync.sv", "build/eco2/src/rtl/sram_sp_256x32.sv", "build/eco2/src/rtl/sram_tp_256x32.sv", "build/eco2/src/rtl/reg_port.sv", "build/eco2/src/rtl/reg_file.sv", "build/eco2/src/rtl/nonius.sv", "build/eco2/src/rtl/table_lane.sv", "build/eco2/src/rtl/table_unit.sv", "build/eco2/src/rtl/primula_enc.sv", "build/eco2/src/tb/models/sg13g2_slgcp_1.sv", "build/eco2/src/tb/primula_tb.sv"]
plusargs = ["+test=fault_latch +cases=build/eco2/src/tests/cases"]

# ECO 2 keeps release 1.3's latency and throughput on every locked case
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000
