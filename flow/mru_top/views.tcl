source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

# one mode and corner a session: with several corners loaded, the fast view takes the slow clock-to-output and hides hold at the chip
set corner [require_env VIEW_CORNER]
set mode [require_env VIEW_MODE]
set out_dir [require_env VIEW_OUT]
set start [clock milliseconds]
read_db [require_env VIEW_DB]
source $kit_dir/liberty_suppressions.tcl
foreach file [concat [kit_liberty_files $corner] [macro_liberty_of_corner $corner]] {
  read_liberty $file
}
read_constraints_strictly [require_env VIEW_SDC]
set_propagated_clock [all_clocks]
read_spef [require_env VIEW_SPEF]

set name ${design_name}_${mode}_$corner
write_timing_model -library_name $name $out_dir/$name.lib
utl::info FLW 932 "wrote $out_dir/$name.lib"
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  utl::info FLW 933 "wrote $::env(VIEW_LEF)"
}
utl::info FLW 934 [format "views of %s %s finished in %.1f s" $mode $corner \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
