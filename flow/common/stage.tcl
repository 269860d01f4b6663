set flow_common_dir [file normalize [file dirname [info script]]]
set kit_dir $::env(FLOW_HOME)/platforms/asap7

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc stage_begin {name} {
  set ::stage_name $name
  set ::stage_start [clock milliseconds]
  set ::build_dir [require_env BUILD_DIR]
  file mkdir $::build_dir/reports
  utl::info FLW 900 "stage $name started"
}

proc stage_end {} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  utl::info FLW 901 [format "stage %s finished in %.1f s" $::stage_name $seconds]
}

proc stage_database {name} {
  return $::build_dir/$name.odb
}

proc stage_report {name} {
  return $::build_dir/reports/$::stage_name.$name
}

# liberty of the slow corner for every threshold flavour in use
proc kit_liberty_files {corner} {
  set files {}
  foreach flavour [require_env ASAP7_USE_VT] {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  return $files
}

proc read_libraries {macro_liberty} {
  source $::kit_dir/liberty_suppressions.tcl
  foreach file [concat [kit_liberty_files SS] $macro_liberty] {
    read_liberty $file
  }
  set_dont_use [require_env DONT_USE_CELLS]
}

proc read_lefs {macro_lefs} {
  read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour [require_env ASAP7_USE_VT] {
    set tag [string map {VT ""} $flavour]
    read_lef $::kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc open_stage {database macro_liberty} {
  if {![file exists $database]} {
    error "input database $database does not exist"
  }
  read_db $database
  read_libraries $macro_liberty
}

proc save_stage {name} {
  write_db [stage_database $name]
  utl::info FLW 902 "wrote [stage_database $name]"
}

# every warning while reading the constraints is an error, so that a name that matches nothing fails the run
proc read_constraints_strictly {sdc_file} {
  if {![file exists $sdc_file]} {
    error "constraints file $sdc_file does not exist"
  }
  tee -variable log [list read_sdc $sdc_file]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
  if {[llength $problems] > 0} {
    error "[llength $problems] warnings while reading $sdc_file, first: [lindex $problems 0]"
  }
}

# kit wire model, with clock nets at the M5 figures rather than the platform's 51 ohm/um
proc set_wire_parasitics {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc instance_count_by_class {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      dict incr counts tap
    } else {
      dict incr counts cell
    }
  }
  return $counts
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# share of standard cells by threshold flavour, from the kit's master-name suffix
proc flavour_shares {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set shares {}
  dict for {flavour count} $counts {
    lappend shares $flavour [format %.1f [expr {100.0 * $count / $total}]]
  }
  return $shares
}

proc write_stage_summary {} {
  set file [open [stage_report summary.txt] w]
  dict for {class count} [instance_count_by_class] {
    puts $file "instances_$class $count"
  }
  puts $file [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
  foreach {flavour share} [flavour_shares] {
    puts $file "flavour_pct_$flavour $share"
  }
  close $file
  utl::info FLW 903 "summary: [string map {\n "; "} [exec cat [stage_report summary.txt]]]"
}
