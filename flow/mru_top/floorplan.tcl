source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/reports.tcl
source $flow_common_dir/scan.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] black_boxes.tcl]

stage_begin 2_floorplan

# the libraries follow the link, since set_dont_use needs a network
read_lefs [concat $macro_lefs [list [require_env PORT_LEF]]]
read_verilog [require_env SYNTH_NETLIST]
suppress_message ORD 2011
link_design $design_name
unsuppress_message ORD 2011
read_libraries $macro_liberty
read_constraints_beside_black_boxes [require_env SDC_FILE] $port_master_name
set block [ord::get_db_block]
set db [ord::get_db]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# area that the scan swap adds to one plain flop of this master
proc scan_growth {master} {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    return 0.0
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  return [expr {[master_area $scan_master] - [master_area $master]}]
}

# standard cell area and scan growth of a synthesized level from its yosys statistics
proc level_cell_area {stat_file} {
  set file [open $stat_file r]
  set cells 0.0
  set growth 0.0
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\d+)\s+[0-9.Ee+-]+\s+(\S+_ASAP7_75t_\w+)\s*$} $line -> count name]} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "$stat_file lists $name, which no library holds"
    }
    set cells [expr {$cells + $count * [master_area $master]}]
    set growth [expr {$growth + $count * [scan_growth $master]}]
  }
  close $file
  if {$cells == 0.0} {
    error "no standard cells read from $stat_file"
  }
  return [list $cells $growth]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name"
  }
  return $found
}

# area of both levels
set port_master [$db findMaster $port_master_name]
set group_table_area [master_area [$db findMaster $group_table_master_name]]
set ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of $port_master_name]]
set top_cells 0.0
set top_growth 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $port_master} {
    continue
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + [master_area $master]}]
  } else {
    set top_cells [expr {$top_cells + [master_area $master]}]
    set top_growth [expr {$top_growth + [scan_growth $master]}]
  }
}
lassign [level_cell_area [require_env PORT_SYNTH_STAT]] port_cells port_growth
set port_area [expr {($port_cells + $port_growth) * $repair_growth + $group_table_area}]
set level_area [expr {[llength $ports] * $port_area + ($top_cells + $top_growth) * $repair_growth + $memory_area}]
utl::info FLW 200 [format "top cells %.1f um2 with %.1f of scan growth, top memories %.1f um2" \
  $top_cells $top_growth $memory_area]
utl::info FLW 201 [format "partition cells %.1f um2 with %.1f of scan growth, group table %.1f um2" \
  $port_cells $port_growth $group_table_area]

# outline at the target utilization and aspect ratio, on the site and M5 track grid
set core_area [expr {$level_area / $target_utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $placement_grid_x]
set core_height [snap [expr {$core_width / $aspect_ratio}] $row_height]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
utl::info FLW 202 [format "levels %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $level_area \
  $core_width $core_height [expr {100.0 * $level_area / ($core_width * $core_height)}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# partitions
# equal ends take what the channels leave; the link port buffers stand in the band below the partitions
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set port_count [llength $ports]
set end_margin [expr {($core_width - $port_count * $port_width - ($port_count - 1) * $port_channel) / 2.0}]
set fitting_width [expr {floor(($core_width - 2 * [lindex $macro_halo 0] - ($port_count - 1) * $port_channel) \
  / $port_count / $placement_grid_x) * $placement_grid_x}]
if {$end_margin < [lindex $macro_halo 0]} {
  error [format "a core of %.3f um leaves no room for %d partitions of %.3f um with %.1f um channels; they must be %.3f um wide at most" \
    $core_width $port_count $port_width $port_channel $fitting_width]
}
set port_y [expr {$core_y0 + $buffer_band}]
set strip_y0 [expr {$port_y + $port_height}]
set port_x {}
foreach inst $ports {
  set x [snap [expr {$core_x0 + $end_margin + [llength $port_x] * ($port_width + $port_channel)}] $placement_grid_x]
  lappend port_x $x
  place_macro -macro_name [$inst getName] -location [list $x $port_y] -orientation R0 -exact
}
for {set p 1} {$p < $port_count} {incr p} {
  set channel [expr {[lindex $port_x $p] - [lindex $port_x [expr {$p - 1}]] - $port_width}]
  if {$channel > $port_channel_limit} {
    error [format "the channel west of [[lindex $ports $p] getName] is %.2f um" $channel]
  }
}
utl::info FLW 203 [format "partitions %.3f x %.3f um at y %.3f, channels %.2f um, ends %.2f um, strip %.2f um" \
  $port_width $port_height $port_y $port_channel $end_margin [expr {$core_y1 - $strip_y0}]]

# PLL keep-out: no cells and no routing on any layer, from the core corner out to the die edges
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]
set die [$block getDieArea]
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [$die xMax] [$die yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [dbu $keepout_x0] [dbu $keepout_y0] [$die xMax] [$die yMax]
  }
}
utl::info FLW 204 [format "PLL keep-out (%.3f %.3f) (%.3f %.3f)" $keepout_x0 $keepout_y0 $core_x1 $core_y1]

