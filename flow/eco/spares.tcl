# cells of one cluster: kind, master without its flavour suffix, count
set spare_cluster_cells {
  nand NAND2x1 2
  nor NOR2x1 2
  inv INVx2 2
  ao AO22x1 1
  xor XOR2x1 1
  buf BUFx2 1
  flop SDFHx1 1
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}
# side of the bins that balance the clusters over the logic
set spare_bin_size 5.4
# room kept under the distance limit for the spread of a placed cluster around its centre
set spare_spread_margin 2.0

proc spare_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc is_spare_name {name} {
  return [regexp {^spare_\d+_} $name]
}

# every standard cell but taps, fillers, decaps and spares, with its centre in microns
proc logic_cell_centres {} {
  set dbu [spare_dbu]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || \
        [string match ENDCAP* [$master getType]] || [is_spare_name [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $cells
}

# the cell farthest from its nearest centre (centres as a flat x y list): distance, name, x, y, centre index
proc farthest_logic_cell {cells centres} {
  set worst -1.0
  set farthest {}
  foreach cell $cells {
    lassign $cell name x y
    set nearest 1e30
    set index 0
    set nearest_index 0
    foreach {cx cy} $centres {
      incr index
      set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_index $index
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest [list $name $x $y $nearest_index]
    }
  }
  return [list [expr {sqrt($worst)}] {*}$farthest]
}

# cells gathered into square bins, as a flat list of mean x, mean y and count
proc cell_bins {cells size} {
  array set count {}
  foreach cell $cells {
    lassign $cell name x y
    set key [expr {int($x / $size)}],[expr {int($y / $size)}]
    if {![info exists count($key)]} {
      set count($key) 0
      set sum_x($key) 0.0
      set sum_y($key) 0.0
    }
    incr count($key)
    set sum_x($key) [expr {$sum_x($key) + $x}]
    set sum_y($key) [expr {$sum_y($key) + $y}]
  }
  set bins {}
  foreach key [lsort [array names count]] {
    lappend bins [expr {$sum_x($key) / $count($key)}] [expr {$sum_y($key) / $count($key)}] $count($key)
  }
  return $bins
}

# each centre moves to the mean of the cells nearest to it, until none moves by more than 0.1 um
proc balance_centres {bins centres} {
  for {set pass 0} {$pass < 100} {incr pass} {
    set weights [lrepeat [expr {[llength $centres] / 2}] 0]
    set sums_x [lrepeat [llength $weights] 0.0]
    set sums_y [lrepeat [llength $weights] 0.0]
    foreach {x y weight} $bins {
      set nearest 1e30
      set index 0
      foreach {cx cy} $centres {
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_index $index
        }
        incr index
      }
      lset weights $nearest_index [expr {[lindex $weights $nearest_index] + $weight}]
      lset sums_x $nearest_index [expr {[lindex $sums_x $nearest_index] + $x * $weight}]
      lset sums_y $nearest_index [expr {[lindex $sums_y $nearest_index] + $y * $weight}]
    }
    set moved 0.0
    set balanced {}
    foreach {cx cy} $centres weight $weights sum_x $sums_x sum_y $sums_y {
      if {$weight > 0} {
        set moved [expr {max($moved, hypot($sum_x / $weight - $cx, $sum_y / $weight - $cy))}]
        set cx [expr {$sum_x / $weight}]
        set cy [expr {$sum_y / $weight}]
      }
      lappend balanced $cx $cy
    }
    set centres $balanced
    if {$moved < 0.1} {
      break
    }
  }
  return $centres
}

# Each centre moves onto a logic cell, so that it stands in the rows: of the cells within spare_snap_radius,
# the one with the fewest logic cells around it. Packed into the crossbar's muxes, where cells stood 1.7 times
# as dense as on average, the top's cluster 9 and its rerouted clock leaf left the router 54 violations after
# 13 passes (run eco-1.2).
set spare_snap_radius 6.0
set spare_density_bin 2.0
set spare_density_reach 2

proc cell_density_bins {cells} {
  set bins [dict create]
  foreach cell $cells {
    lassign $cell name x y
    dict incr bins [expr {int(floor($x / $::spare_density_bin))}],[expr {int(floor($y / $::spare_density_bin))}]
  }
  return $bins
}

proc cell_density {bins x y} {
  set column [expr {int(floor($x / $::spare_density_bin))}]
  set row [expr {int(floor($y / $::spare_density_bin))}]
  set count 0
  for {set i [expr {$column - $::spare_density_reach}]} {$i <= $column + $::spare_density_reach} {incr i} {
    for {set j [expr {$row - $::spare_density_reach}]} {$j <= $row + $::spare_density_reach} {incr j} {
      if {[dict exists $bins $i,$j]} {
        incr count [dict get $bins $i,$j]
      }
    }
  }
  return $count
}

proc centres_on_cells {cells centres} {
  if {![info exists ::spare_density_bins]} {
    set ::spare_density_bins [cell_density_bins $cells]
  }
  set radius2 [expr {$::spare_snap_radius ** 2}]
  set snapped {}
  foreach {cx cy} $centres {
    set nearest 1e30
    set candidates {}
    foreach cell $cells {
      lassign $cell name x y
      set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [list $x $y]
      }
      if {$distance <= $radius2} {
        lappend candidates [list $x $y $distance]
      }
    }
    set lowest 1e30
    foreach candidate $candidates {
      lassign $candidate x y distance
      set score [expr {[cell_density $::spare_density_bins $x $y] + 0.01 * sqrt($distance)}]
      if {$score < $lowest} {
        set lowest $score
        set best [list $x $y]
      }
    }
    lappend snapped {*}$best
  }
  return $snapped
}

