source [file join [file dirname [info script]] level.tcl]

stage_begin 7_2_route
open_stage [stage_database 7_1_slew] [macro_liberty_of_corner SS]
set_level_routing_layers

# fillers and decaps go in before the router, so that it sees their shapes; each gap takes the flavour of its
# neighbours' implant
set fillers {}
foreach flavour [require_env ASAP7_USE_VT] {
  set tag [string map {VT ""} $flavour]
  foreach master {DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_supplies_connected 0
check_placement_legal

detailed_route -output_drc [stage_report drc.rpt] -save_guide_updates -drc_report_iter_step 5 -verbose 1

if {![file exists [stage_report drc.rpt]]} {
  error "detailed_route wrote no violation report"
}
set violations [llength [regexp -all -inline -line {^violation type} [exec cat [stage_report drc.rpt]]]]
utl::info FLW 950 "detailed route leaves $violations violations"

save_stage 7_2_route
write_stage_summary
stage_end