# memories, found by master and assigned to their input by the generate block's index
proc input_of {inst} {
  if {![regexp {gen_input\\?\[(\d+)\\?\]} [$inst getName] -> input]} {
    error "[$inst getName] belongs to no input"
  }
  return $input
}

foreach kind {bank store} master_name [list $bank_master_name $store_master_name] {
  foreach inst [instances_of $master_name] {
    set memory($kind,[input_of $inst]) $inst
  }
}
set bank_width [microns [[$db findMaster $bank_master_name] getWidth]]
set store_width [microns [[$db findMaster $store_master_name] getWidth]]

# each group from west to east: bank of input 2p, its channel, its store, the store of input 2p+1, its channel,
# its bank; groups stand centred over their partition, but the last one ends at the clock column
set group_x {}
for {set p 0} {$p < $port_count} {incr p} {
  set channel [lindex $logic_channel $p]
  set group_width [expr {2.0 * ($bank_width + $channel + $store_width)}]
  if {$p == $port_count - 1} {
    set x [expr {$keepout_x0 - $clock_column - $group_width}]
  } else {
    set x [expr {[lindex $port_x $p] + ($port_width - $group_width) / 2.0}]
  }
  set x [snap $x $memory_y_step]
  lappend group_x $x
  set west [expr {2 * $p}]
  set east [expr {2 * $p + 1}]
  foreach {inst orientation width gap} [list \
      $memory(bank,$west) MY $bank_width $channel \
      $memory(store,$west) R0 $store_width 0.0 \
      $memory(store,$east) MY $store_width $channel \
      $memory(bank,$east) R0 $bank_width 0.0] {
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {floor(($core_y1 - $height) / $memory_y_step) * $memory_y_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + $width + $gap}]
  }
}
if {[lindex $group_x end] < [lindex $port_x end] - $port_channel} {
  error "the last memory group reaches past the channel west of its partition"
}
utl::info FLW 205 "memory groups start at x [lmap x $group_x {format %.3f $x}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros_legal

# rows are cut out of a box, keeping the parts west and east of it
proc remove_rows_over {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orientation [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set west_sites [expr {($x0 - $row_x) / $pitch}]
    set east_x [expr {$row_x + (($x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $pitch
    }
  }
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [$box xMax] > [dbu $x]} {
      return $row
    }
  }
  error "no row at ($x, $y)"
}

# the mux wrapper's cells, or else the chain of single-load cells from the clock pin to the clock net
proc clock_mux_cells {clock_port} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_clock_mux[./]*} [unescaped [$inst getName]]]} {
      lappend named $inst
    }
  }
  if {[llength $named] > 0} {
    return $named
  }
  set chain {}
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    if {[llength $outputs] != 1 || [[$inst getMaster] isSequential]} {
      break
    }
    set net [lindex $outputs 0]
  }
  if {[llength $chain] == 0} {
    error "no clock mux found on $clock_port"
  }
  return $chain
}

# rows: none in the keep-out, none in the clock column but a pocket at its north end with one row for each
# mux cell, and none in the channels between the partitions, which carry wires only; logic placed there stood
# far from both the strip and the partitions' north pins. A placement blockage over rows would strand their
# end caps (DPL-0004), so rows are removed instead. The short rows west of the first partition stay, because
# check_placement stops with a vector range error on a core whose rows leave a gap from edge to edge.
set column_x0 [expr {$keepout_x0 - $clock_column}]
set column_middle [expr {$column_x0 + $clock_column / 2.0}]
set mux_cells [clock_mux_cells $clock_port]
set pocket_y0 [expr {$core_y1 - [llength $mux_cells] * $row_height}]
remove_rows_over $keepout_x0 $keepout_y0 $core_x1 $core_y1
remove_rows_over $column_x0 $strip_y0 $keepout_x0 $pocket_y0
remove_rows_over [expr {[lindex $port_x 0] + $port_width}] $port_y $core_x1 $strip_y0

