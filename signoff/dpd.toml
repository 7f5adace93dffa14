include = "signoff/dpd.limits.toml"
design = "design.json"
