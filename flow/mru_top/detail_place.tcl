source [file join [file dirname [info script]] .. common stage.tcl]
source $flow_common_dir/pins.tcl
source $flow_common_dir/checks.tcl
source $flow_common_dir/reports.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] black_boxes.tcl]

stage_begin 5_3_place
open_stage [stage_database 5_2_scan_stitch] $macro_liberty
read_constraints_beside_black_boxes [require_env SDC_FILE] $port_master_name
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

set flavour [string map {VT ""} [lindex [require_env ASAP7_USE_VT] 0]]

# a buffer at every port but the clock; each link port buffer stands in the band between its pin and the
# partition pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$flavour

# buffer_ports passes over inputs whose only loads are partitions without a timing model, so those get their
# buffer here, midway between their pin and the partitions' south edge
set block [ord::get_db_block]
set band_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $port_master_name} {
    set band_y [expr {([[$block getCoreArea] yMin] + [[$inst getBBox] yMin]) / 2}]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 0 || [llength [lmap iterm $loads {
        expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]] > 0} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -net [get_nets [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_$flavour \
    -location [list [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] [microns $band_y]] \
    -buffer_name input_buffer_$added -net_name input_buffer_net_$added
  incr added
}
utl::info FLW 700 "$added inputs that feed only the partitions buffered"

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair ahead of the clock tree, the only step allowed to use SLVT
unset_dont_use [require_env SETUP_REPAIR_CELLS]
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring

check_placement_legal
check_macros_legal
global_connect
check_supplies_connected

save_stage 5_3_place
report_setup_timing 5 {scan_en scan_mode}
write_stage_summary
write_layout_image 5_3_place 1200
stage_end