# taps, with rows cut around the macros' halos
set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# The mux cells stack down from the north edge in the middle of the pocket, and filler cells take the sites
# left beside them. Placement blockages there kept the router's fillers out as well, and left the mux cells'
# n-well without a tap (run top-r5).
set gap_filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_[string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]]
set gap_fillers 0
set mux_y [expr {$core_y1 - $row_height}]
foreach inst $mux_cells {
  set row [row_at $column_middle $mux_y]
  set row_box [$row getBBox]
  set free [expr {[microns [$row_box dx]] - [microns [[$inst getMaster] getWidth]]}]
  set mux_x [expr {[microns [$row_box xMin]] + [snap [expr {$free / 2.0}] 0.054]}]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $mux_x] [dbu $mux_y]
  $inst setPlacementStatus FIRM
  utl::info FLW 206 [format "clock mux cell %s at (%.3f %.3f)" [$inst getName] $mux_x $mux_y]
  set edges [list [$row_box xMin] [$row_box xMax]]
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      lappend edges [$box xMin] [$box xMax]
    }
  }
  foreach {gap_x0 gap_x1} [lsort -integer $edges] {
    for {set x $gap_x0} {$x + [$gap_filler getWidth] <= $gap_x1} {incr x [$gap_filler getWidth]} {
      set filler [odb::dbInst_create $block $gap_filler clock_mux_filler_$gap_fillers]
      $filler setOrient [$row getOrient]
      $filler setLocation $x [$row_box yMin]
      $filler setPlacementStatus FIRM
      incr gap_fillers
    }
  }
  set mux_y [expr {$mux_y - $row_height}]
}
utl::info FLW 209 "$gap_fillers filler cells beside the clock mux"

# pins from the pin order file
set pin_order [read_pin_order $pin_order_file]
require_pin_order_complete $pin_order
if {[llength [pin_order_ports $pin_order east]] > 0} {
  error "the east edge is the PLL's and takes no pins"
}
if {[pin_order_ports $pin_order north] ne [list $clock_port]} {
  error "the north edge takes $clock_port alone, not [pin_order_ports $pin_order north]"
}

# link pins on the die edge below the partition pin that each feeds, on that pin's track; the file's layer must be
# the partition pin's, and its order the partition's
suppress_message PPL 70
proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
}

proc partition_south_pin {bterm} {
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::port_master_name && [[$iterm getBBox] yMin] == [[$inst getBBox] yMin]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$bterm getName] feeds [llength $found] partition south pins, expected one"
  }
  return [lindex $found 0]
}

set south_layer [pin_order_layer $pin_order south]
foreach name [pin_order_ports $pin_order south] {
  set iterm [partition_south_pin [$block findBTerm $name]]
  if {[pin_layer $iterm] ne $south_layer} {
    error "$name: the partition pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [pin_layer $iterm], not $south_layer"
  }
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $south_layer -location [list $x 0] -force_to_die_boundary
}
utl::info FLW 207 "[llength [pin_order_ports $pin_order south]] pins below the partitions' south pins"

# west pins over the strip, north to south
set west [pin_order_ports $pin_order west]
set west_layer [pin_order_layer $pin_order west]
set west_y1 [expr {$core_y1 - 1.0}]
set west_y0 [expr {$strip_y0 + 1.0}]
set west_pitch [expr {floor(($west_y1 - $west_y0) / [llength $west] / 0.048) * 0.048}]
if {$west_pitch < 0.096} {
  error "[llength $west] west pins do not fit the strip"
}
set y $west_y1
foreach name $west {
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}
utl::info FLW 208 [format "%d west pins at a %.3f um pitch" [llength $west] $west_pitch]

place_pin -pin_name $clock_port -layer [pin_order_layer $pin_order north] \
  -location [list $column_middle [microns [$die yMax]]] -force_to_die_boundary
require_every_port_placed

save_stage 2_floorplan
write_stage_summary
write_layout_image 2_floorplan 1200
stage_end
