source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/scan.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 5_2_scan_stitch
open_stage [stage_database 5_1_global_place] $macro_liberty
set block [ord::get_db_block]

# scan flops by clock branch
set branches [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop_master [$inst getMaster]]} {
    dict lappend branches [clock_branch $inst] $inst
  }
}
dict for {branch insts} $branches {
  dict set branches $branch [serpentine_order $insts 5.0]
}

# with more clock branches than chains, the two smallest share a chain, which then changes branch once
while {[dict size $branches] > $scan_chain_count} {
  set smallest [lsort -command {apply {{a b} {
      upvar branches branches
      expr {[llength [dict get $branches $a]] - [llength [dict get $branches $b]]}}}} [dict keys $branches]]
  lassign $smallest first second
  dict set branches "$first+$second" [concat [dict get $branches $first] [dict get $branches $second]]
  dict unset branches $first
  dict unset branches $second
}
set counts [dict map {branch insts} $branches {llength $insts}]
set shares [chains_per_branch $counts $scan_chain_count]
utl::info FLW 600 "scan flops by clock branch: [unescaped $counts], chains: [unescaped $shares]"

# each branch is ordered north to south in 5 um bands and cut into its chains, the largest branch first
set chains {}
foreach branch [lsort -command {apply {{a b} {
    upvar counts counts
    expr {[dict get $counts $b] - [dict get $counts $a]}}}} [dict keys $branches]] {
  set ordered [dict get $branches $branch]
  set share [dict get $shares $branch]
  set length [expr {int(ceil(double([llength $ordered]) / $share))}]
  for {set i 0} {$i < $share} {incr i} {
    lappend chains [lrange $ordered [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
  }
}
if {[llength $chains] > $scan_chain_count} {
  error "[llength $chains] chains for $scan_chain_count scan ports"
}

set scan_inputs {}
set scan_outputs {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  lappend scan_inputs "scan_in\[$i\]"
  lappend scan_outputs "scan_out\[$i\]"
}
set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
set db [ord::get_db]
set latches [stitch_scan_chains $chains $scan_inputs $scan_outputs \
  [$db findMaster ${lockup_latch_master}_ASAP7_75t_$flavour] [$db findMaster BUFx2_ASAP7_75t_$flavour] \
  [stage_report chains.txt]]
utl::info FLW 601 "[llength $chains] chains of [lmap c $chains {llength $c}] flops, $latches lockup latches"

# scan enable tree
# repair_design strings the enable's 3,000 loads into one long chain of buffers, so the enable gets a tree
# built from the placement instead
set scan_enable_net [[$block findBTerm scan_en] getNet]
set buffers [build_fanout_tree $scan_enable_net 16 [$db findMaster BUFx4f_ASAP7_75t_$flavour] scan_enable]
utl::info FLW 602 "scan enable tree of $buffers buffers"

global_connect
check_supplies_connected 0

save_stage 5_2_scan_stitch
write_stage_summary
stage_end
