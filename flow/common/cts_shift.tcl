source [file join [file dirname [info script]] level.tcl]

# Hold in shift mode, one corner a session. The flow's own constraints leave scan_en free, so the scan hops
# are repaired with the functional budgets, but the shift mode's port budgets count from scan_clk's mean
# arrival and were left short on the link and AXI inputs (run port-r1, run top-r5).
set corner [require_env SHIFT_CORNER]
set input [require_env SHIFT_INPUT]
set output [require_env SHIFT_OUTPUT]
stage_begin $output
set database [stage_database $input]
if {![file exists $database]} {
  error "input database $database does not exist"
}
read_db $database
read_mode_libraries $corner
set_wire_parasitics
set_level_routing_layers

# the port budgets count from the clocks' mean arrivals, which the wires move
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints_strictly [require_env SHIFT_SDC]

repair_hold_only $hold_margin
check_placement_legal
check_macros_legal
global_connect
check_supplies_connected 0

save_stage $output
report_corner_timing $corner
write_stage_summary
stage_end
