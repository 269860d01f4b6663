set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../../flow/common/stage.tcl
source $script_dir/common.tcl

set level [require_env TIMING_LEVEL]
set corner [require_env TIMING_CORNER]
set mode [require_env TIMING_MODE]
set scope [require_env TIMING_SCOPE]
set limits [require_env TIMING_LIMITS]
set report_file [require_env TIMING_REPORT]
set figures_file [require_env TIMING_FIGURES]
file delete -force $report_file $figures_file
source $script_dir/../../flow/$level/settings.tcl
set block_masters [expr {$level eq "mru_top" ? [list $port_master_name] : {}}]
# insertion and skew are targets at SS, and read for information at FF
set judged [expr {$corner eq "SS"}]
file mkdir [file dirname $report_file]
set report_lines {}
set figure_prefix $level.
report_line "clocks $level $mode $corner, [require_file [require_env TIMING_DB]]"

# database and libraries at the corner
read_db $env(TIMING_DB)
source $kit_dir/liberty_suppressions.tcl
foreach file [concat [kit_liberty_files $corner] $macro_liberty] {
  read_liberty [require_file $file]
}

# clock-path slew limits as the SDC sets them
# set_max_transition is wrapped while the SDC is read, so that each -clock_path limit is kept with its clocks
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set clocks {}
    foreach object [concat {*}[lrange $values 1 end]] {
      if {[string match *_p_Clock $object]} {
        lappend clocks [get_name $object]
      }
    }
    if {[llength $clocks] == 0} {
      set clocks [lmap clock [all_clocks] {get_name $clock}]
    }
    lappend ::clock_slew_limits [list [lindex $values 0] $clocks]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_constraints_strictly [require_file [require_env TIMING_SDC]]

# parasitics
if {[info exists env(TIMING_SPEF)] && $env(TIMING_SPEF) ne ""} {
  tee -variable spef_log [list read_spef [require_file $env(TIMING_SPEF)]]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $spef_log]
  if {[llength $problems]} {
    error "[llength $problems] warnings while reading $env(TIMING_SPEF), first: [lindex $problems 0]"
  }
  set parasitics "SPEF $env(TIMING_SPEF)"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
report_line "parasitics: $parasitics; clocks propagated"

# clock network, walked back from the register clock pins
set network_pins {}
set network_nets {}
set largest_fanout {0 none}
set queue [all_registers -clock_pins]
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $network_nets [get_full_name $net]]} {
    continue
  }
  dict set network_nets [get_full_name $net] 1
  set sinks 0
  foreach member [get_pins -of_objects $net] {
    if {![sta::is_clock $member]} {
      continue
    }
    dict set network_pins [get_full_name $member] $member
    if {[get_property $member direction] eq "output"} {
      foreach input [get_pins -of_objects [get_cells -of_objects $member] -filter "direction == input"] {
        if {[sta::is_clock $input]} {
          lappend queue $input
        }
      }
    } elseif {[get_property $member is_register_clock]} {
      incr sinks
    }
  }
  if {$sinks > [lindex $largest_fanout 0]} {
    set largest_fanout [list $sinks [get_full_name $net]]
  }
}

# clock-pin slew
set worst_slew {0 none}
set slew_by_clock {}
dict for {name pin} $network_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $name]
  }
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    if {![dict exists $slew_by_clock $clock] || $slew > [lindex [dict get $slew_by_clock $clock] 0]} {
      dict set slew_by_clock $clock [list $slew $name]
    }
  }
}
if {[llength $clock_slew_limits] == 0} {
  report_line [format "INFO ${figure_prefix}clock_path_slew: the SDC sets no clock-path slew limit, worst %.1f ps at %s over %d pins" \
    {*}$worst_slew [dict size $network_pins]]
}
foreach entry $clock_slew_limits {
  lassign $entry limit clocks
  foreach clock $clocks {
    if {![dict exists $slew_by_clock $clock]} {
      incr failures
      report_line "FAIL ${figure_prefix}clock_path_slew_$clock: the SDC limits it to $limit ps, but no pin of its tree was found"
      continue
    }
    judge clock_path_slew_${clock}_$corner [lindex [dict get $slew_by_clock $clock] 0] <= $limit
  }
}
if {$scope eq "slew"} {
  report_line "clocks $level $mode $corner: [expr {$failures ? "FAIL, $failures missed" : "PASS"}]"
  write_report $report_file ""
  exit [expr {$failures > 0}]
}

