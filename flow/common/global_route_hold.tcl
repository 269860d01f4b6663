source [file join [file dirname [info script]] level.tcl]

# Hold at the fast corner on global-route parasitics, in a session of its own, since the global route's session
# repairs at the slow corner alone. The last fast-corner repair saw placement estimates, and the routed wires
# left hold misses into the descriptor stores that no stage repaired (-28 ps at FF, run top-r5).
stage_begin 7_1_hold
open_timed_stage [stage_database 7_1_grt] FF
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.18

# The routes come again from a fresh global route: with the saved ones only, the repair's incremental
# reroute stopped on a heap underflow (GRT-0183).
pin_access
global_route -congestion_iterations 50
global_route -start_incremental
estimate_parasitics -global_routing
repair_hold $hold_margin

# ports that neither the placement nor the hold repair gave a buffer
buffer_bare_ports $clock_port 1 late_port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion.rpt]

check_placement_legal
global_connect
check_supplies_connected 0
estimate_parasitics -global_routing

save_stage 7_1_hold
report_corner_timing FF
write_stage_summary
stage_end
