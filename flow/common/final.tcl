source [file join [file dirname [info script]] level.tcl]

stage_begin 8_final
# the routed database, or the last ECO round's where the level's chain has the rounds
open_timed_stage [stage_database [require_env FINAL_INPUT]] SS

# the database and DEF are written before extraction, which drops the router's patches
save_stage 8_final
write_def $build_dir/final.def
write_verilog -remove_cells [list *FILLER* *DECAP* TAPCELL*] $build_dir/final.v
utl::info FLW 960 "wrote $build_dir/final.def and $build_dir/final.v"

define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_corner_timing SS
write_stage_summary
write_layout_image 8_final 1000
stage_end
