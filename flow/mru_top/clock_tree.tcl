source [file join [file dirname [info script]] .. common level.tcl]

# The tree builder balances the partitions' clock pins on a macro tree of its own and delayed that tree by
# 420 ps. The pins take a trunk from the clock mux instead: repeaters to the middle of the row of partitions,
# then one buffer for each pair, placed symmetrically, so that every pin sees the same wires and buffers at
# every corner. The register tree's root hangs on the trunk's middle too, in place of the repeaters that the
# tree builder put between it and the mux, so that the partitions' registers, 214 to 290 ps below their pins
# at SS, land with the top's.
set partition_clock_pins [dict create $port_master_name $clock_port]
# longest trunk segment between repeaters; the timing repair rebuffers clock wires over 178 um
set trunk_segment 100.0
# height of the trunk's taps above the partitions' clock pins
set trunk_height 3.0

# the tree builder puts the clk_cfg gate on a macro tree of its own as well, which it delayed with the
# partitions; the gate takes the register tree's root net instead. On the tree's second level (run top-r10b)
# the clk_cfg registers, one gate and two buffers below it, arrived at 473.1 ps at SS against the
# specification's 420, level with the clk_core registers; from the root they come two buffers (about 80 ps at
# SS) earlier, inside both the 420 ps insertion and the 100 ps crossing arrival difference to the clk_core
# registers of the bridge (478.6 ps in top-r10b)
set gate_clock_pin {u_cfg_divider.u_clock_gate.u_icg CLK}
set gate_tree_level clkbuf_0_*

# A memory's two clock pins are 50 fF, several times a leaf's flops: on a register leaf they slowed its slew
# to 180 ps and the memory's clock by 80 ps against the flops that write it. Each memory takes a buffer of its
# own beside its clock pins instead, fed from the net above the nearest register leaf, so that it is clocked
# one buffer below that net like the registers around it.
set memory_clock_master BUFx12f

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

proc clock_buffer_master {size} {
  set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
}

# a clock buffer centred on a point, driving a new net
proc add_clock_buffer {name size input x y} {
  set block [ord::get_db_block]
  set master [clock_buffer_master $size]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# repeaters from a driver's net to a point, the first beside the driver and at most one segment apart
proc add_clock_repeaters {prefix input x y} {
  foreach iterm [[net_driver $input] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [iterm_location $iterm] sx sy
    }
  }
  set length [microns [expr {abs($x - $sx) + abs($y - $sy)}]]
  set count [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  set net $input
  for {set step 0} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set net [add_clock_buffer ${prefix}_$step BUFx16f $net [expr {$sx + ($x - $sx) * $fraction}] \
      [expr {$sy + ($y - $sy) * $fraction}]]
  }
  utl::info FLW 946 [format "%s: %d buffers over %.1f um" $prefix [expr {$count + 1}] $length]
  return $net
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
set block [ord::get_db_block]

# memory buffers
set memory_pins [dict create]
foreach entry $memories {
  lassign $entry inst pin root_name
  dict lappend memory_pins $inst $pin
  set memory_root $root_name
}
set leaves [clock_leaf_nets $memory_root]
set index 0
dict for {inst pins} $memory_pins {
  lassign [iterm_location [$inst findITerm [lindex $pins 0]]] px py
  set bounds [$inst getBBox]
  set side [expr {$px - [$bounds xMin] < [$bounds xMax] - $px ? -1 : 1}]
  set best NULL
  foreach leaf $leaves {
    lassign [net_sink_centre $leaf] cx cy
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[[net_driver $best] findITerm A] getNet]
  set net [add_clock_buffer memory_clock_buffer_$index $memory_clock_master $feed \
    [expr {$px + $side * [dbu 3.0]}] $py]
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 941 "[$inst getName] clock pins hang on memory_clock_buffer_$index, fed from [$feed getName]"
  incr index
}

# partition trunk: a repeated wire from the mux to the centre of the row of partitions, then one buffer a pair
set pins {}
foreach entry $partitions {
  lassign $entry inst root_name
  lassign [iterm_location [$inst findITerm $clock_port]] px py
  lappend pins [list $inst $px $py]
}
set pins [lsort -integer -index 1 $pins]
if {[llength $pins] % 2} {
  error "the partition trunk pairs the partitions, found [llength $pins]"
}
set pairs {}
foreach {left right} $pins {
  lappend pairs [list $left $right [expr {([lindex $left 1] + [lindex $right 1]) / 2}]]
}
set trunk_y [expr {[lindex $pins 0 2] + [dbu $trunk_height]}]
set centre_x [expr {([lindex $pairs 0 2] + [lindex $pairs end 2]) / 2}]
set root [$block findNet [lindex $partitions 0 1]]
set trunk [add_clock_repeaters partition_clock_trunk $root $centre_x $trunk_y]
set index 0
foreach pair $pairs {
  lassign $pair left right x
  set net [add_clock_buffer partition_clock_buffer_$index BUFx16f $trunk $x $trunk_y]
  foreach member [list $left $right] {
    [[lindex $member 0] findITerm $clock_port] connect $net
    utl::info FLW 944 "[[lindex $member 0] getName]/$clock_port hangs on partition_clock_buffer_$index"
  }
  incr index
}

# register tree root on the trunk's centre; the tree builder's repeaters up to it go
set tree_root NULL
set repeaters {}
set net $root
while {$tree_root eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match partition_clock_* [$inst getName]]} {
      continue
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "[$net getName] reaches [$inst getName] before the register tree's root"
    }
    set next $inst
  }
  if {$next eq "NULL"} {
    error "no register tree root below [$root getName]"
  }
  if {[string match clkbuf_* [$next getName]]} {
    set tree_root $next
  } else {
    lappend repeaters $next
    set net [[$next findITerm Y] getNet]
  }
}
[$tree_root findITerm A] connect $trunk
foreach repeater $repeaters {
  set output [[$repeater findITerm Y] getNet]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
}
utl::info FLW 947 "[$tree_root getName] hangs on [$trunk getName], [llength $repeaters] repeaters removed"

lassign [$gate_iterm getAvgXY] found gx gy
set gate_net [nearest_tree_net $trunk $gate_tree_level $gx $gy]
$gate_iterm connect $gate_net
utl::info FLW 945 "$gate_name/$gate_pin hangs on [$gate_net getName]"

# The trunk's wires, not its buffers, set the latency that every clk_core and clk_cfg register and every
# partition pin shares (the routed path to the clk_cfg registers of run top-r11: 183 ps to the last trunk
# repeater's output, 80 ps more through the register tree's root buffer, 83 ps more to the clk_cfg gate's
# output across 133 um). Larger trunk and root buffers made it slower (clk_cfg 433.5 to 442.9 ps against
# 428.8 on top-r11's extracted wires). A rule of twice the width and spacing on the trunk's nets read 398.5 ps
# on those wires with their resistance halved, but did not route clean: after 18 passes detailed routing
# stood at 31 violations, all on those nets (run top-trunk1: 24 rect-only shapes where the wide M4 and M5
# wires meet vias, 7 spacings to supply shapes on M4). The trunk's nets are routed at the default rule.
detailed_placement
check_placement_legal

save_stage 6_1_cts
stage_end
