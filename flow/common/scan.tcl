proc is_register_master {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_scan_flop_master {master} {
  return [regexp {^SDFHx\d_ASAP7_75t_} [$master getName]]
}

proc unescaped {name} {
  return [string map {\\ ""} $name]
}

# slang names each module body after its instance path (module$top.path), and yosys flattens cells to path.name
proc module_instance_prefixes {rtlil_file top modules} {
  set prefixes {}
  set file [open $rtlil_file r]
  while {[gets $file line] >= 0} {
    if {![regexp {^module \\([^$ ]+)\$([^ ]+)$} $line -> module path]} {
      continue
    }
    if {$module in $modules && [string match "$top.*" $path]} {
      lappend prefixes [string range $path [string length "$top."] end].
    }
  }
  close $file
  return $prefixes
}

proc instances_under {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [unescaped [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# registers whose content reaches the given pins through logic and registers, up to the ports
proc register_fanin_cone {pins limit} {
  set cone [dict create]
  set visited [dict create]
  set queue $pins
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[is_register_master [$inst getMaster]]} {
      dict set cone [$inst getName] $inst
      if {[dict size $cone] > $limit} {
        error "the fan-in cone holds more than $limit registers"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} {
        lappend queue $iterm
      }
    }
  }
  return [dict values $cone]
}

# registers that stay off the chains: those in the listed modules, and every register that feeds a divider's
# gate enable, since chain data left there would start a divided clock out of phase
proc scan_excluded_registers {rtlil_file top modules} {
  set prefixes [module_instance_prefixes $rtlil_file $top $modules]
  if {[llength $prefixes] == 0} {
    error "no instance of $modules found in $rtlil_file"
  }
  set excluded [dict create]
  set gate_enables {}
  foreach inst [instances_under $prefixes] {
    if {[is_register_master [$inst getMaster]]} {
      dict set excluded [$inst getName] $inst
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_enables [$inst findITerm ENA]
    }
  }
  foreach inst [register_fanin_cone $gate_enables 64] {
    dict set excluded [$inst getName] $inst
  }
  return $excluded
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# DFFHQNx<n> becomes SDFHx<n> of the same flavour under the same name; both give QN = !D, so no output changes
proc swap_to_scan_flops {excluded scan_enable_net scan_input_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
      continue
    }
    if {[dict exists $excluded [$inst getName]]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive}_$suffix for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        connect_pin $scan_inst $pin $net
      }
    }
    connect_pin $scan_inst SE $scan_enable_net
    connect_pin $scan_inst SI $scan_input_net
    incr swapped
  }
  return $swapped
}

# clock source of a register: the port or gate output reached back through buffers and inverters
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no driver"
    }
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# chains per clock branch, at least one each, chosen so that the chains differ least in length and then so
# that the longest is shortest
proc chains_per_branch {counts chain_count} {
  set branches [dict keys $counts]
  if {[llength $branches] > $chain_count} {
    error "[llength $branches] clock branches for $chain_count chains"
  }
  set best ""
  foreach shares [chain_splits [llength $branches] $chain_count] {
    set lengths {}
    foreach branch $branches share $shares {
      set count [dict get $counts $branch]
      lappend lengths [expr {($count + $share - 1) / $share}] [expr {$count / $share}]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set score [list [expr {$longest - [tcl::mathfunc::min {*}$lengths]}] $longest]
    if {$best eq "" || [lindex $score 0] < [lindex $best_score 0]
        || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
      set best $shares
      set best_score $score
    }
  }
  set result [dict create]
  foreach branch $branches share $best {
    dict set result $branch $share
  }
  return $result
}

# every way to give parts chains to that many branches, one at least each
proc chain_splits {parts total} {
  if {$parts == 1} {
    return [list [list $total]]
  }
  set splits {}
  for {set first 1} {$first <= $total - $parts + 1} {incr first} {
    foreach rest [chain_splits [expr {$parts - 1}] [expr {$total - $first}]] {
      lappend splits [concat $first $rest]
    }
  }
  return $splits
}

# registers in a serpentine over horizontal bands, north to south
proc serpentine_order {insts band_height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# links the registers of each chain QN to SI, with a lockup latch on the launching clock wherever a chain
# changes clock branch, and drives each scan_out port through its own buffer
proc stitch_scan_chains {chains scan_inputs scan_outputs lockup_master gate_master report} {
  set block [ord::get_db_block]
  set file [open $report w]
  set latches 0
  set index 0
  set old_nets [dict create]
  set scan_mode_net [[$block findBTerm scan_mode] getNet]
  if {$scan_mode_net eq "NULL"} {
    error "scan_mode has no net"
  }
  foreach chain $chains {
    set previous_net [[$block findBTerm [lindex $scan_inputs $index]] getNet]
    set previous ""
    puts $file "chain $index [lindex $scan_inputs $index] [lindex $scan_outputs $index] [llength $chain]"
    foreach inst $chain {
      if {$previous ne "" && [clock_branch $previous] ne [clock_branch $inst]} {
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$index\_$latches]
        set latch_net [odb::dbNet_create $block scan_lockup_net_$index\_$latches]
        connect_pin $latch D $previous_net
        connect_pin $latch CLK [[$previous findITerm CLK] getNet]
        connect_pin $latch Q $latch_net
        place_beside $latch $inst
        puts $file "  lockup [$latch getName]"
        set previous_net $latch_net
        incr latches
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        dict set old_nets [[$si getNet] getName] 1
      }
      $si disconnect
      $si connect $previous_net
      puts $file "  [unescaped [$inst getName]]"
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block scan_unloaded_[$inst getId]]
        connect_pin $inst QN $previous_net
      }
      set previous $inst
    }
    set output [$block findBTerm [lindex $scan_outputs $index]]
    set old_net [$output getNet]
    set output_net [odb::dbNet_create $block scan_chain_out_$index]
    $output connect $output_net
    # the RTL ties scan_out low, so outside scan mode the last flop, which has no reset, is gated off the port
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    connect_pin $gate A $previous_net
    connect_pin $gate B $scan_mode_net
    connect_pin $gate Y $output_net
    place_beside $gate $previous
    if {$old_net ne "NULL"} {
      set old_name [$old_net getName]
      remove_dead_drivers $old_net
      dict unset old_nets $old_name
    }
    incr index
  }
  foreach name [dict keys $old_nets] {
    remove_dead_drivers [$block findNet $name]
  }
  close $file
  return $latches
}

