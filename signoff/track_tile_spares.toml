include = ["signoff/track_tile_spares.limits.toml", "signoff/track_tile_common.toml", "signoff/corners.toml"]
design = "build/eco1/track_tile.json"

# the logic is ECO 1's, so its netlist stands for synthesis
[files]
synth = "build/eco1/track_tile/synth.v"
def = "build/spares/track_tile/6_final.def"
gds = "build/spares/track_tile/final.gds"

[frozen]
start = "build/eco1/track_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "release 1.3 adds spare cells, ties and decap in free sites of ECO 1's routed tile and moves, resizes or removes no cell; the spare registers are new registers with their clock tied low, which logic and clock_tree list as added"

# mid-run resets while the registers that lost their reset in the surviving mutants hold other values; the
# bench takes twelve runs at most, so the case runs as a bench of its own, with the top around the tile as the
# design file's bench has it
[[extra_bench]]
top = "primula_tb"
files = ["build/eco1/src/rtl/sync_2ff.sv", "build/eco1/src/rtl/reset_sync.sv", "build/eco1/src/rtl/sram_sp_256x32.sv", "build/eco1/src/rtl/sram_tp_256x32.sv", "build/eco1/src/rtl/reg_port.sv", "build/eco1/src/rtl/reg_file.sv", "build/eco1/src/rtl/nonius.sv", "build/eco1/src/rtl/table_lane.sv", "build/eco1/src/rtl/table_unit.sv", "build/eco1/src/rtl/primula_enc.sv", "build/eco1/src/tb/models/sg13g2_slgcp_1.sv", "build/eco1/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/eco1/src/tests/cases"]

# release 1.3 keeps release 1.2's latency and throughput on every locked case
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000
