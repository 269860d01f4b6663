source [file join [file dirname [info script]] stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/reports.tcl
source $flow_common_dir/scan.tcl
source $flow_common_dir/clock_tree.tcl
source [file join [require_env LEVEL_FLOW] settings.tcl]

if {[info commands macro_liberty_of_corner] eq ""} {
  proc macro_liberty_of_corner {corner} {
    return $::macro_liberty
  }
}

proc set_level_routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_routing_layer-$::max_routing_layer
}

# a stage after the tree, with the port budgets from the tree's mean arrivals; hold is repaired one corner a
# session, because with several corners a divided clock takes the slow corner's latency up to its divider at the
# fast corner too, which asks for hold buffers that no single-corner analysis needs
proc open_timed_stage {database corners} {
  if {![file exists $database]} {
    error "input database $database does not exist"
  }
  read_db $database
  read_corner_libraries $corners macro_liberty_of_corner
  set ::clock_tree_built 1
  read_constraints_strictly [require_env SDC_FILE]
  set_wire_parasitics
  set_level_routing_layers
}

# worst setup and hold slack, total negative slack and violation counts per corner, and the tree's skew
proc report_corner_timing {corners} {
  set file [stage_report corner_timing.txt]
  set out [open $file w]
  foreach corner $corners {
    foreach {side kind} {max setup min hold} {
      # a path object lives only until the next search
      set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $worst] > 0 ? [get_property [lindex $worst 0] slack] : "none"}]
      set paths [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1]
      puts $out "${corner}_${kind}_worst_slack_ps $slack"
      puts $out [format "%s_%s_violations %d" $corner $kind [llength $paths]]
    }
  }
  close $out
  utl::info FLW 922 "timing: [string map {\n "; "} [exec cat $file]]"
  foreach corner $corners {
    report_clock_skew -scenes $corner -digits 1 >> [stage_report skew.txt]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
      >> [stage_report hold_paths.txt]
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > [stage_report paths.txt]
}

# fillers and decaps go in before the router, so that it sees their shapes; each gap takes the flavour of its
# neighbours' implant
proc place_fillers {} {
  set fillers {}
  foreach flavour [require_env ASAP7_USE_VT] {
    set tag [string map {VT ""} $flavour]
    foreach master {DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${master}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
}

# fillers, supplies and legality, then detailed routing; returns the count of violations that the router's
# report lists, and fails if it wrote none
proc route_in_detail {} {
  place_fillers
  global_connect
  check_supplies_connected 0
  check_placement_legal
  detailed_route -output_drc [stage_report drc.rpt] -save_guide_updates -drc_report_iter_step 5 -verbose 1
  if {![file exists [stage_report drc.rpt]]} {
    error "detailed_route wrote no violation report"
  }
  return [llength [regexp -all -inline -line {^violation type} [exec cat [stage_report drc.rpt]]]]
}
