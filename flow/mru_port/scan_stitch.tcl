source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/scan.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 5_2_scan_stitch
open_stage [stage_database 5_1_global_place] $macro_liberty
set block [ord::get_db_block]

stitch_by_clock_branch $scan_chain_count 0 $lockup_latch_master

global_connect
check_supplies_connected 0

save_stage 5_2_scan_stitch
write_stage_summary
stage_end
