include = ["signoff/epdcch_bd.limits.toml", "signoff/epdcch_bd.design.toml"]
name = "epdcch_bd-whole"

# power over the whole workload run, as releases 1.0 and 1.1 reported it; measured with --only power