# Cluster centres for the given cells: the first at the cell nearest the cells' mean, the next ones each at the
# cell farthest from those chosen, then balanced over the logic and moved onto cells. While a cell stays more
# than reach from every centre, a centre is added on it and the set is balanced again.
proc spare_cluster_centres {cells count reach} {
  set bins [cell_bins $cells $::spare_bin_size]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 1]}]
    set sum_y [expr {$sum_y + [lindex $cell 2]}]
  }
  set centres [centres_on_cells $cells [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]]
  while {[llength $centres] / 2 < $count} {
    lassign [farthest_logic_cell $cells $centres] distance name x y
    lappend centres $x $y
  }
  while {1} {
    set centres [centres_on_cells $cells [balance_centres $bins $centres]]
    lassign [farthest_logic_cell $cells $centres] distance name x y
    if {$distance <= $reach} {
      return $centres
    }
    if {[llength $centres] / 2 >= 4 * $count} {
      error [format "spare clusters: %d centres leave %s %.1f um from the nearest, over the %.1f um aimed at" \
        [expr {[llength $centres] / 2}] $name $distance $reach]
    }
    lappend centres $x $y
  }
}

# master, origin, orientation and placement status of every instance
proc placement_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

# fails unless every instance of the earlier states is still there, unchanged
proc require_states_unchanged {states_before} {
  set states [placement_states]
  set changed {}
  dict for {name state} $states_before {
    if {![dict exists $states $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $states $name] ne $state} {
      lappend changed "$name from {$state} to {[dict get $states $name]}"
    }
  }
  if {[llength $changed] > 0} {
    error "[llength $changed] base instances changed, first: [join [lrange $changed 0 4] {; }]"
  }
  return [dict size $states_before]
}

# Nets of the clock port's tree that drive register clock pins, with the centres of those registers. The walk
# passes through every combinational cell (buffers, inverters and the top's clock mux) and stops at registers,
# clock gates and macros, so that the divided clocks behind their gates are left out.
proc clock_leaf_sinks {clock_port} {
  set block [ord::get_db_block]
  set dbu [spare_dbu]
  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the clock port $clock_port"
  }
  set leaves [dict create]
  set seen [dict create]
  set queue [list [$port getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set box [$inst getBBox]
          dict lappend leaves $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[dict size $leaves] == 0} {
    error "no register clock pins under $clock_port"
  }
  return $leaves
}

