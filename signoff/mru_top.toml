include = "signoff/mru_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mru_top/orfs/results/asap7/mru_top/base/1_2_yosys.v"
odb = "build/mru_top/8_final.odb"
gds = "build/mru_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mru_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties the top's scan_out bits low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "cell_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a two-flop synchronizer"

[[macro]]
name = "mru_port"
lef = "build/mru_port/mru_port.lef"
gds = "build/mru_port/final.gds"
lib = { SS = "build/mru_port/mru_port_SS.lib", TT = "build/mru_port/mru_port_TT.lib", FF = "build/mru_port/mru_port_FF.lib" }

[[timing.port]]
name = ["cell_phase*", "cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
