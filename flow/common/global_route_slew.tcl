source [file join [file dirname [info script]] level.tcl]

# Slew and capacitance at the slow corner on global-route parasitics, after the fast-corner hold repair. That
# repair runs in a fast-corner session and sees fast slews, so its delay cells on long nets broke the 0.32 ns
# limit at SS (44 scan inputs of 185 pins in the partition of the release run of d2b98da). The delay cells keep
# their masters here, so that the repair buffers their nets rather than swapping them for faster cells, which
# would undo the hold repair; a buffer adds delay, which hold can take.
stage_begin 7_1_slew
open_timed_stage [stage_database 7_1_hold] SS
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.18

pin_access
global_route -congestion_iterations 50
global_route -start_incremental
estimate_parasitics -global_routing

set delay_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend delay_instances [$inst getName]
  }
}
set_dont_touch [get_cells $delay_instances]
utl::info FLW 991 "[llength $delay_instances] delay cells kept as they are"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
unset_dont_touch [get_cells $delay_instances]

detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion.rpt]

check_placement_legal
global_connect
check_supplies_connected 0
estimate_parasitics -global_routing

save_stage 7_1_slew
report_corner_timing SS
write_stage_summary
stage_end
