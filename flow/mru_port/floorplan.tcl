source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 2_floorplan
open_stage [require_env SYNTH_RESULTS]/1_synth.odb $macro_liberty
read_constraints_strictly [require_env SDC_FILE]
set block [ord::get_db_block]
set db [ord::get_db]

# area after the scan swap
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set scan_growth [expr {$scan_growth + [microns [$scan_master getWidth]] * [microns [$master getHeight]]
                           - [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [standard_cell_area]
utl::info FLW 100 [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]

# outline
set row_height 0.27
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_needed [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set core_height [expr {ceil($core_needed / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
utl::info FLW 101 [format "outline %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# group table
# the kit's memories carry every signal pin on one edge, so each stands on the east core edge with that edge facing west
set core [$block getCoreArea]
set site_width 0.054
# 2.16 um is a whole number of rows and of M4 tracks, so the memory's M4 pins land on tracks
set macro_y_step 2.16
foreach inst $macros {
  set master [$inst getMaster]
  set pin_x 0.0
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_x [expr {$pin_x + [[$mterm getBBox] xMin]}]
    incr pin_count
  }
  set pins_west [expr {$pin_x / $pin_count < [$master getWidth] / 2}]
  set orientation [expr {$pins_west ? "R0" : "MY"}]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set x [expr {[microns [$core xMax]] - $width}]
  set x [expr {$core_margin_x + floor(($x - $core_margin_x) / $site_width) * $site_width}]
  set y [expr {([microns [$core yMin]] + [microns [$core yMax]] - $height) / 2}]
  set y [expr {round($y / $macro_y_step) * $macro_y_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
check_macros_legal

# rows, halo and taps
lassign $macro_halo halo_x halo_y
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]] \
  -halo_width_x $halo_x -halo_width_y $halo_y

# strap columns stay free of pins, so that each pin reaches the logic on its own track; pdngen counts the
# offset to the first strap's centre
set keepouts {}
dict with strap_m5 {
  set x [expr {[microns [$core xMin]] + $offset}]
  while {$x < [microns [$core xMax]]} {
    lappend keepouts [list [dbu [expr {$x - $width / 2 - 0.048}]] [dbu [expr {$x + $width * 1.5 + $spacing + 0.048}]]]
    set x [expr {$x + $pitch}]
  }
}

# pins, in the order of the pin order file; the clock port splits the north edge
set pin_order [read_pin_order $pin_order_file]
require_pin_order_complete $pin_order
foreach edge {west east} {
  if {[llength [pin_order_ports $pin_order $edge]] > 0} {
    error "the partition has no pins on its $edge edge"
  }
}
set south [pin_order_ports $pin_order south]
set north [pin_order_ports $pin_order north]
set clock_index [lsearch -exact $north $clock_port]
if {$clock_index < 0} {
  error "$clock_port is not on the north edge"
}
set north_west [lrange $north 0 [expr {$clock_index - 1}]]
set north_east [lrange $north [expr {$clock_index + 1}] end]
set south_layer [pin_order_layer $pin_order south]
set north_layer [pin_order_layer $pin_order north]
set low [$core xMin]
set high [$core xMax]
place_ports_along_edge $south south $south_layer $low $high $keepouts $pin_length
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_track [lindex [free_vertical_tracks $north_layer $middle $high $keepouts] 0]
place_ports_along_edge [list $clock_port] north $north_layer $clock_track $clock_track {} $pin_length
set gap [dbu 0.5]
place_ports_along_edge $north_west north $north_layer $low [expr {$clock_track - $gap}] $keepouts $pin_length
place_ports_along_edge $north_east north $north_layer [expr {$clock_track + $gap}] $high $keepouts $pin_length
require_every_port_placed

save_stage 2_floorplan
write_stage_summary
stage_end
