# memory clock pins by master, kept off the tree builder's macro tree
set memory_clock_pins {fakeram7_256x32 {clk} fakeregfile_128x64 {wclk rclk} fakeregfile_32x46 {wclk rclk}}

# libraries of several corners for one session, macros with their own view per corner where they have one
proc read_corner_libraries {corners macro_liberty_of_corner} {
  source $::kit_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [kit_liberty_files $corner] [{*}$macro_liberty_of_corner $corner]] {
      read_liberty -corner $corner $file
    }
  }
  set_dont_use [require_env DONT_USE_CELLS]
}

# The kit's clock gate ICGx* has its clock arcs under 'when : "(ENA) + (!ENA * SE)"'. With SE held at 1, as in
# shift mode, OpenSTA then passes no edge through the gate and leaves every register behind it untimed, where
# sign-off times them. A session of one mode and corner reads a run-time copy of the sequential libraries
# without that condition.
proc read_mode_libraries {corner} {
  source $::kit_dir/liberty_suppressions.tcl
  define_corners $corner
  file mkdir $::build_dir/liberty
  foreach file [concat [kit_liberty_files $corner] [macro_liberty_of_corner $corner]] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set text [exec zcat -f $file]
      set condition {when : "(ENA) + (!ENA * SE)";}
      set stripped [string map [list $condition ""] $text]
      set count [expr {([string length $text] - [string length $stripped]) / [string length $condition]}]
      set text $stripped
      if {$count == 0} {
        error "no clock gate condition in $file"
      }
      set file $::build_dir/liberty/[file rootname [file tail $file]]
      if {![string match *.lib $file]} {
        append file .lib
      }
      set out [open $file w]
      puts -nonewline $out $text
      close $out
      utl::info FLW 981 "$count clock gate conditions removed in the run-time copy $file"
    }
    read_liberty -corner $corner $file
  }
  set_dont_use [require_env DONT_USE_CELLS]
}

proc detach_memory_clock_pins {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::memory_clock_pins $master]} {
      continue
    }
    foreach pin [dict get $::memory_clock_pins $master] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no clock net"
      }
      lappend detached [list $inst $pin [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "detached [llength $detached] memory clock pins from the tree"
  return $detached
}

# nets below a clock root that drive registers, through the tree's buffers and inverters
proc clock_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[is_register_master $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# each memory clock pin joins the register leaf of its own clock whose sinks lie nearest, so that the memory
# is clocked with the registers around it rather than on a macro tree of its own
proc hang_memory_clock_pins {detached} {
  foreach entry $detached {
    lassign $entry inst pin root_name
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    set best NULL
    set best_distance 0
    foreach net [clock_leaf_nets $root_name] {
      lassign [net_sink_centre $net] cx cy
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no register leaf under $root_name for [$inst getName]/$pin"
    }
    $iterm connect $best
    utl::info FLW 941 [format "%s/%s hangs on %s, %.1f um from its sinks" [$inst getName] $pin [$best getName] \
      [microns $best_distance]]
  }
}

proc build_clock_tree {} {
  set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
  set buffers {}
  foreach size {4 8 12} {
    lappend buffers BUFx${size}_ASAP7_75t_$flavour
  }
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$flavour -buf_list $buffers -sink_clustering_enable \
    -balance_levels -repair_clock_nets
}

# the platform's list bars the delay cells with the other xp67 sizes; one of them replaces two or three
# buffers on a short path
proc repair_hold {hold_margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
  set_dont_use $delay_cells
}

# electrical and setup repair at the slow corner, and hold at the session's corner; buffers are capped at a
# share of the cells that leaves room for the hold buffers of the port budgets
proc repair_setup_and_hold {setup_margin hold_margin} {
  estimate_parasitics -placement
  repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement
  unset_dont_use [require_env SETUP_REPAIR_CELLS]
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_hold $hold_margin
  set_dont_use [require_env SETUP_REPAIR_CELLS]
  detailed_placement
  estimate_parasitics -placement
}

proc repair_hold_only {hold_margin} {
  estimate_parasitics -placement
  repair_hold $hold_margin
  detailed_placement
  estimate_parasitics -placement
}
