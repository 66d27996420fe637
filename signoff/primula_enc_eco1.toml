include = ["signoff/primula_enc_eco1.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
design = "build/eco1/primula_enc.json"

[vars]
tile = "build/eco1/track_tile"

# the top's netlist is the release's, whose synthesis saw the tile as a black box
[files]
synth = "build/primula_enc/synth.v"
def = "build/eco1/primula_enc/6_final.def"
gds = "build/eco1/primula_enc/final.gds"

# The top's DEF after ECO 1 is byte-equal to release 1.1's, and sign-off refuses a DEF start equal to the final
# layout, so the frozen check compares ports and netlist with the release netlist, and make's eco1-checks holds
# the DEF byte-equal to release 1.1's, which keeps placement, pins and outline
[frozen]
start = "build/primula_enc/6_final.v"
keep = ["ports", "netlist"]
reason = "ECO 1 changes only the tiles, so the top keeps its release netlist, placement, pins and outline and takes the patched tile's views"

[decks]
extra_rules = false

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
