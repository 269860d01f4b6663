source [file join [file dirname [info script]] level.tcl]

stage_begin 6_1_cts
open_stage [stage_database 5_3_place] [macro_liberty_of_corner SS]
read_constraints_strictly [require_env SDC_FILE]
set_wire_parasitics
set_level_routing_layers

# A divider's clock gate that the tree builder takes as a sink stands levels down the core tree, and every
# register behind it that much later. Such a gate is taken off before the tree is built and put back on the
# root net, so that its own tree starts beside the core tree's first level.
set root_gates {}
foreach name $root_clock_gates {
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  lappend root_gates [list $iterm [$iterm getNet]]
  $iterm disconnect
}

set detached [detach_memory_clock_pins]
build_clock_tree
hang_memory_clock_pins $detached
foreach entry $root_gates {
  lassign $entry iterm net
  $iterm connect $net
  utl::info FLW 946 "[[$iterm getInst] getName]/CLK hangs on the root net [$net getName]"
}
detailed_placement
check_placement_legal

save_stage 6_1_cts
stage_end
