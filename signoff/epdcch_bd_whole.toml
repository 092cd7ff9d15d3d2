include = ["signoff/epdcch_bd.limits.toml", "signoff/epdcch_bd.design.toml"]
name = "epdcch_bd-whole"

[files]
synth = "build/flow/results/asap7/epdcch_bd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/epdcch_bd/base/6_final.odb"
gds = "build/flow/results/asap7/epdcch_bd/base/6_final.gds"

# power over the whole workload run, as releases 1.0 and 1.1 reported it; measured with --only power
