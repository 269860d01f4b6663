source [file join [file dirname [file normalize [info script]]] .. common level.tcl]
source [file join [file dirname [file normalize [info script]]] spares.tcl]

# The procedures of the released ECO round (flow/common/eco.tcl), read from its file without running the round
# that the file goes on to make
proc source_procedures {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^proc\s} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
}
source_procedures [file join $flow_common_dir eco.tcl]

# the output net of a buffer that an input port's net drives, the port buffer or a hold buffer in front of it
proc port_buffer_output {net name} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  error "the patch reads input port $name, whose net drives no buffer"
}

# the database's net behind a reference of the patch: {net NAME}, {port NAME} or {pin INSTANCE PIN}
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "the patch reads port $name, which the database lacks"
      }
      set net [$bterm getNet]
      # an input port is read behind the base's buffer on it, since every port meets its logic through one
      # (the synthesized netlists have no port buffers); the first run with the copy of GT_SELECT read
      # s_axi_bready straight from the port and failed sign-off's port_buffers
      if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        set net [port_buffer_output $net $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the patch reads $name/$pin, and the database has no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "the patch reads $name/$pin, and [[$inst getMaster] getName] has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_source_[incr ::eco_source_count]]
        $iterm connect $net
      }
    }
    default {
      error "unknown patch reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "no net for the patch reference $reference"
  }
  return $net
}