# tie cells and their nets left without a load
proc remove_dead_drivers {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# loads split by recursive bisection along the longer side until each group has at most max_loads
proc split_by_location {loads max_loads} {
  if {[llength $loads] <= $max_loads} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_by_location [lrange $sorted $half end] $max_loads]]
}

# buffer tree for a high-fanout net from the placement: each buffer drives at most max_loads pins or buffers
# and stands at the centre of what it drives
proc build_fanout_tree {net max_loads buffer_master prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set buffers 0
  while {[llength $loads] > $max_loads} {
    set next {}
    foreach group [split_by_location $loads $max_loads] {
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$buffers]
      set group_net [odb::dbNet_create $block ${prefix}_net_$buffers]
      incr buffers
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $group_net
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $group_net
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
  return $buffers
}

# chains of about equal length by clock branch, ordered north to south, from the given scan port number on
proc stitch_by_clock_branch {chain_count first_port lockup_latch_master} {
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
  while {[dict size $branches] > $chain_count} {
    set smallest [lsort -command {apply {{a b} {
        upvar branches branches
        expr {[llength [dict get $branches $a]] - [llength [dict get $branches $b]]}}}} [dict keys $branches]]
    lassign $smallest first second
    dict set branches "$first+$second" [concat [dict get $branches $first] [dict get $branches $second]]
    dict unset branches $first
    dict unset branches $second
  }
  set counts [dict map {branch insts} $branches {llength $insts}]
  set shares [chains_per_branch $counts $chain_count]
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
  if {[llength $chains] > $chain_count} {
    error "[llength $chains] chains for $chain_count scan ports"
  }

  set scan_inputs {}
  set scan_outputs {}
  for {set i $first_port} {$i < $first_port + $chain_count} {incr i} {
    lappend scan_inputs "scan_in\[$i\]"
    lappend scan_outputs "scan_out\[$i\]"
  }
  set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
  set db [ord::get_db]
  set latches [stitch_scan_chains $chains $scan_inputs $scan_outputs \
    [$db findMaster ${lockup_latch_master}_ASAP7_75t_$flavour] [$db findMaster AND2x2_ASAP7_75t_$flavour] \
    [stage_report chains.txt]]
  utl::info FLW 601 "[llength $chains] chains of [lmap c $chains {llength $c}] flops, $latches lockup latches"

  # scan enable tree
  # repair_design strings the enable's 3,000 loads into one long chain of buffers, so the enable gets a tree
  # built from the placement instead
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set buffers [build_fanout_tree $scan_enable_net 16 [$db findMaster BUFx4f_ASAP7_75t_$flavour] scan_enable]
  utl::info FLW 602 "scan enable tree of $buffers buffers"
}
