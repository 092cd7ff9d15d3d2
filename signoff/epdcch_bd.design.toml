# the implementation: sources, modes, macros, scan and crossings
design = "design.json"
patience = 4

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned: the interface chapter of the specification ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[31]"]
reason = "no register has a field in bit 31 (the highest is CSI offset, 30:24); reserved bits ignore writes"

# clock-domain crossings: clk and pclk are asynchronous (interface chapter of the specification)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the clk domain only through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.first_stage"]
modes = ["func"]
reason = "presetn is asynchronous and enters the pclk domain only through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.active", "u_rst_clk.second_stage"]
reason = "single-bit handshake levels and the clk domain's reset, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_address", "u_apb.hold_write_data"]
to = ["u_apb.reg_write", "u_apb.reg_address", "u_apb.reg_write_data"]
reason = "request fields held in pclk while the request is up; clk captures them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
to = ["u_apb.apb_prdata", "u_apb.error"]
reason = "response held in clk while the acknowledge is up; pclk captures it through a clock gate enabled by the synchronized acknowledge"
