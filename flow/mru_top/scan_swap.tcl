source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/scan.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 4_scan
open_stage [stage_database 3_pdn] $macro_liberty
set block [ord::get_db_block]

# registers kept off the chains: reset synchronizers, divider counters, slot phase, divider-reset pipeline
set excluded [scan_excluded_registers [require_env SYNTH_RESULTS]/1_1_yosys_canonicalize.rtlil \
  $design_name $scan_excluded_modules]
set file [open [stage_report excluded.txt] w]
foreach name [lsort [dict keys $excluded]] {
  puts $file "[unescaped $name] [[[dict get $excluded $name] getMaster] getName]"
}
close $file
utl::info FLW 400 "[dict size $excluded] registers stay off the chains, listed in [stage_report excluded.txt]"

# the scan inputs are tied low until the chains are stitched
set scan_enable_net [[$block findBTerm scan_en] getNet]
set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$flavour] scan_input_tie]
set tie_net [odb::dbNet_create $block scan_input_tie]
connect_pin $tie L $tie_net
set swapped [swap_to_scan_flops $excluded $scan_enable_net $tie_net]
utl::info FLW 401 "$swapped flops swapped to scan flops"

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![dict exists $excluded [$inst getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) is neither a scan flop nor excluded"
  }
}

global_connect
check_supplies_connected 0

save_stage 4_scan
write_stage_summary
stage_end
