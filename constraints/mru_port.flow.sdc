# the flow reads a copy of this file, so the sourced files are found through SDC_FILE when they are not beside it
set sdc_dir [file dirname [info script]]
if {![file exists $sdc_dir/mru_port.clocks.sdc] && [info exists ::env(SDC_FILE)]} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
}
source $sdc_dir/mru_port.clocks.sdc
source $sdc_dir/mru_port.environment.sdc
source $sdc_dir/mru_port.ports.sdc

# scan controls
# scan_mode and scan_en have no case analysis here, so that chain hops and flops behind the open gate are repaired for hold; their north budget makes every test-enable pin a timed endpoint
set_input_delay {*}$core_outside -max 812.5 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en}]
# scan_mode is static in every mode, and gates scan_out only to hold the port low outside scan mode
set_false_path -from [get_ports scan_mode] -to [get_ports scan_out*]
