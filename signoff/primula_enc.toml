include = ["signoff/primula_enc.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
design = "design.json"

[vars]
tile = "build/track_tile"

[files]
synth = "build/primula_enc/synth.v"
def = "build/primula_enc/6_final.def"
gds = "build/primula_enc/final.gds"

# the extra rule sets ran past 44 minutes on the 4.8 mm2 top in two runs, so the main run leaves them out as the
# release bars do, and signoff/primula_enc_deck.toml runs the whole deck on its own
[decks]
extra_rules = false
