source /opt/signoff/sdc.tcl

# links on clk_core in the cell-clock phase
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_load 3 $link_outputs
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2110 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 2110 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs
# the partitions capture and launch link data only on clk_cell, every fourth clk_core edge, and the testbench checks that link outputs change only at clk_cell edges
set_multicycle_path 4 -setup -from $link_inputs
set_multicycle_path 3 -hold -from $link_inputs
# as above, for the outputs
set_multicycle_path 4 -setup -to $link_outputs
set_multicycle_path 3 -hold -to $link_outputs

# phase outputs and divider reset on clk_core
set_output_delay {*}$core_outside -max 625 [get_ports {cell_phase* cfg_phase}]
set_output_delay {*}$core_outside -min 0 [get_ports {cell_phase* cfg_phase}]
set_input_delay {*}$core_outside -max 625 [get_ports div_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports div_rst_n]

# AXI4-Lite on clk_cfg
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 1300 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$cfg_outside -max 1300 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# scan chains on clk_core, at the west edge's budget
set_input_delay {*}$core_outside -max 625 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 625 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# asynchronous resets
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n cell_rst_n}]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# core_rst_n and cfg_rst_n enter two-flop synchronizers, so a bound of one period of their clock, less uncertainty and without clock latency, replaces setup and hold is not checked; the zero input delays only give their endpoints a clock
set_max_delay -ignore_clock_latency 1210 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2425 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
# cell_rst_n runs straight to the partitions' synchronizers, which take 1750 ps of its 4850 ps bound inside, so 3100 ps bound the route to their pins
set_max_delay -ignore_clock_latency 3100 -to [get_pins u_port*/cell_rst_n]
set_false_path -hold -to [get_pins u_port*/cell_rst_n]
