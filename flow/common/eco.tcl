source [file join [file dirname [info script]] level.tcl]

# One ECO round on the routed database: one mode and one corner a session, as sign-off reads them, since a
# second mode or corner in the same session mixes the divided clocks' latencies. The round removes the fillers,
# opens the global route incrementally, makes its edits, legalizes only the new and changed cells, strips the
# wires of every net whose pins changed or moved, and routes those nets globally. Until the last round a
# changed net carries no wire parasitics; the others keep theirs, so that a later round times them as routed.
# The last round either routes the changed nets in detail into the routed database ('patch', the chain's), or
# ('reroute') removes every signal and clock wire and routes every net in detail again along the kept global
# route, or ('route') removes every wire, routes globally and in detail from scratch and puts the fillers
# back (its fresh global route of port-r1's changed database overflowed on 404 edges). The changed cells pass
# from round to round in OUTPUT.changed_cells beside the database.
#   ECO_INPUT, ECO_OUTPUT  stage names of the databases read and written
#   ECO_MODE, ECO_SDC      the sign-off mode and its constraints
#   ECO_CORNER             SS or FF
#   ECO_ACTIONS            any of: ports (a buffer at each port that meets logic), design (slew, capacitance and
#                          fanout), setup, hold, and last one of patch (the changed nets are routed in detail
#                          into the routed database), reroute (every net is routed in detail again along the
#                          global route) or route (every net is routed globally and in detail again)

# a buffer, delay cell or inverter stands between a port and the logic
proc is_buffer_master {name} {
  return [regexp {^(BUF|HB|INV)} $name]
}

# every signal port other than the clock port gets a buffer where its net meets a cell that is not one
proc eco_buffer_bare_ports {clock_port buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "no master $buffer_master"
  }
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master isBlock] || [is_buffer_master [$load_master getName]]} {
        continue
      }
      if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || \
          ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend bare [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $bare] == 0} {
      continue
    }
    # the buffer is made and wired by the database: the resizer's insert_buffer stops in its legalizer here
    incr inserted
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $master port_buffer_$inserted]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    # the port keeps its net, and the cells that were on it move to the buffer's other side
    set inner [odb::dbNet_create $block port_buffer_${inserted}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    utl::info FLW 970 "port [$bterm getName] met [join $bare {, }]: port_buffer_$inserted inserted"
  }
  utl::info FLW 971 "$inserted port buffers inserted"
}

# Nets that still break the slew or capacitance limit after repair_design get one buffer beside their driver,
# which then drives the buffer's input alone. In an ECO round repair_design sizes its buffering without wire
# estimates (EST-0027), and in run port-r10 it left the scan hop net of a x1 scan flop, whose master is kept,
# at 0.325 ns of slew at SS (u_egress0.staging[1][122] to staging[1][17]/SI and two gates), 4 pins over the
# limit at sign-off. A net that a port drives is left to the port buffers. The names start with a letter, since
# write_verilog does not escape a name that starts with the round's number.
proc eco_buffer_slow_drivers {buffer_master round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "no master $buffer_master"
  }
  set report [stage_report after_repair_design.electrical.rpt]
  tee -file $report -quiet {report_check_types -max_slew -max_capacitance -violators}
  set text [exec cat $report]
  set violations [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text]
  if {[llength $violations] / 2 != [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]} {
    error "unparsed violation lines in $report"
  }
  set nets [dict create]
  foreach {line name} $violations {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::info FLW 986 "$name is over its limit after repair_design and is a port: left to the port buffers"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set inserted 0
  dict for {name net} $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::info FLW 986 "net $name is over its limit after repair_design and a port drives it: left to the port buffers"
      continue
    }
    incr inserted
    set buffer [odb::dbInst_create $block $master slow_driver_buffer_${round}_$inserted]
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block slow_driver_net_${round}_$inserted]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    utl::info FLW 987 "net $name of [[$driver getInst] getName]/[[$driver getMTerm] getName]: slow_driver_buffer_${round}_$inserted inserted"
  }
  utl::info FLW 988 "$inserted buffers inserted beside drivers that repair_design left over a limit"
}

proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# nets whose pins changed and every net of a cell that is new, resized or moved; the cells go to changed_cells
proc changed_nets {states_before connections_before} {
  set block [ord::get_db_block]
  set names [dict create]
  dict for {name pins} [net_connections] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
      dict set names $name 1
    }
  }
  dict for {name state} [instance_states] {
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq $state} {
      continue
    }
    lappend ::changed_cells $name
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set names [$net getName] 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# only the cells that the round added or resized move in legalization
proc legalize_changed_cells {states_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states_before $name] && \
        [lindex [dict get $states_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc report_round {label corner} {
  report_corner_timing $corner
  file rename -force [stage_report corner_timing.txt] [stage_report $label.corner_timing.txt]
  tee -file [stage_report $label.electrical.rpt] -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set lines [llength [regexp -all -inline -line {\(VIOLATED\)} [exec cat [stage_report $label.electrical.rpt]]]]
  utl::info FLW 972 "$label: [string map {\n "; "} [exec cat [stage_report $label.corner_timing.txt]]]; $lines electrical violations"
}

# removes the wires of every signal and clock net and returns how many nets had wires
proc remove_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

set eco_input [require_env ECO_INPUT]
set eco_output [require_env ECO_OUTPUT]
set eco_mode [require_env ECO_MODE]
set eco_corner [require_env ECO_CORNER]
set eco_actions [require_env ECO_ACTIONS]
foreach action $eco_actions {
  if {$action ni {ports design setup hold patch reroute route}} {
    error "unknown ECO action $action"
  }
}
set routing_actions 0
foreach action {patch reroute route} {
  if {$action in $eco_actions} {
    incr routing_actions
  }
}
if {$routing_actions > 1} {
  error "ECO actions patch, reroute and route exclude each other"
}

stage_begin $eco_output
set database [stage_database $eco_input]
if {![file exists $database]} {
  error "input database $database does not exist"
}
read_db $database
read_mode_libraries $eco_corner
# Registers and clock gates keep their masters: a resized register moves its clock pin, and the wires of its
# clock leaf net would go with it, so that the rounds time the leaf without wires and the router rebuilds part of
# the signed tree. Resizing 39 x1 scan flops in the partition's first round (run port-r4) gave 213 hold misses in
# the shift round and 975 delay cells, whose routing did not converge. Their nets are buffered instead.
set sequential_masters [get_lib_cells -quiet {*/*DFF* */*SDF* */*DHL* */*DLL* */*ICG*}]
if {[llength $sequential_masters] == 0} {
  error "no register masters found to keep"
}
set_dont_use $sequential_masters
set_wire_parasitics
set_level_routing_layers
utl::info FLW 973 "ECO round $eco_output: mode $eco_mode, corner $eco_corner, actions $eco_actions"

# Timing from the parasitics extracted from the routed wires: the global route's estimate read the partition's
# worst setup path 120 ps better than sign-off. The nets that the round itself makes carry no wire parasitics
# within it (the resizer refuses to estimate over read parasitics, EST-0104), and the margins cover them.
# The extraction runs in a session of its own: in this one it would drop the router's patches from the wires
# that the round saves, and the patch routing then met over 500,000 violations in the partition (minimum area
# where each patch had been). The same session estimates every net from the placement; this round reads those
# estimates first and the extracted nets over them, so that a net that an earlier round left without wires is
# timed with an estimated wire rather than none. Without them the partition's shift round saw 177 hold misses
# (-19.1 ps) behind the first round's buffers and added 890 delay cells; with them it saw none (run port-r5).
set spef [stage_report input.spef]
set estimate_spef [stage_report estimate.spef]
set extract_script [stage_report extract.tcl]
set out [open $extract_script w]
puts $out [list source [file join [file dirname [info script]] level.tcl]]
puts $out [list stage_begin ${eco_output}_extract]
puts $out [list read_db $database]
puts $out [list read_mode_libraries $eco_corner]
puts $out "set_wire_parasitics\nset_level_routing_layers"
puts $out [list estimate_parasitics -placement -spef_file $estimate_spef]
puts $out [list define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules]
puts $out [list extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules]
puts $out [list write_spef $spef]
close $out
file delete -force $spef $estimate_spef
if {[catch {exec openroad -no_init -no_splash -threads 4 -exit $extract_script > [stage_report extract.log] 2>@1} message]} {
  error "extraction of $database failed: $message (see [stage_report extract.log])"
}
foreach file [list $estimate_spef $spef] {
  if {![file exists $file]} {
    error "the extraction session of $database wrote no $file"
  }
}
remove_fillers
# The changed nets' global route ignores capacity: the incremental router counts the routed wires of every other
# net as used capacity, so that in the top's strip, whose upper layers the routing fills, it took 57 of the
# first round's changed nets more than 15 um outside their pins' box, 30 of them by 50 to 107 um, on M2 and M3
# through the gaps between the partitions and along the die's south edge (release run full-ce8cae4:
# net17977, 66 um between its pins, routed to 75.8 fF and 1.57 ns of slew, 281.8 ps of setup). With
# -infinite_cap the same round's nets follow their pins' box as the first global route's do (6 over 15 um,
# none over 25.6 um; run top-grt1), and the detailed router fits them in.
global_route -start_incremental -infinite_cap
read_spef $estimate_spef
read_spef $spef
# the constraints come after the parasitics, as at sign-off: their port budgets count from the clocks' mean
# arrivals, which the wires move
set ::clock_tree_built 1
read_constraints_strictly [require_env ECO_SDC]
report_round before $eco_corner

# cells that earlier rounds changed
set carried [file rootname $database].changed_cells
set ::changed_cells [expr {[file exists $carried] ? [split [string trim [exec cat $carried]] \n] : {}}]
set carried_count [llength $::changed_cells]
set states_before [instance_states]
set connections_before [net_connections]
set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
foreach action $eco_actions {
  switch $action {
    ports {
      eco_buffer_bare_ports $clock_port BUFx2_ASAP7_75t_$flavour
    }
    design {
      # the delay cells may change master here (keeping them stops the buffering of a net that one of them loads,
      # RSZ-3006); the hold rounds that follow restore what that takes from hold
      # the mode's constant ports (scan_mode, scan_en) are released for the repair, which leaves a net under a
      # constant alone: in run port-r9c the scan_mode port buffer's net kept 0.366 ns at the scan_out gates;
      # released, the net is repaired (run port-r10)
      set constants [regexp -all -inline {set_case_analysis\s+([01])\s+\[get_ports\s+([^\]\s]+)\s*\]} \
        [exec cat [require_env ECO_SDC]]]
      foreach {line value port} $constants {
        unset_case_analysis [get_ports $port]
      }
      utl::info FLW 984 "[expr {[llength $constants] / 3}] constant ports released for the electrical repair"
      repair_design -slew_margin $slew_margin -cap_margin $slew_margin
      eco_buffer_slow_drivers BUFx4f_ASAP7_75t_$flavour $eco_output
      foreach {line value port} $constants {
        set_case_analysis $value [get_ports $port]
      }
    }
    setup {
      unset_dont_use [require_env SETUP_REPAIR_CELLS]
      set_dont_use $sequential_masters
      repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
      set_dont_use [require_env SETUP_REPAIR_CELLS]
    }
    hold {
      repair_hold $hold_margin
    }
  }
}
legalize_changed_cells $states_before
set nets [changed_nets $states_before $connections_before]
set ::changed_cells [lsort -unique $::changed_cells]
utl::info FLW 974 "[llength $nets] nets changed in the round; [llength $::changed_cells] cells changed in this and earlier rounds ($carried_count before)"
set destroyed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 976 "wires of $destroyed nets removed for routing"
set out [open [stage_database $eco_output].changed_cells.tmp w]
puts $out [join $::changed_cells \n]
close $out
global_route -end_incremental -congestion_report_file [stage_report congestion.rpt]
report_round after $eco_corner

if {"patch" in $eco_actions} {
  # the changed nets of every round are routed in detail into the routed database; the others keep their wires
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted == 0} {
    # nothing to route: the router's first pass alone takes a quarter of an hour on the partition
    place_fillers
    global_connect
    check_supplies_connected 0
    check_placement_legal
    utl::info FLW 975 "no net without wires: no patch routing"
  } else {
    utl::info FLW 978 "ECO patch routing of $unrouted nets without wires leaves [route_in_detail] violations"
  }
} elseif {"reroute" in $eco_actions} {
  # every signal and clock net is routed again in detail along the global route's guides, which the routed
  # database keeps and the incremental global route above brought up to date for the changed nets
  utl::info FLW 982 "wires of all [remove_signal_wires] routed nets removed, their global route's guides kept"
  utl::info FLW 983 "ECO detailed routing of every net leaves [route_in_detail] violations"
} elseif {"route" in $eco_actions} {
  utl::info FLW 979 "wires of all [remove_signal_wires] routed nets removed"
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.18
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file [stage_report congestion_full.rpt] -verbose
  utl::info FLW 977 "ECO routing leaves [route_in_detail] violations"
}
# without patch or route, the changed nets stay without wires until the last round routes them
file rename -force [stage_database $eco_output].changed_cells.tmp [file rootname [stage_database $eco_output]].changed_cells
save_stage $eco_output
write_stage_summary
stage_end
