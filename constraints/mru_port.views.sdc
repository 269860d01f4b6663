# the flow reads a copy of this file, so the sourced files are found through SDC_FILE when they are not beside it
set sdc_dir [file dirname [info script]]
if {![file exists $sdc_dir/mru_port.environment.sdc] && [info exists ::env(SDC_FILE)]} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
}

# core clock alone
# write_timing_model writes no arc for a clock created on an inner pin, so clk_cell is left out and clk_core reaches the cell flops through the divider's gate, which gives the link pins their arcs against the clk_core pin
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# scan_mode and scan_en stay free, so that the views hold the scan arcs too
set timing_views 1
source $sdc_dir/mru_port.environment.sdc
set_load 3 [get_ports -filter "direction == output" link*]

# cell reset
# cell_rst_n is asynchronous and enters the cell-reset synchronizer, so a bound without clock latency replaces setup and hold is not checked
set_max_delay -ignore_clock_latency 1750 -from [get_ports cell_rst_n]
set_false_path -hold -from [get_ports cell_rst_n]

# partition number
# port_index is tied to a constant at the top and never changes, so a bound of one core period replaces setup and hold is not checked
set_max_delay -ignore_clock_latency 1250 -from [get_ports port_index*]
set_false_path -hold -from [get_ports port_index*]
