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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded, and AXI4-Lite protection is ignored (doc/interface.rst, AXI4-Lite)"

# The partitions are black boxes here: each synchronizes cell_rst_n on its own clk_cell, and its scan_in pins
# lead to the SI pins of its first scan flops; the partition's own sign-off checks both.
[[crossing]]
scheme = "other"
from = ["cell_rst_n"]
to = ["u_port*.cell_rst_n"]
modes = ["func"]
reason = "each partition takes cell_rst_n into a two-flop synchronizer on its own clk_cell, checked by the partition's sign-off"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan data for the partitions' chains, captured only in shift mode; scan_en = 0 in the functional mode keeps the SI pins unused"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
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