# the leaf with the register nearest a point: net and distance in microns
proc nearest_clock_leaf {leaves x y} {
  set nearest 1e30
  dict for {net points} $leaves {
    foreach {sx sy} $points {
      set distance [expr {($sx - $x) ** 2 + ($sy - $y) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
  }
  return [list $best [expr {sqrt($nearest)}]]
}

# the spare clusters of the database: index and mean centre of each cluster's cells, as a flat list
proc spare_cluster_positions {} {
  set dbu [spare_dbu]
  array set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      continue
    }
    set box [$inst getBBox]
    if {![info exists count($index)]} {
      set count($index) 0
      set sum_x($index) 0.0
      set sum_y($index) 0.0
    }
    incr count($index)
    set sum_x($index) [expr {$sum_x($index) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y($index) [expr {$sum_y($index) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set positions {}
  foreach index [lsort -integer [array names count]] {
    lappend positions $index [expr {$sum_x($index) / $count($index)}] [expr {$sum_y($index) / $count($index)}]
  }
  return $positions
}

# Worst distance from a logic cell to the mean centre of the nearest spare cluster, on the database in
# memory; it fails where the database holds no spare cells. Returns the distance in microns.
proc report_spare_distance {} {
  set positions [spare_cluster_positions]
  if {[llength $positions] == 0} {
    error "the database holds no spare cells (spare_<cluster>_*)"
  }
  set indices {}
  set centres {}
  foreach {index x y} $positions {
    lappend indices $index
    lappend centres $x $y
  }
  set cells [logic_cell_centres]
  lassign [farthest_logic_cell $cells $centres] distance name x y nearest
  utl::info FLW 1020 [format "%d spare clusters; worst distance from the %d logic cells %.1f um (%s at %.1f %.1f, cluster %s)" \
    [llength $indices] [llength $cells] $distance $name $x $y [lindex $indices [expr {$nearest - 1}]]]
  return $distance
}

# Adds spare clusters in the free sites of a placed or routed database, of about share of the logic cells in
# all, so that no logic cell is more than reach um from a cluster. The caller has read the database and the
# Liberty, removed the fillers and, on a routed database, opened the incremental global route; afterwards it
# closes that, routes the unrouted nets in detail and puts the fillers back. The routed nets that change are
# the clock leaves of the flops, one pin each. A cluster whose centre is more than flop_reach um from every
# register of the clock port's tree gets no flop, since its clock would be a long stub on a signed-off leaf.
# Returns a dict of clusters, cells, flops and worst_distance_um.
proc insert_spare_clusters {list_file {share 0.005} {reach 40.0} {clock_port clk_core} {flop_reach 20.0}} {
  set block [ord::get_db_block]
  set dbu [spare_dbu]
  set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]

  # masters
  set masters [dict create]
  set cluster_size 0
  set cluster_width 0
  foreach {kind cell count} $::spare_cluster_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no master ${cell}_ASAP7_75t_$flavour for the spare $kind cells"
    }
    dict set masters $kind $master
    incr cluster_size $count
    incr cluster_width [expr {$count * [$master getWidth]}]
  }

  # base and centres
  set states [placement_states]
  foreach name [dict keys $states] {
    if {[is_spare_name $name]} {
      error "the database holds spare cells already ($name)"
    }
  }
  set cells [logic_cell_centres]
  set cluster_count [expr {max(1, round($share * [llength $cells] / $cluster_size))}]
  set centres [spare_cluster_centres $cells $cluster_count [expr {$reach - $::spare_spread_margin}]]
  utl::info FLW 1021 [format "%d logic cells: %d clusters asked for by the share, %d placed for the reach" \
    [llength $cells] $cluster_count [expr {[llength $centres] / 2}]]

  # cells side by side on each centre
  set leaves [clock_leaf_sinks $clock_port]
  set spares {}
  set index 0
  foreach {cx cy} $centres {
    incr index
    set x [expr {round($cx * $dbu - $cluster_width / 2.0)}]
    lassign [nearest_clock_leaf $leaves $cx $cy] leaf clock_distance
    if {$clock_distance > $flop_reach} {
      utl::warn FLW 1024 [format "spare cluster %d at %.1f %.1f is %.1f um from the nearest register of %s: no flop" \
        $index $cx $cy $clock_distance $clock_port]
    }
    foreach {kind cell count} $::spare_cluster_cells {
      set master [dict get $masters $kind]
      if {$kind eq "flop" && $clock_distance > $flop_reach} {
        continue
      }
      for {set n 1} {$n <= $count} {incr n} {
        set inst [odb::dbInst_create $block $master spare_${index}_$kind$n]
        $inst setLocation $x [expr {round($cy * $dbu - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
        lappend spares [list $inst $index $kind]
        incr x [$master getWidth]
      }
    }
  }

  # legalization of the spares alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_spare_name [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set compared [require_states_unchanged $states]
  global_connect
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "check_placement found $violations violations after the spares were placed"
  }

  # tie net of each cluster, flops on the nearest clock leaf
  set ties [dict create]
  foreach spare $spares {
    lassign $spare inst index kind
    if {$kind eq "tielo"} {
      set net [odb::dbNet_create $block spare_${index}_tie_net]
      [$inst findITerm L] connect $net
      dict set ties $index $net
    }
  }
  set farthest_sink 0.0
  set flops 0
  foreach spare $spares {
    lassign $spare inst index kind
    if {$kind in {tiehi tielo}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        set box [$inst getBBox]
        lassign [nearest_clock_leaf $leaves [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] leaf distance
        $iterm connect $leaf
        incr flops
        set farthest_sink [expr {max($farthest_sink, $distance)}]
        utl::info FLW 1022 [format "%s clocked by %s, %.1f um from its nearest register" [$inst getName] \
          [$leaf getName] $distance]
      } elseif {[$mterm getSigType] eq "SIGNAL"} {
        $iterm connect [dict get $ties $index]
      }
    }
  }

  # dont_touch once connected, since the database refuses to connect or disconnect a dont_touch cell's pins
  # (ODB-0369, ODB-0370); on a register that stops the clock tree builder
  foreach spare $spares {
    lassign $spare inst index kind
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  # list and figures
  set positions [dict create]
  foreach {index x y} [spare_cluster_positions] {
    dict set positions $index [list $x $y]
  }
  set spread 0.0
  set out [open $list_file w]
  foreach spare $spares {
    lassign $spare inst index kind
    set box [$inst getBBox]
    lassign [dict get $positions $index] cx cy
    set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $cx, \
      ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $cy))}]
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f %d" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $index]
  }
  close $out
  set distance [report_spare_distance]
  utl::info FLW 1023 [format "%d spare cells in %d clusters (%.2f%% of the logic cells), at most %.1f um from their cluster's centre; %d flops, at most %.1f um from a register of their leaf; %d base instances unchanged; list in %s" \
    [llength $spares] $index [expr {100.0 * [llength $spares] / [llength $cells]}] $spread $flops $farthest_sink \
    $compared $list_file]
  if {$distance > $reach} {
    error [format "a logic cell is %.1f um from the nearest spare cluster, over %.1f um" $distance $reach]
  }
  return [dict create clusters $index cells [llength $spares] flops $flops worst_distance_um $distance]
}
