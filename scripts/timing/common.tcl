proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# verdict lines
set ::failures 0
set ::figure_prefix ""

proc judge {figure value relation limit {unit ps}} {
  set met [expr "$value $relation $limit"]
  if {!$met} {
    incr ::failures
  }
  set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
  report_line [join [list [expr {$met ? "PASS" : "FAIL"}] $::figure_prefix$figure "$shown $unit," limit $relation $limit $unit]]
}

proc inform {figure value {unit ps}} {
  set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
  report_line [join [list INFO $::figure_prefix$figure $shown $unit]]
}

proc report_line {line} {
  puts $line
  lappend ::report_lines $line
}

proc write_report {file details} {
  set out [open $file w]
  puts $out [join $::report_lines \n]
  if {$details ne ""} {
    puts $out "\n$details"
  }
  close $out
}

# report text of a command; unlike with_output_to_variable, an error in the command stops the run
proc capture_report {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    return -options $options $result
  }
  return $text
}

# kind of a register: a standard cell, a memory macro, or a hardened block read as a timing model
proc register_kind {pin block_masters} {
  set master [[[$pin instance] cell] name]
  if {$master in $block_masters} {
    return block
  } elseif {[string match *_ASAP7_75t_* $master]} {
    return cell
  }
  return macro
}

# late arrival in ps of each clock's rising source edge at a pin, read from the path tags
proc pin_clock_arrivals {pin} {
  set arrivals {}
  set name [get_full_name $pin]
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp {\(clock ideal\)} $tag]} {
        $paths finish
        error "clock arrival at $name is ideal: $tag"
      }
      if {[regexp {^\S+ \S+ \S+ unclocked } $tag] || [regexp {\(genclk\)} $tag]} {
        continue
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} $tag -> clock edge]} {
        $paths finish
        error "unparsed path tag at $name: $tag"
      }
      if {$edge ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
        dict set arrivals $clock $time
      }
    }
    $paths finish
  }
  return $arrivals
}

# arrivals at every register clock pin, and the pins that no clock reaches
proc register_clock_arrivals {block_masters} {
  # OpenSTA searches arrivals on demand, and reading a vertex does not start the search
  sta::find_requireds
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set ::register_pin($name) $pin
    set ::register_kind($name) [register_kind $pin $block_masters]
    set clocks [pin_clock_arrivals $pin]
    if {[dict size $clocks]} {
      dict set arrivals $name $clocks
    } else {
      lappend unclocked $name
    }
  }
  return [list $arrivals $unclocked]
}

# arrival at the clock's source port, from which insertion counts
proc port_clock_arrival {port_name clock} {
  sta::find_requireds
  set pin [sta::get_port_pin_error port [get_ports $port_name]]
  set clocks [pin_clock_arrivals $pin]
  if {![dict exists $clocks $clock]} {
    error "$clock has no arrival at port $port_name"
  }
  return [dict get $clocks $clock]
}

# a partition's own figures, as its run wrote them
proc read_partition_figures {file} {
  set in [open $file r]
  set figures [read $in]
  close $in
  foreach clock {clk_core clk_cell} {
    foreach key {min max} {
      if {[catch {dict get $figures $clock $key} value] || ![string is double -strict $value]} {
        error "$file holds no $key arrival for $clock"
      }
    }
  }
  return $figures
}

# registers of the given kinds that one clock reaches
proc clock_sinks {arrivals kinds clock} {
  set sinks {}
  dict for {name clocks} $arrivals {
    if {[dict exists $clocks $clock] && $::register_kind($name) in $kinds} {
      lappend sinks $name [dict get $clocks $clock]
    }
  }
  return $sinks
}

proc extreme {sinks function} {
  set best {}
  foreach {name time} $sinks {
    if {$best eq "" || [tcl::mathfunc::$function $time [lindex $best 1]] == $time} {
      set best [list $name $time]
    }
  }
  return $best
}

# register pairs on paths from one clock to another, from the fan-in of each capturing register's data pins
proc crossing_pairs {arrivals launch_clock capture_clock} {
  set pairs {}
  dict for {capture clocks} $arrivals {
    if {![dict exists $clocks $capture_clock] || $::register_kind($capture) eq "block"} {
      continue
    }
    set capture_time [dict get $clocks $capture_clock]
    set instance [get_cells -of_objects $::register_pin($capture)]
    set launches {}
    foreach data_pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $data_pin]} {
        continue
      }
      foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {$launch ne $capture && [dict exists $arrivals $launch $launch_clock]
            && $::register_kind($launch) ne "block"} {
          dict set launches $launch [dict get $arrivals $launch $launch_clock]
        }
      }
    }
    dict for {launch launch_time} $launches {
      lappend pairs [list $launch $capture [expr {$launch_time - $capture_time}]]
    }
  }
  return $pairs
}

proc largest_difference {pairs} {
  set worst {}
  foreach pair $pairs {
    if {$worst eq "" || abs([lindex $pair 2]) > abs([lindex $worst 2])} {
      set worst $pair
    }
  }
  return $worst
}
