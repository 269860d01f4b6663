foreach lef $::env(NETSIM_LEFS) {
  read_lef $lef
}
foreach netlist $::env(NETSIM_NETLISTS) {
  read_verilog $netlist
}
set design $::env(NETSIM_DESIGN)
link_design -hier $design
set block [ord::get_db_block]
set output_dir $::env(NETSIM_OUTPUT)
set required_chains $::env(NETSIM_REQUIRED_CHAINS)

# names as OpenROAD keeps them: hierarchy split by /, special characters escaped
proc verilog_identifier {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc verilog_path {inst} {
  set parts [split [string map {\\/ \x01} [$inst getName]] /]
  return [join [lmap part $parts {verilog_identifier [string map {\x01 /} $part]}] .]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no output"
}

# chain elements reached from a net through buffers, inverters and scan-out gates: scan inputs, lockup latches
# and scan outputs
proc chain_loads {net} {
  set found {}
  set visited [dict create]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_name $inst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^DLL|^DHL} $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[output_iterm $inst] getNet] $inversions]
      } elseif {[regexp {^AND2} $master] && $pin eq "A" && [string match *scan_out_gate_* [plain_name $inst]]} {
        lappend queue [list [[output_iterm $inst] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[output_iterm $inst] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# one chain from its scan_in port to the scan_out port of the same index
proc trace_chain {index} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output_name "scan_out\[$index\]"
  if {$input eq "NULL"} {
    return [dict create status missing flops {} inversions 0 latches 0]
  }
  set net [$input getNet]
  set flops {}
  set seen [dict create]
  set inversions 0
  set latches 0
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
    if {[llength $loads] == 0} {
      set status [expr {[llength $flops] == 0 && $latches == 0 ? "unstitched" : "open after [llength $flops] flops"}]
      return [dict create status $status flops $flops inversions $inversions latches $latches]
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      return [dict create status "branches after [llength $flops] flops to $names" flops $flops \
        inversions $inversions latches $latches]
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set status [expr {[$object getName] eq $output_name ? "ok" : "ends at [$object getName]"}]
      return [dict create status $status flops $flops inversions $inversions latches $latches]
    }
    if {[dict exists $seen [$object getName]]} {
      return [dict create status "loops at [plain_name $object]" flops $flops inversions $inversions \
        latches $latches]
    }
    dict set seen [$object getName] 1
    set out [output_iterm $object]
    if {[[$out getMTerm] getName] eq "QN"} {
      incr inversions
    }
    if {$kind eq "flop"} {
      lappend flops $object
    } else {
      incr latches
    }
    set net [$out getNet]
  }
}

# chains
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count < $required_chains} {
  error "$design has $chain_count scan inputs, $required_chains chains required"
}

set report [open $output_dir/chains.rpt w]
set failures 0
set lengths {}
set inverts {}
set stitched {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [trace_chain $index]
  set status [dict get $chain status]
  set flops [dict get $chain flops]
  set parity [expr {[dict get $chain inversions] % 2}]
  puts $report "chain $index $status flops [llength $flops] inversions [dict get $chain inversions]\
    lockup_latches [dict get $chain latches]"
  foreach flop $flops {
    puts $report "  [plain_name $flop] [master_name $flop]"
  }
  if {$status eq "unstitched" && $index >= $required_chains} {
    utl::info FLW 1100 "chain $index is not stitched in this netlist"
  } elseif {$status ne "ok"} {
    utl::warn FLW 1101 "chain $index: $status"
    incr failures
  } else {
    utl::info FLW 1102 "chain $index: [llength $flops] flops, [dict get $chain latches] lockup latches,\
      [dict get $chain inversions] inversions"
  }
  lappend lengths [llength $flops]
  lappend inverts $parity
  lappend stitched [expr {$status eq "ok"}]
}
close $report
if {$failures > 0} {
  error "$failures chains of $design cannot be traced, see $output_dir/chains.rpt"
}

# the driver of an instance pin's net, or NULL
proc pin_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# With every chain required, every scan flop must be on one, but the spare flops of every level, which join no
# chain: each must have its data, scan input and scan enable on a tie-low.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [master_name $inst]]} {
    continue
  }
  if {[regexp {(^|[./])spare_[0-9]+_flop[0-9]+$} [plain_name $inst]]} {
    foreach pin {D SI SE} {
      set driver [pin_driver $inst $pin]
      if {$driver eq "NULL" || ![string match TIELO* [master_name $driver]]} {
        error "spare flop [plain_name $inst] has its $pin on no tie-low"
      }
    }
    incr spare_flops
    continue
  }
  incr scan_flops
}
set chained [::tcl::mathop::+ 0 {*}$lengths]
if {$required_chains == $chain_count && $scan_flops != $chained} {
  error "$design has $scan_flops scan flops, $chained of them on its chains"
}
utl::info FLW 1104 "$scan_flops scan flops, $chained on the chains; $spare_flops spare flops off the chains"

