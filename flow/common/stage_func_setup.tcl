source [file join [file dirname [info script]] level.tcl]

# Functional setup at SS on a stage database, with the sign-off's func constraints and a fresh global route for
# the wire estimate. It compares runs before detailed routing, where the flow's own stage reports time the flow
# constraints, whose free scan_en and scan_mode paths hide the functional ones. Its figures are estimates and
# no sign-off result. The database is read and nothing is written but the report.
#   FUNC_SETUP_DB      the stage database
#   FUNC_SETUP_SDC     the func mode's constraints
#   FUNC_SETUP_REPORT  the report
set ::build_dir [require_env BUILD_DIR]
set database [require_env FUNC_SETUP_DB]
if {![file exists $database]} {
  error "input database $database does not exist"
}
read_db $database
read_mode_libraries SS
set_wire_parasitics
set_level_routing_layers
set ::clock_tree_built 1
read_constraints_strictly [require_env FUNC_SETUP_SDC]

global_route -congestion_iterations 30
estimate_parasitics -global_routing

set report [require_env FUNC_SETUP_REPORT]
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
utl::info FLW 990 "functional setup of $database written to $report"