proc is_register_master {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The cells of the old cones that drive nothing once the ends have moved, and their nets. The walk starts at the
# ends' old nets and goes back through combinational cells, hold and repair buffers among them.
proc sweep_dead_cells {nets} {
  set block [ord::get_db_block]
  set queue {}
  foreach net $nets {
    lappend queue [$net getName]
  }
  set removed {}
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_has_loads $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      if {[is_register_master [$inst getMaster]]} {
        continue
      }
      set busy 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal] && [net_has_loads $other]} {
          set busy 1
        }
        if {[$iterm isInputSignal]} {
          lappend inputs [$other getName]
        }
      }
      if {$busy} {
        continue
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend queue {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# New cells stand at the mean of their nets' centres, each net's centre being the mean of its other placed pins
# (new cells count once placed), over a few passes. Each net weighs the same, as in the clique model, so a wide
# select net does not pull a gate away from its data: in release 1.3's first layout with the copy of
# GT_SELECT, where each pin weighed the same, the read multiplexer's AND gates stood among the 32 loads of their
# select net, 128 um from the partition read data that they gate, and the repair round put 55 wire buffers and
# 15 buffers beside slow drivers on those wires.
proc place_patch_cells {insts} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set positions [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $new $other_name]} {
            if {[dict exists $positions $other_name]} {
              lassign [dict get $positions $other_name] x y
              set net_x [expr {$net_x + $x}]
              set net_y [expr {$net_y + $y}]
              incr pins
            }
          } else {
            lassign [$other_inst getLocation] x y
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr pins
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
          set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
          incr pins
        }
        if {$pins > 0} {
          set sum_x [expr {$sum_x + $net_x / $pins}]
          set sum_y [expr {$sum_y + $net_y / $pins}]
          incr count
        }
      }
      if {$count > 0} {
        dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  # a cell without connections (the unused tie of a revision bit) goes beside the cell of its own wrapper
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $positions $name]} {
      continue
    }
    set stem [string range $name 0 [string last . $name]]
    foreach {other position} $positions {
      if {$stem ne "" && [string first $stem $other] == 0} {
        dict set positions $name $position
        break
      }
    }
    if {![dict exists $positions $name]} {
      error "patch cell $name reaches no placed pin"
    }
  }
  foreach inst $insts {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# the clock port whose tree clocks the patch's new registers at their nearest leaf, as the spare flops are
set eco_clock_port clk_core

# the functional patch: new registers, cells and nets, the changed ends moved onto them, and the dead cells swept
proc apply_patch {file report} {
  set ::eco_patch_registers {}
  uplevel #0 [list source $file]
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name $::eco_patch_nets {
    odb::dbNet_create $block $name
  }
  utl::info FLW 1033 "[llength $::eco_patch_nets] patch nets made"
  set insts {}
  # new registers first, since the patch cells read their outputs; each is clocked once placed
  set registers {}
  if {[llength $::eco_patch_registers] > 0} {
    set leaves [clock_leaf_sinks $::eco_clock_port]
  }
  foreach register $::eco_patch_registers {
    lassign $register name master_name like
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![$master isSequential]} {
      error "no register master $master_name for the new register $name"
    }
    set like_inst [$block findInst $like]
    if {$like_inst eq "NULL"} {
      error "new register $name is clocked like $like, which the database lacks"
    }
    set like_net [[$like_inst findITerm CLK] getNet]
    if {$like_net eq "NULL" || ![dict exists $leaves $like_net]} {
      error "new register $name is clocked like $like, whose clock pin is on no leaf of $::eco_clock_port"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "new register $name could not be made; is the name taken?"
    }
    lappend registers $inst
    lappend insts $inst
  }
  foreach cell $::eco_patch_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for patch cell $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "patch cell $name could not be made; is the name taken?"
    }
    foreach {pin reference} $connections {
      [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend insts $inst
  }
  utl::info FLW 1034 "[llength $insts] patch cells made and connected"
  set old_nets {}
  foreach end $::eco_patch_ends {
    if {[lindex $end 0] ne "pin"} {
      error "patch end $end: only register and macro pins are handled"
    }
    lassign $end kind name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "patch end $name/$pin: no such instance"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [patch_net $reference]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
    }
    $iterm connect $net
  }
  utl::info FLW 1035 "[llength $::eco_patch_ends] ends moved onto the patch"
  set removed [sweep_dead_cells $old_nets]
  place_patch_cells $insts
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clocked {}
  foreach inst $registers {
    set box [$inst getBBox]
    lassign [nearest_clock_leaf $leaves [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] leaf distance
    [$inst findITerm CLK] connect $leaf
    lappend clocked [format "register %s clocked by %s, %.1f um from its nearest register" [$inst getName] \
      [$leaf getName] $distance]
    utl::info FLW 1036 [lindex $clocked end]
  }
  set out [open $report w]
  puts $out "ends [llength $::eco_patch_ends]"
  puts $out "cells_added [llength $insts]"
  puts $out "registers_added [llength $registers]"
  foreach line $clocked {
    puts $out $line
  }
  puts $out "cells_removed [llength $removed]"
  foreach name [lsort $removed] {
    puts $out "removed $name"
  }
  close $out
  utl::info FLW 1030 "patch: [llength $insts] cells added ([llength $registers] registers), [llength $removed] removed, [llength $::eco_patch_ends] ends moved"
  return $insts
}

set eco_output [require_env ECO_OUTPUT]
stage_begin $eco_output
read_db [require_env ECO_BASE]
read_mode_libraries SS
set_wire_parasitics
set_level_routing_layers
set ::clock_tree_built 1
read_constraints_strictly [require_env ECO_SDC]
remove_fillers
global_route -start_incremental -infinite_cap

set states_before [instance_states]
set connections_before [net_connections]
set ::changed_cells {}
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  apply_patch $::env(ECO_PATCH) [stage_report patch.txt]
  legalize_changed_cells $states_before
  check_placement_legal
}
set spares [insert_spare_clusters [require_env ECO_SPARE_LIST]]
utl::info FLW 1031 "spares: $spares"
set out [open [stage_report spares.txt] w]
dict for {key value} $spares {
  puts $out "$key $value"
}
close $out
global_connect

# the nets whose pins changed lose their wires and are routed in the last round
set nets [changed_nets $states_before $connections_before]
set destroyed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 1032 "[llength $nets] nets changed, wires of $destroyed removed"
global_route -end_incremental -congestion_report_file [stage_report congestion.rpt]
set out [open [file rootname [stage_database $eco_output]].changed_cells w]
puts $out [join [lsort -unique $::changed_cells] \n]
close $out
save_stage $eco_output
write_stage_summary
stage_end
