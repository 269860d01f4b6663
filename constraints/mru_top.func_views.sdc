set sdc_dir [file dirname [info script]]

# core clock alone
# write_timing_model writes no arc for a clock created on an inner pin, so clk_cfg is left out and clk_core reaches the configuration flops through the divider's gate, which gives the AXI4-Lite pins their arcs against the clk_core pin
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# functional mode: the clock mux selects clk_core, every clock gate follows its enable and the dividers run
set_case_analysis 0 [get_ports scan_mode]
# scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

set timing_views 1
source $sdc_dir/mru_top.environment.sdc
set_load 3 [get_ports -filter "direction == output" link*]

# asynchronous resets
# core_rst_n and cfg_rst_n enter two-flop synchronizers, so a bound of one period of their clock, less uncertainty and without clock latency, replaces setup and hold is not checked
set_max_delay -ignore_clock_latency 1210 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2425 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
# cell_rst_n runs straight to the partitions' synchronizers, which take 1750 ps of its 4850 ps bound inside, so 3100 ps bound the route to their pins
set_max_delay -ignore_clock_latency 3100 -to [get_pins u_port*/cell_rst_n]
set_false_path -hold -to [get_pins u_port*/cell_rst_n]

# scan chains
# scan_en is 0 in this mode, so scan_in reaches no flop, although the partitions' views keep their scan arcs
set_false_path -from [get_ports scan_in*]
