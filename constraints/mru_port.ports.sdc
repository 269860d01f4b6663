source /opt/signoff/sdc.tcl

# links on clk_cell
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_load 3 $link_outputs
set cell_outside [at_mean_arrival clk_cell]
set_input_delay {*}$cell_outside -max 2000 $link_inputs
set_input_delay {*}$cell_outside -min 0 $link_inputs
set_output_delay {*}$cell_outside -max 2000 $link_outputs
set_output_delay {*}$cell_outside -min 0 $link_outputs

# north interface and cell phase on clk_core
set core_outside [at_mean_arrival clk_core]
set north_inputs [get_ports -filter "direction == input" {core_rst div_rst datapath_flush ing* egr* cfg_* scan_in*}]
set north_outputs [get_ports -filter "direction == output" {cell_flush cell_phase ing* egr* cfg_* evt_* scan_out*}]
set_input_delay {*}$core_outside -max 812.5 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 812.5 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# cell reset
set_input_delay {*}$cell_outside 0 [get_ports cell_rst_n]
# cell_rst_n is asynchronous and enters the cell-reset synchronizer, so a bound without clock latency replaces setup and hold is not checked; the zero input delay only gives its endpoints a clock
set_max_delay -ignore_clock_latency 1750 -from [get_ports cell_rst_n]
set_false_path -hold -from [get_ports cell_rst_n]

# partition number
set_input_delay {*}$core_outside 0 [get_ports port_index*]
# port_index is tied to a constant at the top and never changes, so a bound of one core period replaces setup and hold is not checked; the zero input delay only gives its endpoints a clock
set_max_delay -ignore_clock_latency 1250 -from [get_ports port_index*]
set_false_path -hold -from [get_ports port_index*]
