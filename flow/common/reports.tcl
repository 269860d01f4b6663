# setup slack per clock, also without the paths from the scan controls, and the worst paths, from placement
# parasitics
proc report_setup_timing {path_count scan_controls} {
  estimate_parasitics -placement
  set file [stage_report timing.txt]
  set out [open $file w]
  set functional {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -to $clock -group_path_count 10000 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    puts $out [format "worst_setup_slack_%s_ps %.1f" $name [get_property [lindex $paths 0] slack]]
    set first 1
    foreach path $paths {
      if {[get_full_name [get_property $path startpoint]] ni $scan_controls} {
        if {$first} {
          puts $out [format "worst_functional_setup_slack_%s_ps %.1f" $name [get_property $path slack]]
          set first 0
        }
        lappend functional [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  tee -variable wns -quiet {report_wns -digits 1}
  tee -variable tns -quiet {report_tns -digits 1}
  puts $out "[string trim $wns]\n[string trim $tns]"
  set paths [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack]
  set index 0
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    puts $out [format "path %d slack %.1f from %s to %s" [incr index] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set index 0
  foreach path [lrange [lsort -real -index 0 $functional] 0 [expr {$path_count - 1}]] {
    puts $out [format "functional_path %d slack %.1f from %s to %s" [incr index] {*}$path]
  }
  close $out
  utl::info FLW 920 "timing: [string map {\n "; "} [exec cat $file]]"
  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [stage_report paths.txt]
}

proc write_box {file kind box} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# picture of the die, cells, macros and pins, drawn by klayout from a list of boxes
proc write_layout_image {name width} {
  set block [ord::get_db_block]
  set boxes_file [stage_report layout.boxes]
  set file [open $boxes_file w]
  write_box $file die [$block getDieArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      write_box $file macro [$inst getBBox]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      write_box $file tap [$inst getBBox]
    } else {
      write_box $file cell [$inst getBBox]
    }
  }
  foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        write_box $file $kind $box
      }
    }
  }
  close $file
  set image $::build_dir/$name.png
  exec [require_env PYTHON_EXE] $::flow_common_dir/layout_image.py $boxes_file $image $width
  utl::info FLW 921 "wrote $image"
}
