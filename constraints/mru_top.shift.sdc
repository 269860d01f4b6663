set sdc_dir [file dirname [info script]]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: the clock mux selects scan_clk, every clock gate is held open and the dividers are held in reset
set_case_analysis 1 [get_ports scan_mode]
# scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/mru_top.environment.sdc
source /opt/signoff/sdc.tcl

# every port on scan_clk
set shift_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {link* s_axi_* div_rst_n scan_in*}]
set_input_delay {*}$shift_outside -max 4000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 4000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]

# asynchronous resets
set_input_delay {*}$shift_outside 0 [get_ports {core_rst_n cfg_rst_n cell_rst_n}]
# core_rst_n and cfg_rst_n enter two-flop synchronizers and keep their functional bounds without clock latency, which replace setup, and hold is not checked; the zero input delay only gives their endpoints a clock
set_max_delay -ignore_clock_latency 1210 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2425 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
# cell_rst_n runs straight to the partitions' synchronizers, which take 1750 ps of its 4850 ps bound inside, so 3100 ps bound the route to their pins
set_max_delay -ignore_clock_latency 3100 -to [get_pins u_port*/cell_rst_n]
set_false_path -hold -to [get_pins u_port*/cell_rst_n]
