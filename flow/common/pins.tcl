proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# pin order file: one line a port or a run of its bits, as name, edge, layer and bits (first-last, one bit, or - for a
# single-bit port), in order along the edge; returns {port edge layer} for every bit
proc read_pin_order {file} {
  if {![file readable $file]} {
    error "cannot read pin order file $file"
  }
  set channel [open $file r]
  set entries {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    regsub {#.*$} $line "" line
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      close $channel
      error "$file:$number: expected name, edge, layer and bits, got '$line'"
    }
    lassign $line name edge layer bits
    if {$edge ni {south north west east}} {
      close $channel
      error "$file:$number: unknown edge $edge"
    }
    if {$bits eq "-"} {
      lappend entries [list $name $edge $layer]
    } elseif {[regexp {^(\d+)(?:-(\d+))?$} $bits -> first last]} {
      if {$last eq ""} {
        set last $first
      }
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend entries [list "$name\[$bit\]" $edge $layer]
      }
    } else {
      close $channel
      error "$file:$number: bits must be first-last, one bit or -, got $bits"
    }
  }
  close $channel
  return $entries
}

# every signal port of the block is listed exactly once, and every listed port exists
proc require_pin_order_complete {entries} {
  set block [ord::get_db_block]
  set listed [dict create]
  set faults {}
  foreach entry $entries {
    set name [lindex $entry 0]
    if {[dict exists $listed $name]} {
      lappend faults "$name listed twice"
    }
    dict set listed $name 1
    if {[$block findBTerm $name] eq "NULL"} {
      lappend faults "$name is no port"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      lappend faults "[$bterm getName] is not listed"
    }
  }
  if {[llength $faults] > 0} {
    error "pin order: [llength $faults] faults, first: [join [lrange $faults 0 4] {; }]"
  }
}

# ports of one edge in their order
proc pin_order_ports {entries edge} {
  return [lmap entry $entries {expr {[lindex $entry 1] eq $edge ? [lindex $entry 0] : [continue]}}]
}

# the one layer of an edge's ports
proc pin_order_layer {entries edge} {
  set layers [lsort -unique [lmap entry $entries {expr {[lindex $entry 1] eq $edge ? [lindex $entry 2] : [continue]}}]]
  if {[llength $layers] != 1} {
    error "the $edge edge's ports are on [llength $layers] layers ($layers), expected one"
  }
  return [lindex $layers 0]
}

# x positions of a vertical layer's tracks inside [low, high], away from the given keep-out ranges
proc free_vertical_tracks {layer_name low high keepouts} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  set tracks {}
  foreach x [$grid getGridX] {
    if {$x < $low || $x > $high} {
      continue
    }
    set free 1
    foreach range $keepouts {
      lassign $range from to
      if {$x >= $from && $x <= $to} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

# places the ports west to east on evenly spread free tracks of one vertical layer, on the south or north edge
proc place_ports_along_edge {ports edge layer_name low high keepouts pin_length} {
  set tracks [free_vertical_tracks $layer_name $low $high $keepouts]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {[llength $tracks] < $count} {
    error "$count ports on the $edge edge but only [llength $tracks] free $layer_name tracks"
  }
  set die [[ord::get_db_block] getDieArea]
  set width [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  if {$edge eq "south"} {
    set y [expr {[microns [$die yMin]] + $pin_length / 2.0}]
  } else {
    set y [expr {[microns [$die yMax]] - $pin_length / 2.0}]
  }
  set last [expr {[llength $tracks] - 1}]
  for {set i 0} {$i < $count} {incr i} {
    if {$count == 1} {
      set track [lindex $tracks [expr {$last / 2}]]
    } else {
      set track [lindex $tracks [expr {($i * $last) / ($count - 1)}]]
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer_name \
      -location [list [microns $track] $y] -pin_size [list $width $pin_length]
  }
}

proc require_every_port_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin, first: [lrange $missing 0 4]"
  }
}

# Sign-off wants a buffer, inverter or delay cell between every port and the cells it meets. A port without
# one gets a BUFx2 at its pin, named from the prefix; with registers_count 0, a port that meets only registers
# is left alone.
proc buffer_bare_ports {clock_port registers_count prefix} {
  set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
      continue
    }
    set direction [$bterm getIoType]
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|HB|INV)} [$master getName]] ||
          (!$registers_count && [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]])} {
        continue
      }
      if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_$flavour -location [list $x $y] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    incr added
  }
  utl::info FLW 701 "$added ports buffered"
}
