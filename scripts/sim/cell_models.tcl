set output $::env(NETSIM_CELL_MODELS)

# functions from the Liberty views
# a cell without a function, such as a clock gate, is dropped here and modelled below
foreach liberty $::env(NETSIM_LIBERTY) {
  yosys read_liberty -ignore_miss_func $liberty
}
yosys write_verilog -noattr $output.liberty

set modelled [dict create]
set file [open $output.liberty r]
while {[gets $file line] >= 0} {
  if {[regexp {^module ([A-Za-z0-9_]+)\(} $line -> name]} {
    dict set modelled $name 1
  }
}
close $file

# every other cell of the libraries' LEF
proc lef_macros {lef} {
  set macros [dict create]
  set file [open $lef r]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      dict set macros $macro {}
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set macros $macro $pin signal
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      dict set macros $macro $pin supply
    } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*\$" $line]} {
      set macro ""
      set pin ""
    }
  }
  close $file
  return $macros
}

set extra [open $output.extra w]
foreach lef $::env(NETSIM_CELL_LEFS) {
  dict for {macro pins} [lef_macros $lef] {
    if {[dict exists $modelled $macro]} {
      continue
    }
    set signals [dict keys [dict filter $pins value signal]]
    if {[regexp {^ICG} $macro] && [lsort $signals] eq {CLK ENA GCLK SE}} {
      puts $extra "module $macro (input CLK, input ENA, input SE, output GCLK);"
      puts $extra "  netsim_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
      puts $extra "endmodule"
    } elseif {[llength $signals] == 0} {
      puts $extra "module $macro ();"
      puts $extra "endmodule"
    } else {
      error "$macro has signal pins $signals but no model"
    }
    dict set modelled $macro 1
  }
}
close $extra

set file [open $output w]
foreach part [list $output.liberty $::env(NETSIM_CLOCK_GATE_MODEL) $output.extra] {
  set source [open $part r]
  puts -nonewline $file [read $source]
  close $source
}
close $file
file delete $output.liberty $output.extra
yosys log "wrote [dict size $modelled] cell models to $output"
