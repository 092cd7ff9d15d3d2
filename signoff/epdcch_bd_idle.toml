include = ["signoff/epdcch_bd.limits.toml", "signoff/epdcch_bd.design.toml"]
name = "epdcch_bd-idle"

[files]
synth = "build/flow/results/asap7/epdcch_bd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/epdcch_bd/base/6_final.odb"
gds = "build/flow/results/asap7/epdcch_bd/base/6_final.gds"

# Idle power, from 200 cycles after the STALLS read that follows the last done record to the end of the drain:
# both clocks running, configuration committed, no stream, no decode in flight and the result port empty
# (scripts/power_windows.py).
[power]
from_ns = 73761.667
to_ns = 75596.171

[[goal]]
figure = "power_mw"
max = 22.6
