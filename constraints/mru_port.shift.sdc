set sdc_dir [file dirname [info script]]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: the divider's gate is held open and the divider is held in reset
set_case_analysis 1 [get_ports scan_mode]
# scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/mru_port.environment.sdc
source /opt/signoff/sdc.tcl

# every port on scan_clk
set shift_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {core_rst div_rst datapath_flush ing* egr* cfg_* scan_in* link*}]
set_input_delay {*}$shift_outside -max 6500 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 6500 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]

# cell reset
set_input_delay {*}$shift_outside 0 [get_ports cell_rst_n]
# cell_rst_n is asynchronous and enters the cell-reset synchronizer, so a bound without clock latency replaces setup and hold is not checked; the zero input delay only gives its endpoints a clock
set_max_delay -ignore_clock_latency 1750 -from [get_ports cell_rst_n]
set_false_path -hold -from [get_ports cell_rst_n]

# partition number
set_input_delay {*}$shift_outside 0 [get_ports port_index*]
# port_index is tied to a constant at the top and never changes, so a bound of one core period replaces setup and hold is not checked; the zero input delay only gives its endpoints a clock
set_max_delay -ignore_clock_latency 1250 -from [get_ports port_index*]
set_false_path -hold -from [get_ports port_index*]
