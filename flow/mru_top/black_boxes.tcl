proc has_timing_model {master_name} {
  return [expr {[llength [get_lib_cells -quiet $master_name]] > 0}]
}

proc black_box_instances {master_name} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]}
  }]
}

# Without its timing model a partition's pins are no timing points, so constraints on them warn; those warnings
# are counted and every other one stops the run.
proc read_constraints_beside_black_boxes {sdc_file master_name} {
  if {[has_timing_model $master_name]} {
    read_constraints_strictly $sdc_file
    return
  }
  if {![file exists $sdc_file]} {
    error "constraints file $sdc_file does not exist"
  }
  set instances [black_box_instances $master_name]
  tee -variable log [list read_sdc $sdc_file]
  set excused 0
  set problems {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log] {
    if {[regexp {STA-155[14].*'([^'/]+)/[^']+' is not a valid (?:end|start) ?point} $line -> inst]
        && $inst in $instances} {
      incr excused
    } else {
      lappend problems $line
    }
  }
  if {[llength $problems] > 0} {
    error "[llength $problems] warnings while reading $sdc_file, first: [lindex $problems 0]"
  }
  utl::warn FLW 800 "$master_name has no timing model: $excused constraints on its pins have no timing point yet"
}

# Without its timing model a partition's outputs launch nothing, so the endpoints that only they feed are
# unconstrained; those are counted and every other finding of check_setup stops the run.
proc check_constraints_beside_black_boxes {master_name} {
  if {[has_timing_model $master_name]} {
    check_constraints_complete
    return
  }
  set fed [dict create]
  foreach name [black_box_instances $master_name] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        dict set fed [get_full_name $endpoint] 1
      }
    }
  }
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
  set category ""
  set faults {}
  set excused 0
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> category]} {
      if {![string match "*unconstrained endpoints*" $category]} {
        lappend faults $category
      }
    } elseif {[string match "*unconstrained endpoints*" $category] && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[dict exists $fed $name]} {
        incr excused
      } else {
        lappend faults "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "check_setup: [llength $faults] findings, first: [join [lrange $faults 0 4] {; }]"
  }
  check_setup -verbose -no_input_delay -no_output_delay
  utl::warn FLW 801 "$master_name has no timing model: $excused endpoints fed only by the partitions are unconstrained, and no path through a partition is timed"
}
