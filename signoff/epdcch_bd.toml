include = ["signoff/epdcch_bd.limits.toml", "signoff/epdcch_bd.design.toml"]

[files]
synth = "build/flow/results/asap7/epdcch_bd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/epdcch_bd/base/6_final.odb"
gds = "build/flow/results/asap7/epdcch_bd/base/6_final.gds"

# Search power, from the first beat of the workload run to its last done record. The times come from
# scripts/power_windows.py on the RTL of release 1.1 rolled in; the run is deterministic.
[power]
from_ns = 11341.029
to_ns = 73353.517

[[goal]]
figure = "power_mw"
max = 43.0