set file [open $output_dir/chains.svh w]
puts $file "localparam int CHAINS = $chain_count;"
puts $file "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
puts $file "localparam logic \[CHAINS-1:0\] CHAIN_INVERTS = $chain_count'b[join [lreverse $inverts] {}];"
puts $file "localparam logic \[CHAINS-1:0\] CHAIN_STITCHED = $chain_count'b[join [lreverse $stitched] {}];"
puts $file ""
puts $file "function automatic int chain_flops(int chain);"
puts $file "  case (chain)"
foreach length $lengths index [lsearch -all $lengths *] {
  puts $file "    $index: return $length;"
}
puts $file "    default: return 0;"
puts $file "  endcase"
puts $file "endfunction"
puts $file "localparam bit HAS_SCAN_CLOCK = [expr {[$block findBTerm scan_clk] ne "NULL"}];"
close $file

# the design's instance: ports named in NETSIM_CONNECT go to signals of the same name, other inputs are tied low
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  set width [expr {$bit + 1}]
  if {[dict exists $ports $name]} {
    set width [expr {max($width, [lindex [dict get $ports $name] 1])}]
  }
  dict set ports $name [list [$bterm getIoType] $width]
}
set connections {}
foreach name [lsort [dict keys $ports]] {
  lassign [dict get $ports $name] direction width
  if {$name in $::env(NETSIM_CONNECT)} {
    lappend connections "    .$name\($name\)"
  } elseif {$direction eq "INPUT"} {
    lappend connections "    .$name\([expr {max($width, 1)}]'b0\)"
  } else {
    lappend connections "    .$name\(\)"
  }
}
set file [open $output_dir/dut.svh w]
puts $file "  $design dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
close $file

# divider probes: the top's slot-phase counter and the gate output of every divider
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $found]
}

if {$::env(NETSIM_PROBES) ne ""} {
  set file [open $output_dir/probes.svh w]
  set slot_bits 0
  foreach inst [find_insts {u_slot_phase.phase*}] {
    if {![regexp {^(DFF|SDF)} [master_name $inst]] || ![regexp {phase\[(\d)\]} [plain_name $inst] -> bit]} {
      continue
    }
    set out [output_iterm $inst]
    set invert [expr {[[$out getMTerm] getName] eq "QN" ? "~" : ""}]
    puts $file "  assign slot_phase\[$bit\] = ${invert}dut.[verilog_path $inst].[[$out getMTerm] getName];"
    incr slot_bits
  }
  # the other slot-phase counters of the top, beside the scheduler and in each input, each compared with
  # u_slot_phase by the bench
  set copies [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_scheduler_phase|gen_input\[\d+\]\.u_phase)\.phase\[(\d)\]} [plain_name $inst] -> copy bit] && \
        [regexp {^(DFF|SDF)} [master_name $inst]]} {
      dict lappend copies $copy [list $bit $inst]
    }
  }
  set copy_names [lsort [dict keys $copies]]
  puts $file "  wire \[[expr {[llength $copy_names] - 1}]:0\]\[1:0\] slot_phase_copy;"
  puts $file "  localparam int SLOT_PHASE_COPIES = [llength $copy_names];"
  set index 0
  foreach copy $copy_names {
    if {[llength [dict get $copies $copy]] != 2} {
      error "slot-phase counter $copy has [llength [dict get $copies $copy]] flops, 2 expected"
    }
    foreach entry [dict get $copies $copy] {
      lassign $entry bit inst
      set out [output_iterm $inst]
      set invert [expr {[[$out getMTerm] getName] eq "QN" ? "~" : ""}]
      set pin dut.[verilog_path $inst].[[$out getMTerm] getName]
      puts $file "  assign slot_phase_copy\[$index\]\[$bit\] = $invert$pin;"
    }
    incr index
  }
  set gates [find_insts {u_cfg_divider.u_clock_gate.*}]
  if {$slot_bits != 2 || [llength $gates] != 1} {
    error "slot-phase register ($slot_bits bits) or clk_cfg gate ([llength $gates]) not found"
  }
  if {[llength $copy_names] != $::env(NETSIM_PHASE_COPIES)} {
    error "[llength $copy_names] other slot-phase counters found, $::env(NETSIM_PHASE_COPIES) expected"
  }
  puts $file "  assign cfg_clock = dut.[verilog_path [lindex $gates 0]].GCLK;"
  set partitions 0
  foreach inst [find_insts {u_port*/u_cell_divider.u_clock_gate.*}] {
    regexp {^u_port(\d+)/} [plain_name $inst] -> port
    puts $file "  assign cell_clock\[$port\] = dut.[verilog_path $inst].GCLK;"
    incr partitions
  }
  if {$partitions != $::env(NETSIM_PROBES)} {
    error "$partitions clk_cell gates found, $::env(NETSIM_PROBES) expected"
  }
  close $file
}

utl::info FLW 1103 "$design: $chain_count scan ports, [llength [lsearch -all $stitched 1]] chains traced"