# clock tree present
# a built tree drives a few dozen register clock pins from each net, so one net that drives more shows no tree
lassign $largest_fanout fanout fanout_net
if {$fanout > [dict get $limits tree_fanout]} {
  incr failures
  report_line "FAIL ${figure_prefix}clock_tree: $fanout_net drives $fanout register clock pins, limit [dict get $limits tree_fanout], no tree is built"
} else {
  report_line "PASS ${figure_prefix}clock_tree: at most $fanout register clock pins on one net, limit [dict get $limits tree_fanout]"
}

# clock arrivals from the clock pin
lassign [register_clock_arrivals $block_masters] arrivals unclocked
judge unclocked_register_clock_pins [llength $unclocked] == 0 pins
set port_time [port_clock_arrival $clock_port clk_core]
inform clock_port_arrival_$corner $port_time
set arrivals [dict map {name clocks} $arrivals {
  dict map {clock time} $clocks {expr {$time - $port_time}}
}]
set details {}
foreach name [lrange $unclocked 0 19] {
  lappend details "unclocked $name"
}
set level_clocks [dict get $limits clocks]
set figures {}
foreach clock $level_clocks {
  set sinks [clock_sinks $arrivals cell $clock]
  if {[llength $sinks] == 0} {
    incr failures
    report_line "FAIL ${figure_prefix}insertion_$clock: reaches no register"
    continue
  }
  lassign [extreme $sinks max] late_pin late
  lassign [extreme $sinks min] early_pin early
  dict set figures $clock [list min $early max $late registers [expr {[llength $sinks] / 2}]]
  lappend details [format "%s: %d registers, earliest %.1f ps at %s, latest %.1f ps at %s" $clock \
    [expr {[llength $sinks] / 2}] $early $early_pin $late $late_pin]
  set macros [clock_sinks $arrivals macro $clock]
  if {[llength $macros]} {
    lassign [extreme $macros max] macro_pin macro_late
    lassign [extreme $macros min] - macro_early
    inform insertion_macros_${clock}_$corner $macro_late
    lappend details [format "%s: %d macro clock pins, %.1f to %.1f ps, latest at %s" $clock \
      [expr {[llength $macros] / 2}] $macro_early $macro_late $macro_pin]
  }
  if {$judged} {
    judge insertion_${clock}_$corner $late <= [dict get $limits insertion $clock]
    judge skew_${clock}_$corner [expr {$late - $early}] <= [dict get $limits skew $clock]
  } else {
    inform insertion_${clock}_$corner $late
    inform skew_${clock}_$corner [expr {$late - $early}]
  }
}

# report_clock_skew for comparison
set clock_skew_text [capture_report {report_clock_skew -setup -digits 1}]
set reported_skew {}
foreach block [lrange [split [string map {"\nClock " "\x01"} "\n$clock_skew_text"] "\x01"] 1 end] {
  if {[regexp {^(\S+)\s} $block -> clock] && [regexp {(-?[0-9.]+) setup skew} $block -> skew]} {
    dict set reported_skew $clock $skew
  }
}
foreach clock $level_clocks {
  if {![dict exists $reported_skew $clock]} {
    incr failures
    report_line "FAIL ${figure_prefix}report_clock_skew: no setup skew for $clock in its report"
    continue
  }
  inform report_clock_skew_${clock}_$corner [dict get $reported_skew $clock]
}
lappend details "" [string trim $clock_skew_text]

