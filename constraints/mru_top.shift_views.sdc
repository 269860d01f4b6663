set sdc_dir [file dirname [info script]]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode without case analysis on scan_mode: held at 1, it holds every clock gate's test enable at 1, and OpenSTA passes no rising edge through a gate whose enable is constant, which would leave the clk_cfg registers and their ports without arcs; with clk_core undefined the clock mux passes scan_clk alone
# scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

set timing_views 1
source $sdc_dir/mru_top.environment.sdc

# asynchronous resets
# core_rst_n and cfg_rst_n enter two-flop synchronizers and keep their functional bounds without clock latency, which replace setup, and hold is not checked
set_max_delay -ignore_clock_latency 1210 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2425 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
# cell_rst_n runs straight to the partitions' synchronizers, which take 1750 ps of its 4850 ps bound inside, so 3100 ps bound the route to their pins
set_max_delay -ignore_clock_latency 3100 -to [get_pins u_port*/cell_rst_n]
set_false_path -hold -to [get_pins u_port*/cell_rst_n]
