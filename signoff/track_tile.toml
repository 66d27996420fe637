include = ["signoff/track_tile.limits.toml", "signoff/track_tile_common.toml", "signoff/corners.toml"]
design = "designs/track_tile.json"

[files]
synth = "build/track_tile/synth.v"
def = "build/track_tile/6_final.def"
gds = "build/track_tile/final.gds"
