proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc bus_bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# ports of a group of base names in the given order, each bus from bit 0 up
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set by_base [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub {\[\d+\]$} $name "" base
    dict lappend by_base $base $name
  }
  set ordered {}
  foreach pattern $patterns {
    set bases [lsort -dictionary [lsearch -all -inline -glob [dict keys $by_base] $pattern]]
    if {[llength $bases] == 0} {
      error "pin pattern $pattern matches no port"
    }
    foreach base $bases {
      set bits [dict get $by_base $base]
      set bits [lsort -command {apply {{a b} {expr {[bus_bit_index $a] - [bus_bit_index $b]}}}} $bits]
      lappend ordered {*}$bits
    }
  }
  return $ordered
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
