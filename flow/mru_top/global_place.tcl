source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/reports.tcl
source $flow_common_dir/scan.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] black_boxes.tcl]

stage_begin 5_1_global_place
open_stage [stage_database 4_scan] $macro_liberty
read_constraints_beside_black_boxes [require_env SDC_FILE] $port_master_name
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

check_constraints_beside_black_boxes $port_master_name
check_macros_legal

# one tie cell beside each load, the partitions' port_index pins among them
set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_$flavour/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_$flavour/H]

remove_buffers

proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [unescaped [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches $patterns"
  }
  return $found
}

proc input_memory_box {input side} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp [format {gen_input\\?\[%d\\?\]} $input] [$inst getName]]} {
      lappend edges [expr {$side eq "west" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]}]
    }
  }
  return [expr {$side eq "west" ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
}

set block [ord::get_db_block]
lassign [lmap v $macro_halo {dbu $v}] halo_x halo_y

# The scheduler has no region. Held to the 28.9 um channel between the memory groups of inputs 3 and 4, its
# 5,042 cells left the global router 3,870 overflowing edges along both sides of the channel (run top-r2), and
# a region reaching over the two groups could not be legalized (DPL-0036); the timing-driven placer keeps it
# between its inputs.

# the placer's own repair would string the scan enable's 5,000 loads into a chain of buffers, so the enable
# is left to it untouched and gets a tree built from the placement instead
set scan_enable_net [[$block findBTerm scan_en] getNet]
$scan_enable_net setDoNotTouch 1

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

$scan_enable_net setDoNotTouch 0
set buffers [build_fanout_tree $scan_enable_net 16 [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour] scan_enable]
utl::info FLW 503 "scan enable tree of $buffers buffers"

# The AXI slave and the clk_cfg domain reach the west end by their pins and are checked there: a region for
# them left detailed placement unable to place input 0's registers beside it (DPL-0036). Registers that meet
# the bridge lean east, so their centre must stand west of the first memory group and every one of them west
# of that group's middle.
set west_limit [expr {[input_memory_box 0 west] - $halo_x}]
set east_limit [expr {([input_memory_box 0 west] + [input_memory_box 1 east]) / 2}]
set members [instances_matching $configuration_cells]
set centre [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [$inst getLocation] 0}]] / [llength $members]}]
set east_most [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
if {$centre > $west_limit || $east_most > $east_limit} {
  error [format "configuration cells centred at x %.3f and reaching %.3f, against %.3f and %.3f" \
    [microns $centre] [microns $east_most] [microns $west_limit] [microns $east_limit]]
}
utl::info FLW 502 [format "%d configuration cells centred at x %.3f and reaching %.3f" [llength $members] \
  [microns $centre] [microns $east_most]]

global_connect
check_supplies_connected 0
check_macros_legal

save_stage 5_1_global_place
report_setup_timing 5 {scan_en scan_mode}
write_stage_summary
stage_end
