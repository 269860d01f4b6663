source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/reports.tcl
source $flow_common_dir/scan.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 5_3_place
open_stage [stage_database 5_2_scan_stitch] $macro_liberty
read_constraints_strictly [require_env SDC_FILE]
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# a buffer between every port and the logic that it still meets after the electrical repair; ports that reach
# only registers wait for the hold repair, which gives most of them a delay cell
buffer_bare_ports $clock_port 0 port_buffer

detailed_placement
estimate_parasitics -placement

# setup repair ahead of the clock tree, the only step allowed to use SLVT
unset_dont_use [require_env SETUP_REPAIR_CELLS]
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring

check_placement_legal
check_macros_legal
global_connect
check_supplies_connected

save_stage 5_3_place
report_setup_timing 5 {scan_en scan_mode}
write_stage_summary
write_layout_image 5_3_place 800
stage_end
