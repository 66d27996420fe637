include = ["signoff/primula_enc_eco2.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
design = "build/eco2/primula_enc.json"

[vars]
tile = "build/eco2/track_tile"

# the top's netlist is the release's, whose synthesis saw the tile as a black box
[files]
synth = "build/primula_enc/synth.v"
def = "build/eco2/primula_enc/6_final.def"
gds = "build/eco2/primula_enc/final.gds"

# The top's DEF after ECO 2 is byte-equal to release 1.3's, and sign-off refuses a DEF start equal to the final
# layout, so the frozen check compares ports and netlist with release 1.3's netlist, and make's eco2-checks
# holds the DEF byte-equal, which keeps placement, pins and outline
[frozen]
start = "build/spares/primula_enc/6_final.v"
keep = ["ports", "netlist"]
reason = "ECO 2 changes only the tiles, so the top keeps release 1.3's netlist, placement, pins and outline and takes the patched tile's views"

[decks]
extra_rules = false

[[extra_bench]]
top = "primula_tb"
files = ["build/eco2/src/tb/models/sg13g2_slgcp_1.sv", "build/eco2/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/eco2/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/eco2/src/tb/models/sg13g2_slgcp_1.sv", "build/eco2/src/tb/primula_tb.sv"]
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
