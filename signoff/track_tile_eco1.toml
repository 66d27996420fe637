include = ["signoff/track_tile_eco1.limits.toml", "signoff/track_tile_common.toml", "signoff/corners.toml"]
design = "build/eco1/track_tile.json"

[files]
synth = "build/eco1/track_tile/synth.v"
def = "build/eco1/track_tile/6_final.def"
gds = "build/eco1/track_tile/final.gds"

[frozen]
start = "build/track_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_25579_", "_25583_", "_25584_", "_25617_", "_25621_", "_25622_", "_25632_", "_25635_", "_25636_", "_25637_", "_31433_"]
reason = "ECO 1 rebuilds the LMS_CTRL read-back of bits 4, 6 and 7 (seven a22oi and three and4 gates) and drops an inverter on LMS_ENABLE whose loads in the accumulate and clear logic now read the speed gate's adapt"

# ECO 1 keeps the release's latency and throughput on every locked case, with LMS_MIN_SPEED at its reset value
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000
