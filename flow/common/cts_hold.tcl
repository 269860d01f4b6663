source [file join [file dirname [info script]] level.tcl]

stage_begin 6_3_cts
open_timed_stage [stage_database 6_2_cts] FF

repair_hold_only $hold_margin
optimize_mirroring
check_placement_legal
check_macros_legal
global_connect
check_supplies_connected 0

save_stage 6_3_cts
report_corner_timing FF
write_stage_summary
stage_end
