source [file join [file dirname [info script]] stage.tcl]

# the kit has one extraction rule set, so every corner's file carries the same parasitics
read_db [require_env SPEF_DB]
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner [require_env SPEF_CORNERS] {
  set file [require_env SPEF_PREFIX]_$corner.spef
  write_spef $file
  utl::info FLW 961 "wrote $file"
}
