# the flow reads a copy of this file, so the sourced files are found through SDC_FILE when they are not beside it
set sdc_dir [file dirname [info script]]
if {![file exists $sdc_dir/mru_top.clocks.sdc] && [info exists ::env(SDC_FILE)]} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
}
source $sdc_dir/mru_top.clocks.sdc
source $sdc_dir/mru_top.environment.sdc
source $sdc_dir/mru_top.ports.sdc

# scan controls
# scan_clk is left out, since behind the clock mux it would reach every flop beside clk_core; the chains hang on the same tree below the mux, so clk_core's hold checks stand for the shift hops
# scan_mode and scan_en have no case analysis here, so that chain hops and flops behind open gates are repaired for hold; their delays make every test-enable pin a timed endpoint
set_input_delay {*}$core_outside -max 625 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en}]
# scan_mode is static in every mode, and gates scan_out only to hold the port low outside scan mode
set_false_path -from [get_ports scan_mode] -to [get_ports scan_out*]
