source [file join [file dirname [info script]] level.tcl]

stage_begin 6_2_cts
open_timed_stage [stage_database 6_1_cts] SS

repair_setup_and_hold $setup_margin $hold_margin
optimize_mirroring
check_placement_legal
check_macros_legal
global_connect
check_supplies_connected 0

save_stage 6_2_cts
report_corner_timing SS
write_stage_summary
stage_end
