source [file join [file dirname [info script]] level.tcl]

stage_begin 6_1_cts
open_stage [stage_database 5_3_place] [macro_liberty_of_corner SS]
read_constraints_strictly [require_env SDC_FILE]
set_wire_parasitics
set_level_routing_layers

set detached [detach_memory_clock_pins]
build_clock_tree
hang_memory_clock_pins $detached
detailed_placement
check_placement_legal

save_stage 6_1_cts
stage_end
