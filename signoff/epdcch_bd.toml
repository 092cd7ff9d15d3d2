include = "signoff/epdcch_bd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/epdcch_bd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/epdcch_bd/base/6_final.odb"
gds = "build/flow/results/asap7/epdcch_bd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
