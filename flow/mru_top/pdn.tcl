source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source [file join [file dirname [info script]] settings.tcl]

stage_begin 3_pdn
open_stage [stage_database 2_floorplan] $macro_liberty

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 and M7 straps are shifted so that a pair of each runs through the clock column, whose short rows
# beside the clock pin reach the grid no other way.
set block [ord::get_db_block]
set mux [[lindex [[[$block findBTerm $clock_port] getNet] getITerms] 0] getInst]
set column_middle [microns [expr {([[$mux getBBox] xMin] + [[$mux getBBox] xMax]) / 2}]]
set core_x0 [microns [[$block getCoreArea] xMin]]
foreach name {strap_m5 strap_m7} {
  dict with $name {
    set offset [expr {fmod($column_middle - $core_x0 - $width - $spacing / 2.0, $pitch)}]
  }
}
utl::info FLW 300 [format "clock column at x %.3f: M5 straps offset %.3f, M7 straps offset %.3f" $column_middle \
  [dict get $strap_m5 offset] [dict get $strap_m7 offset]]

# standard cell grid
# rails on M1 and M2, straps on M5 and M6, and M7 straps over the whole die that are the top's supply pins;
# the M6 to M7 vias get a cut pitch, since pdngen's default arrays break the V6 spacing
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6} straps [list $strap_m5 $strap_m6] {
  dict with straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
dict with strap_m7 {
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $port_master_name -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m7_cut_pitch

# memories: their supply pins are M4 bars across the whole width, taken up by denser M5 and M6 straps, then M7
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [list $bank_master_name $store_master_name] \
  -halo $macro_grid_halo -grid_over_boundary
dict with macro_strap_m5 {
  add_pdn_stripe -grid memory -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with macro_strap_m6 {
  add_pdn_stripe -grid memory -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen
check_supplies_connected

save_stage 3_pdn
stage_end
