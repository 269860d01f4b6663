source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/reports.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 5_1_global_place
open_stage [stage_database 4_scan] $macro_liberty
read_constraints_strictly [require_env SDC_FILE]
set_wire_parasitics
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# constraints before any placement work
check_constraints_complete
check_macros_legal

# tie cells beside their loads
foreach master [get_lib_cells {*/TIELOx1_ASAP7_75t_* */TIEHIx1_ASAP7_75t_*}] {
  set port [expr {[string match TIELO* [get_name $master]] ? "L" : "H"}]
  repair_tie_fanout -separation 0 [get_name [get_property $master library]]/[get_name $master]/$port
}

# synthesis buffers go before timing-driven placement, which buffers again virtually
remove_buffers

# density a little above the share of the free rows that the cells fill
set site_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr {$site_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$inst isFixed]} {
    set movable_area [expr {$movable_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.92, $movable_area / $site_area + 0.08)}]
utl::info FLW 500 [format "rows %.1f um2, movable cells %.1f um2, target density %.2f" \
  $site_area $movable_area $density]

# timing-driven placement weighs nets by virtual repair and keeps none of it, so the scan enable has no buffers yet
# when its tree is built from the placement
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

global_connect
check_supplies_connected 0
check_macros_legal

save_stage 5_1_global_place
report_setup_timing 5 {scan_en scan_mode}
write_stage_summary
stage_end
