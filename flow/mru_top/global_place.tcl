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

# combinational cells that feed the registers' data pins, back to the nearest register, macro or port
proc logic_feeding {registers} {
  set found [dict create]
  set queue [lmap inst $registers {expr {[$inst findITerm D] eq "NULL" ? [continue] : [$inst findITerm D]}}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue iterm]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $found $inst] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    dict set found $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
  return [dict keys $found]
}

proc fence {name patterns x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set named [instances_matching $patterns]
  set registers [lmap inst $named {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
  set members [lsort -unique [concat $named [logic_feeding $registers]]]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 501 [format "region %s (%.3f %.3f) (%.3f %.3f) holds %d cells, %d of them registers" $name \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1] [llength $members] [llength $registers]]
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
set strip_y0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $port_master_name} {
    set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
lassign [lmap v $macro_halo {dbu $v}] halo_x halo_y

# scheduler region over the memory groups of inputs 3 and 4 and the channel between them, from the strip's foot
# to the north edge
# It is filled here, after the scan swap has replaced every flop, with the scheduler's registers, found by name,
# and the logic that feeds them, found by tracing, since only registers keep their module's name. Held to the
# channel between the groups, its 5,042 cells left the router 3,870 overflowing edges along both sides of it
# (run top-r2); the region now reaches the rows below and beside the two groups as well.
fence scheduler $scheduler_cells [expr {[input_memory_box 3 west] - $halo_x}] [expr {$strip_y0 + $halo_y}] \
  [expr {[input_memory_box 4 east] + $halo_x}] [$core yMax]

# the placer's own repair would string the scan enable's 5,000 loads into a chain of buffers, so the enable
# is left to it untouched and gets a tree built from the placement instead
set scan_enable_net [[$block findBTerm scan_en] getNet]
$scan_enable_net setDoNotTouch 1

# The placer counts every placement blockage against each region's free area, which put the scheduler
# region at 204% (GPL-0301), so the blockages are lifted while it runs. The keep-out has no rows, and the
# sites beside the clock mux are blocked again before any legalization.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach box $keepouts {
  odb::dbBlockage_create $block {*}$box
}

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
