source [file join [file dirname [info script]] level.tcl]

stage_begin 7_2_route
open_stage [stage_database 7_1_slew] [macro_liberty_of_corner SS]
set_level_routing_layers
utl::info FLW 950 "detailed route leaves [route_in_detail] violations"
save_stage 7_2_route
write_stage_summary
stage_end
