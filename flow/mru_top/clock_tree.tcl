source [file join [file dirname [info script]] .. common level.tcl]

# The tree builder balances the partitions' clock pins on a macro tree of its own and delayed that tree by
# 420 ps. Each partition's pin instead takes a buffer of its own beside it, fed from the net below the register
# tree's root buffer, so that the partition's own insertion runs alongside the top's lower levels.
set partition_clock_pins [dict create $port_master_name $clock_port]

# the tree builder puts the clk_cfg gate on a macro tree of its own as well, which it delayed with the
# partitions; the gate takes the second level of the register tree nearest to it instead, so that the clk_cfg
# registers one gate and three buffer levels further down arrive with the clk_core registers
set gate_clock_pin {u_cfg_divider.u_clock_gate.u_icg CLK}
set gate_tree_level clkbuf_2_*

# the net driven by the tree buffer of the given name pattern that lies nearest a point
proc nearest_tree_net {root pattern x y} {
  set best NULL
  set best_distance 0
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue $output
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $output
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "no buffer $pattern under [$root getName]"
  }
  return $best
}

# the net below the root's first buffer
proc clock_trunk_net {root} {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      return [[$driver findITerm Y] getNet]
    }
  }
  error "no buffer below [$root getName]"
}

stage_begin 6_1_cts
open_stage [stage_database 5_3_place] [macro_liberty_of_corner SS]
read_constraints_strictly [require_env SDC_FILE]
set_wire_parasitics
set_level_routing_layers

set memories [detach_memory_clock_pins]
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $port_master_name} {
    set iterm [$inst findITerm $clock_port]
    lappend partitions [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 943 "detached [llength $partitions] partition clock pins from the tree"
lassign $gate_clock_pin gate_name gate_pin
set gate_iterm [[[ord::get_db_block] findInst $gate_name] findITerm $gate_pin]
$gate_iterm disconnect

build_clock_tree
hang_memory_clock_pins $memories

set block [ord::get_db_block]
set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
set index 0
foreach entry $partitions {
  lassign $entry inst root_name
  set trunk [clock_trunk_net [$block findNet $root_name]]
  set iterm [$inst findITerm $clock_port]
  lassign [$iterm getAvgXY] found px py
  set buffer [odb::dbInst_create $block $master partition_clock_buffer_$index]
  set net [odb::dbNet_create $block partition_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py + [dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 "[$inst getName]/$clock_port hangs on partition_clock_buffer_$index, fed from [$trunk getName]"
  incr index
}
lassign [$gate_iterm getAvgXY] found gx gy
set gate_net [nearest_tree_net [$block findNet [lindex $partitions 0 1]] $gate_tree_level $gx $gy]
$gate_iterm connect $gate_net
utl::info FLW 945 "$gate_name/$gate_pin hangs on [$gate_net getName]"
detailed_placement
check_placement_legal

save_stage 6_1_cts
stage_end