# crossing arrival differences
set crossing_registers {}
foreach {launch_clock capture_clock} [dict get $limits crossings] {
  foreach {from to} [list $launch_clock $capture_clock $capture_clock $launch_clock] {
    set pairs [crossing_pairs $arrivals $from $to]
    if {[llength $pairs] == 0} {
      incr failures
      report_line "FAIL ${figure_prefix}crossing_${from}_to_$to: no register pair found"
      continue
    }
    lassign [largest_difference $pairs] launch capture difference
    judge crossing_arrival_${from}_to_${to}_$corner [expr {abs($difference)}] <= [dict get $limits crossing]
    lappend details [format "%s to %s: %d register pairs, largest difference %.1f ps, %s to %s" $from $to \
      [llength $pairs] $difference $launch $capture]
    set ranked [lmap pair $pairs {list {*}$pair [expr {abs([lindex $pair 2])}]}]
    foreach pair [lrange [lsort -real -decreasing -index 3 $ranked] 0 9] {
      lappend details [format "  %.1f ps %s to %s" [lindex $pair 2] [lindex $pair 0] [lindex $pair 1]]
    }
    foreach pair $pairs {
      foreach name [lrange $pair 0 1] {
        dict set crossing_registers "$from $to" $name 1
      }
    }
  }
}

# clk_core registers on clk_cfg crossings
if {[dict exists $limits bridge_insertion]} {
  set bridge {}
  foreach direction {{clk_core clk_cfg} {clk_cfg clk_core}} {
    if {[dict exists $crossing_registers $direction]} {
      foreach name [dict keys [dict get $crossing_registers $direction]] {
        if {[dict exists $arrivals $name clk_core]} {
          lappend bridge $name [dict get $arrivals $name clk_core]
        }
      }
    }
  }
  if {[llength $bridge] == 0} {
    incr failures
    report_line "FAIL ${figure_prefix}insertion_bridge: no clk_core register takes part in a clk_cfg crossing"
  } else {
    lassign [extreme $bridge max] bridge_pin bridge_late
    lappend details [format "clk_core registers on clk_cfg crossings: %d, latest %.1f ps at %s" \
      [expr {[llength $bridge] / 2}] $bridge_late $bridge_pin]
    if {$judged} {
      judge insertion_clk_core_bridge_$corner $bridge_late <= [dict get $limits bridge_insertion]
    } else {
      inform insertion_clk_core_bridge_$corner $bridge_late
    }
  }
}

# partitions seen through their clock pins and their own figures
if {[llength $block_masters]} {
  set partition [read_partition_figures [require_file [require_env TIMING_PARTITION_FIGURES]]]
  set block_pins [clock_sinks $arrivals block clk_core]
  if {[llength $block_pins] == 0} {
    incr failures
    report_line "FAIL ${figure_prefix}partition_clock_pin: clk_core reaches no partition clock pin"
  }
  set chip {}
  foreach {pin time} $block_pins {
    report_line [format "INFO ${figure_prefix}partition_clock_pin_%s %.1f ps at %s" $corner $time $pin]
    foreach clock {clk_core clk_cell} {
      foreach side {min max} {
        dict lappend chip $clock [expr {$time + [dict get $partition $clock $side]}]
      }
    }
  }
  foreach side {min max} {
    dict lappend chip clk_core [dict get $figures clk_core $side]
  }
  foreach clock {clk_core clk_cell} {
    set late [tcl::mathfunc::max {*}[dict get $chip $clock]]
    set early [tcl::mathfunc::min {*}[dict get $chip $clock]]
    if {$judged} {
      judge chip_insertion_${clock}_$corner $late <= [dict get $limits insertion $clock]
      judge chip_skew_${clock}_$corner [expr {$late - $early}] <= [dict get $limits skew $clock]
    } else {
      inform chip_insertion_${clock}_$corner $late
      inform chip_skew_${clock}_$corner [expr {$late - $early}]
    }
  }
}

# worst crossing paths for comparison
foreach {launch_clock capture_clock} [dict get $limits crossings] {
  foreach {from to} [list $launch_clock $capture_clock $capture_clock $launch_clock] {
    foreach delay {max min} {
      set text [capture_report {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -format full_clock_expanded \
          -digits 1
      }]
      lappend details "" [string trim $text]
    }
  }
}

set out [open $figures_file w]
puts $out $figures
close $out
report_line "clocks $level $mode $corner: [expr {$failures ? "FAIL, $failures missed" : "PASS"}]"
write_report $report_file [join $details \n]
exit [expr {$failures > 0}]
