include = "signoff/mru_port.limits.toml"
name = "mru_port-eco"
design = "designs/mru_port.json"

[files]
synth = "build/mru_port/orfs/results/asap7/mru_port/base/1_2_yosys.v"
odb = "build/mru_port_eco/8_final.odb"
gds = "build/mru_port_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mru_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_port.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# the top's memories, which the bench that tests the partition where it stands instantiates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["cell_rst_n"]
modes = ["func"]
reason = "the link reset is asynchronous and enters a two-flop synchronizer on clk_cell"

[[crossing]]
scheme = "static"
from = ["port_index"]
reason = "strap tied to the partition's number at the top"

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.8125]
output_ns = [0.0, 0.8125]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# release 1.3: spare cells on release 1.1's routed partition, whose function stays
[frozen]
start = "build/mru_port/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "the spare clusters are new cells in free sites with their inputs tied and outputs open; each spare flop is a new sink of a clk_core leaf"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 130
