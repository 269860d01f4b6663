source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 3_pdn
open_stage [stage_database 2_floorplan] $macro_liberty
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins that the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6} straps [list $strap_m5 $strap_m6] {
  dict with straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# group table grid
# the memory's supply pins are M4 bars across its whole width, so denser M5 straps over it take them up
set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
  -halo $macro_halo -grid_over_boundary
dict with macro_strap_m5 {
  add_pdn_stripe -grid memory -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen
check_supplies_connected

save_stage 3_pdn
stage_end
