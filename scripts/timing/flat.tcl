set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../../flow/common/stage.tcl
source $script_dir/common.tcl

set mode [require_env TIMING_MODE]
set corner [require_env TIMING_CORNER]
set report_file [require_env TIMING_REPORT]
set path_count [require_env TIMING_PATHS]
file mkdir [file dirname $report_file]
set report_lines {}
set figure_prefix flat.
set details {}
report_line "flat mru_top $mode $corner"

# libraries at the corner, the memories of both levels
source $script_dir/../../flow/mru_port/settings.tcl
set port_macro_liberty $macro_liberty
set port_master $design_name
unset -nocomplain ::env(PORT_LIB)
source $script_dir/../../flow/mru_top/settings.tcl
if {[info commands suppress_message] ne ""} {
  source $kit_dir/liberty_suppressions.tcl
}
foreach file [concat [kit_liberty_files $corner] $port_macro_liberty $macro_liberty] {
  read_liberty [require_file $file]
}

# netlists, the partition as a module of the top
set top_netlist [require_file [require_env TIMING_TOP_NETLIST]]
set port_netlist [require_file [require_env TIMING_PORT_NETLIST]]
read_verilog $top_netlist
read_verilog $port_netlist
link_design $design_name
set partitions [get_cells -filter "ref_name == $port_master" *]
set port_instances "(?:[join [lmap partition $partitions {get_full_name $partition}] |])"
judge partition_instances [llength $partitions] == 4 instances
report_line "netlists $top_netlist and $port_netlist"

# parasitics, the partition's once for each instance
set top_spef [require_file [require_env TIMING_TOP_SPEF]]
set port_spef [require_file [require_env TIMING_PORT_SPEF]]
set spef_log [capture_report {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $port_spef
  }
}]
set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $spef_log]
if {[llength $problems]} {
  error "[llength $problems] warnings while reading the parasitics, first: [lindex $problems 0]"
}
report_line "parasitics $top_spef, and $port_spef for [llength $partitions] partitions"

# constraints after the parasitics, with the port budgets taken from the built tree
# every warning while reading is an error, except the bounds at the partitions' cell_rst_n pins, which the flat
# netlist cannot end a path on and the flat file replaces
set clock_tree_built 1
set sdc [require_file [require_env TIMING_SDC]]
set flat_sdc [require_file $script_dir/flat.sdc]
set sdc_log [capture_report {
  read_sdc $sdc
  read_sdc $flat_sdc
}]
set replaced 0
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_log] {
  if {[regexp "'$port_instances/cell_rst_n' is not a valid endpoint" $line]} {
    incr replaced
    continue
  }
  error "warning while reading $sdc: $line"
}
set_propagated_clock [all_clocks]
report_line "constraints $sdc and $flat_sdc, clocks propagated, $replaced bounds at partition pins replaced"

# clock arrivals at the registers of every level, ahead of the searches through the boundary, after which
# OpenSTA searches every arrival again
lassign [register_clock_arrivals {}] arrivals unclocked
# a plain OpenSTA session passes no clock through a clock gate held open by its test enable, so in shift mode the
# registers behind the gates are listed and not judged
if {$mode eq "shift"} {
  inform unclocked_register_clock_pins_${mode}_$corner [llength $unclocked] pins
} else {
  judge unclocked_register_clock_pins_${mode}_$corner [llength $unclocked] == 0 pins
}
foreach name [lrange $unclocked 0 19] {
  lappend details "unclocked $name"
}
set source [expr {$mode eq "shift" ? "scan_clk" : $clock_port}]
set port_time [port_clock_arrival $source $source]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set sinks [clock_sinks $arrivals {cell macro} $clock]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [extreme $sinks max] late_pin late
  lassign [extreme $sinks min] early_pin early
  inform insertion_${clock}_${mode}_$corner [expr {$late - $port_time}]
  inform skew_${clock}_${mode}_$corner [expr {$late - $early}]
  lappend details [format "%s: %d registers, %.1f ps at %s to %.1f ps at %s from the pin" $clock \
    [expr {[llength $sinks] / 2}] [expr {$early - $port_time}] $early_pin [expr {$late - $port_time}] $late_pin]
}

# worst slack and violating endpoints
foreach {delay check} {max setup min hold} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    incr failures
    report_line "FAIL ${figure_prefix}${check}_slack_${mode}_$corner: no constrained path"
    continue
  }
  judge ${check}_slack_${mode}_$corner [get_property [lindex $worst 0] slack] >= 0
  judge ${check}_violations_${mode}_$corner [sta::endpoint_violation_count $delay] == 0 endpoints
  set text [capture_report {report_tns -digits 1}]
  lappend details [string trim $text]
  # the violating endpoints themselves, at most 20, and the worst path in full
  set violating [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -slack_max 0]
  if {[llength $violating]} {
    lappend details "" "worst $check endpoints under 0 ps"
    foreach path $violating {
      lappend details [format "  %.1f ps from %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set text [capture_report {
      report_checks -path_delay $delay -to [get_property [lindex $violating 0] endpoint] -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1
    }]
    lappend details [string trim $text]
  }
}

# paths through the partition boundary
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {![sta::is_clock $pin]} {
      lappend boundary $pin
    }
  }
}
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    incr failures
    report_line "FAIL ${figure_prefix}boundary_${check}_${mode}_$corner: no path through a partition pin"
    continue
  }
  inform boundary_${check}_slack_${mode}_$corner [get_property [lindex $paths 0] slack]
  lappend details "" "worst $check paths through a partition pin"
  foreach path $paths {
    lappend details [format "  %.1f ps from %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set text [capture_report {
    report_checks -through $boundary -path_delay $delay -group_path_count 3 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
  }]
  lappend details [string trim $text]
}

report_line "flat $mode $corner: [expr {$failures ? "FAIL, $failures missed" : "PASS"}]"
write_report $report_file [join $details \n]
exit [expr {$failures > 0}]
