# The top's clock trunk routed again on M6 and M7: the last stage of the top's chain, on the patched database of
# the func FF round.
#
# The clk_cfg registers' insertion is set by the trunk's wires, not by its buffers (runs/closure.rst, "The top's
# clk_cfg insertion: the trunk's wires"). The clock layer range M4-M7 let the global route put them low: in run
# full-531c6c9 the root net clknet_0_core_clk, which carries the clk_cfg gate 133 um from the root buffer, ran
# 165.6 um on M4, and the last trunk net 107 um on M2. M6 has about 0.58 times M4's resistance per um and a
# quarter of M2's. A rule of twice the width on these nets did not route clean (run top-trunk1), and the layer
# range does not take effect in an incremental global route. So this stage removes the wires of the trunk's nets
# (the clock mux's output, the trunk repeaters' and partition pair buffers' outputs, and the register tree's
# root net), runs a full global route with the clock layer range M6-M7, and routes in detail only the nets that
# have no wires; every other net keeps its wires. On run full-531c6c9's databases (run top-clklayer1) the
# five non-leaf nets took M6 and M7, the patch routing left 0 violations, and the project's clock script read
# clk_cfg 411.4 ps against 425.3, crossings 80.2 / 53.4 ps at SS / FF and the bridge's registers 488.4 ps.
# The partition pair buffers' nets end on the partitions' clock pins and are leaf nets to the global router,
# which keeps them in the signal range.
source [file join [file dirname [file normalize [info script]]] .. common level.tcl]

set trunk_min_layer M6
set trunk_input 7_5_eco

stage_begin 7_7_trunk_layers
open_timed_stage [stage_database $trunk_input] SS
set block [ord::get_db_block]

# the trunk's nets, found from its cells as the tree stage names them
proc output_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "instance $inst_name drives no net"
}
set trunk_nets [list [output_net u_clock_mux.u_mux]]
set repeaters {}
foreach inst [$block getInsts] {
  if {[regexp {^partition_clock_(trunk|buffer)_[0-9]+$} [$inst getName]]} {
    lappend repeaters [$inst getName]
  }
}
foreach name [lsort -dictionary $repeaters] {
  lappend trunk_nets [output_net $name]
}
# the register tree's root: the cell on the last trunk repeater's net that is not a partition pair buffer
set last_trunk [output_net [lindex [lsort -dictionary [lsearch -all -inline $repeaters partition_clock_trunk_*]] end]]
set roots {}
foreach iterm [$last_trunk getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm getIoType] eq "INPUT" && ![string match partition_clock_buffer_* $name]} {
    lappend roots $name
  }
}
if {[llength $roots] != 1} {
  error "the last trunk net [$last_trunk getName] feeds [llength $roots] cells besides the pair buffers: $roots"
}
lappend trunk_nets [output_net [lindex $roots 0]]
set names [lmap net $trunk_nets {$net getName}]
if {[llength [lsort -unique $names]] != 7} {
  error "expected the trunk's 7 nets (mux output, 3 repeaters, 2 pair buffers, tree root), found: $names"
}
foreach net $trunk_nets {
  if {[$net getSigType] ne "CLOCK"} {
    error "trunk net [$net getName] is not a clock net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1001 "wires of the trunk's nets removed: $names"

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.18
pin_access
global_route -congestion_iterations 50 -congestion_report_file [stage_report congestion.rpt]
foreach net $trunk_nets {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  utl::info FLW 1002 "[$net getName] global route guides by layer (dbu): $lengths"
}
utl::info FLW 1003 "patch routing of the trunk's nets leaves [route_in_detail] violations"
save_stage 7_7_trunk_layers
write_stage_summary
stage_end
