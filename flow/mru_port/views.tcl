source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

# one corner a session: with several loaded, the fast view takes the slow clock-to-output and hides hold at the top
set corner [require_env VIEW_CORNER]
stage_begin 9_views_$corner
read_db [stage_database 8_final]
source $kit_dir/liberty_suppressions.tcl
foreach file [concat [kit_liberty_files $corner] $macro_liberty] {
  read_liberty $file
}
read_constraints_strictly [require_env VIEW_SDC]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name mru_port_$corner $build_dir/mru_port_$corner.lib
utl::info FLW 930 "wrote $build_dir/mru_port_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/mru_port.lef
  utl::info FLW 931 "wrote $build_dir/mru_port.lef"
}
stage_end
