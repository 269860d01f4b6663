proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# every macro placed and fixed, inside the core, on the manufacturing grid, overlapping no other macro
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name at [box_text $box] lies outside the core [box_text $core]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name origin is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [lindex $macros $i]
      set b [lindex $macros $j]
      if {[boxes_overlap [$a getBBox] [$b getBBox]]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
  utl::info FLW 910 "[llength $macros] macros placed legally"
}

# every supply pin of every instance on a special net of its own kind, and each supply net one connected grid
# once the cells stand on the rails
proc check_supplies_connected {{check_grid 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconnected supply pins, first: [join [lrange $faults 0 4] {; }]"
  }
  foreach net [$block getNets] {
    if {$check_grid && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -error_file [stage_report [$net getName].grid.rpt]
    }
  }
  utl::info FLW 911 [expr {$check_grid ? "every supply pin is connected and every supply grid is whole" \
    : "every supply pin is on a supply net"}]
}

# no unconstrained endpoint, unclocked register, loop, clock on two paths or broken generated clock; ports
# without a delay are listed but pass, since an asynchronous input is bounded by set_max_delay alone
proc check_constraints_complete {} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
  set findings [regexp -all -inline -line {^Warning.*$} $log]
  if {[llength $findings] > 0} {
    error "check_setup: [join $findings { }]"
  }
  check_setup -verbose -no_input_delay -no_output_delay
  utl::info FLW 912 "check_setup finds no unconstrained endpoint"
}

proc check_placement_legal {} {
  set violations [check_placement -verbose -report_file_name [stage_report placement.rpt]]
  if {$violations ne "" && $violations != 0} {
    error "check_placement found $violations violations"
  }
  utl::info FLW 913 "check_placement is clean"
}
