include = ["signoff/primula_enc_eco2.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
name = "primula_enc_eco2"
design = "build/eco2/primula_enc.json"

# the whole DRC deck with the extra rule sets on release 1.4's top, which run on one core for over an hour
patience = 4

[vars]
tile = "build/eco2/track_tile"

[files]
synth = "build/primula_enc/synth.v"
def = "build/eco2/primula_enc/6_final.def"
gds = "build/eco2/primula_enc/final.gds"
