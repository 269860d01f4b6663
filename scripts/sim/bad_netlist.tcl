set defect $::env(NETSIM_DEFECT)
set design $::env(NETSIM_DESIGN)
set output $::env(NETSIM_BAD_NETLIST)

foreach model $::env(NETSIM_MODELS) {
  yosys read_verilog -sv -lib $model
}
foreach netlist $::env(NETSIM_BLACK_BOXES) {
  yosys read_verilog -lib $netlist
}
yosys read_verilog $::env(NETSIM_NETLIST)
yosys hierarchy -top $design

proc selected {pattern} {
  set file_name $::env(NETSIM_BAD_NETLIST).selection
  yosys select -write $file_name {*}$pattern
  set file [open $file_name r]
  set names {}
  foreach line [split [string trim [read $file]] \n] {
    lappend names [lindex [split $line /] end]
  }
  close $file
  file delete $file_name
  return $names
}

# the middle flop of a chain in the tracer's report
proc middle_flop {report chain} {
  set file [open $report r]
  set flops {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
      set inside [expr {$index == $chain}]
    } elseif {$inside} {
      lappend flops [lindex $line 0]
    }
  }
  close $file
  if {[llength $flops] < 3} {
    error "chain $chain has [llength $flops] flops in $report"
  }
  return [lindex $flops [expr {[llength $flops] / 2}]]
}

switch $defect {
  cut {
    # the chain is cut at the scan input of one flop
    set flop [middle_flop $::env(NETSIM_CHAIN_REPORT) $::env(NETSIM_CHAIN)]
    yosys connect -port $flop SI 1'b0
  }
  enable {
    # one flop loses its scan enable, so it captures its functional input during the shift
    set flop [middle_flop $::env(NETSIM_CHAIN_REPORT) $::env(NETSIM_CHAIN)]
    yosys connect -port $flop SE 1'b0
  }
  pin_stage {
    # the pin stage of the divider-reset pipeline becomes the only flop of chain 16
    set flops [selected {c:u_div_reset.pin_stage*}]
    set outputs [selected {c:u_div_reset.pin_stage* %x:+[QN] c:u_div_reset.pin_stage* %d}]
    if {[llength $flops] != 1 || [llength $outputs] != 1} {
      error "pin stage ($flops) or its output ($outputs) not found"
    }
    set flop [lindex $flops 0]
    set chain $::env(NETSIM_CHAIN)
    yosys chtype -set SDFHx1_ASAP7_75t_L {c:u_div_reset.pin_stage*}
    yosys connect -port $flop SE scan_en
    yosys connect -port $flop SI "scan_in\[$chain\]"
    yosys connect -set "scan_out\[$chain\]" [lindex $outputs 0]
  }
  phase_copy {
    # bit 0 of input 3's slot-phase counter takes a constant, so that counter stops in step with the others
    set flops [selected {c:gen_input?3?.u_phase.phase?0?*}]
    if {[llength $flops] != 1} {
      error "bit 0 of input 3's slot-phase counter ($flops) not found"
    }
    set flop [lindex $flops 0]
    yosys connect -port $flop D 1'b0
  }
  default {
    error "unknown defect $defect"
  }
}
yosys log "netsim: $defect at $flop"
yosys write_verilog -noattr $output
