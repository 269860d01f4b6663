set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../../flow/common/stage.tcl
source $script_dir/common.tcl

set report_file [require_env TIMING_REPORT]
set slvt_limit [require_env TIMING_SLVT_PCT]
set utilization_target [require_env TIMING_UTILIZATION_PCT]
set utilization_band [require_env TIMING_UTILIZATION_BAND_PCT]
set memory_count [require_env TIMING_MEMORY_COUNT]
file mkdir [file dirname $report_file]
set report_lines {}
set figure_prefix cells.

proc um2 {block dbu_area} {
  set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
  return [expr {double($dbu_area) / $dbu / $dbu}]
}

# fillers, spacers and antenna diodes are left out as in the floorplan check, and taps count to the area only
proc level_counts {block partition_master} {
  set counts [dict create cells 0 slvt 0 area 0.0 memories 0 memory_area 0.0 partitions 0 taps 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [um2 $block [expr {[$master getWidth] * [$master getHeight]}]]
    if {$name eq $partition_master} {
      dict incr counts partitions
    } elseif {[$master isBlock]} {
      dict incr counts memories
      dict set counts memory_area [expr {[dict get $counts memory_area] + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name]
              || [string match DECAP* $name]} {
      continue
    } else {
      dict set counts area [expr {[dict get $counts area] + $area}]
      if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr counts taps
        continue
      }
      dict incr counts cells
      if {[string match *_SL $name]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

# both levels
set port_db [odb::dbDatabase_create]
odb::read_db $port_db [require_file [require_env TIMING_PORT_DB]]
set port_block [[$port_db getChip] getBlock]
set partition_master [$port_block getName]
read_db [require_file [require_env TIMING_TOP_DB]]
set top_block [ord::get_db_block]
report_line "cells [$top_block getName] $env(TIMING_TOP_DB) and $partition_master $env(TIMING_PORT_DB)"
set top [level_counts $top_block $partition_master]
set port [level_counts $port_block $partition_master]
set copies [dict get $top partitions]
foreach {label counts} [list [$top_block getName] $top $partition_master $port] {
  report_line [format "INFO %s: %d cells, %d SLVT, %d taps, %.1f um2 of cells and taps, %d memories of %.1f um2" \
    $label [dict get $counts cells] [dict get $counts slvt] [dict get $counts taps] [dict get $counts area] \
    [dict get $counts memories] [dict get $counts memory_area]]
}
if {$copies == 0} {
  error "[$top_block getName] holds no instance of $partition_master"
}
judge partition_instances $copies == 4 instances

# SLVT share over all levels
set cells [expr {[dict get $top cells] + $copies * [dict get $port cells]}]
set slvt [expr {[dict get $top slvt] + $copies * [dict get $port slvt]}]
if {$cells == 0} {
  error "no standard cell instance found"
}
report_line "INFO all levels: $cells cell instances, $slvt SLVT"
judge slvt_share [expr {100.0 * $slvt / $cells}] <= $slvt_limit %

# utilization of the top's core by every level's cells and every memory
set memories [expr {[dict get $top memories] + $copies * [dict get $port memories]}]
judge memories $memories == $memory_count macros
set core [$top_block getCoreArea]
set core_area [um2 $top_block [expr {double([$core dx]) * [$core dy]}]]
set used [expr {[dict get $top area] + [dict get $top memory_area]
                + $copies * ([dict get $port area] + [dict get $port memory_area])}]
report_line [format "INFO core %.1f um2, cells and memories of all levels %.1f um2" $core_area $used]
set utilization [expr {100.0 * $used / $core_area}]
report_line [format "INFO utilization %.2f %%, target %s %%" $utilization $utilization_target]
judge utilization_from_target [expr {abs($utilization - $utilization_target)}] <= $utilization_band "points"

report_line "cells: [expr {$failures ? "FAIL, $failures missed" : "PASS"}]"
write_report $report_file ""
exit [expr {$failures > 0}]
