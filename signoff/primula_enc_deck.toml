include = ["signoff/primula_enc.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
name = "primula_enc"
design = "design.json"

# the whole DRC deck with the extra rule sets, which run on one core for over an hour at this size
patience = 4

[vars]
tile = "build/track_tile"

[files]
synth = "build/primula_enc/synth.v"
def = "build/primula_enc/6_final.def"
gds = "build/primula_enc/final.gds"
