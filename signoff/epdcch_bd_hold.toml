include = ["signoff/epdcch_bd.limits.toml", "signoff/epdcch_bd.design.toml"]
name = "epdcch_bd-hold"

# the layout of make hold_eco: the routed database of the same build with the hold repair of eco/repair.tcl
[files]
synth = "build/flow/results/asap7/epdcch_bd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/epdcch_bd/eco/6_final.odb"
gds = "build/flow/results/asap7/epdcch_bd/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/epdcch_bd/base/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

# a few delay cells and the nets they cut, no start cell moved or removed
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# search power, as signoff/epdcch_bd.toml
[power]
from_ns = 11341.029
to_ns = 73353.517

[[goal]]
figure = "power_mw"
max = 43.0
