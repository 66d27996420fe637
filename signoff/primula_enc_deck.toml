include = ["signoff/primula_enc.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
name = "primula_enc"

# the whole DRC deck with the extra rule sets, which run on one core for over an hour at this size
patience = 4
