set sdc_dir [file dirname [info script]]
source $sdc_dir/mru_top.clocks.sdc

# functional mode: the clock mux selects clk_core, every clock gate follows its enable and the dividers run
set_case_analysis 0 [get_ports scan_mode]
# scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/mru_top.environment.sdc
source $sdc_dir/mru_top.ports.sdc

# scan chains
# scan_en is 0 in this mode, so scan_in reaches no flop, although the partitions' views keep their scan arcs
set_false_path -from [get_ports scan_in*]
# scan_out follows the last flop of each chain and is sampled only in shift mode, where it is timed on scan_clk
set_false_path -to [get_ports scan_out*]
