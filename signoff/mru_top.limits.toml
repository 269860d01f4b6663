kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_32x46 = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["clk_cell"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]
optional = true

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 3.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = ["div_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_link_rate_permille"
min = 1000

[[goal]]
figure = "bench_latency_cell_clocks"
max = 9

[[goal]]
figure = "die_area_um2"
max = 49500
