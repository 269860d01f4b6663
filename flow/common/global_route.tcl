source [file join [file dirname [info script]] level.tcl]

stage_begin 7_1_grt
open_timed_stage [stage_database 6_5_cts] SS

# capacity held back on every layer: with the platform's 0.25 the partition kept two overflowing edges on M3
# and M5 while M6 stood 16% used, and the router proposed 0.18
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.18

pin_access
global_route -congestion_iterations 50 -congestion_report_file [stage_report congestion.rpt] -verbose

# repair on global-route parasitics at the slow corner, then reroute what moved; the routed wires loaded nets
# more than this estimate (slew up to 0.48 ns against 0.32 in run port-r1), hence the margins
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repair_design.rpt]

estimate_parasitics -global_routing
unset_dont_use [require_env SETUP_REPAIR_CELLS]
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_buffer_removal
repair_hold $hold_margin
set_dont_use [require_env SETUP_REPAIR_CELLS]

# delay cells that the hold repair put on long scan hops drove them over the slew limit
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repair_timing.rpt]

check_placement_legal
global_connect
check_supplies_connected 0
estimate_parasitics -global_routing

save_stage 7_1_grt
report_corner_timing SS
write_stage_summary
stage_end
