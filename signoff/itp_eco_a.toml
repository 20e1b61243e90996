include = ["signoff/itp.limits.toml", "signoff/itp.common.toml"]
design = "build/src/eco_a/design.json"
