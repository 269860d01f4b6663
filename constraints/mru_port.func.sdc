set sdc_dir [file dirname [info script]]
source $sdc_dir/mru_port.clocks.sdc

# functional mode: every clock gate follows its enable and the dividers run
set_case_analysis 0 [get_ports scan_mode]
# scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/mru_port.environment.sdc
source $sdc_dir/mru_port.ports.sdc

# scan chains
# scan_en is 0 in this mode, so scan_in reaches no flop, although the scan flops keep their SI arcs
set_false_path -from [get_ports scan_in*]
