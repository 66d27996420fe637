include = ["signoff/primula_enc_spares.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
design = "build/eco1/primula_enc.json"

[vars]
tile = "build/spares/track_tile"

# the top's netlist is the release's, whose synthesis saw the tile as a black box
[files]
synth = "build/primula_enc/synth.v"
def = "build/spares/primula_enc/6_final.def"
gds = "build/spares/primula_enc/final.gds"

[frozen]
start = "build/primula_enc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "release 1.3 adds spare cells, ties and decap in free sites of the release top, which ECO 1 kept, and moves, resizes or removes no cell; the spare registers are new registers with their clock tied low, which logic and clock_tree list as added"

[decks]
extra_rules = false

# mid-run resets while the registers that lost their reset in the surviving mutants hold other values; the
# bench takes twelve runs at most, so the case runs as a bench of its own
[[extra_bench]]
top = "primula_tb"
files = ["build/eco1/src/tb/models/sg13g2_slgcp_1.sv", "build/eco1/src/tb/primula_tb.sv"]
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
