# level
set design_name mru_top
set port_master_name mru_port
set bank_master_name fakeregfile_128x64
set store_master_name fakeregfile_32x46
set group_table_master_name fakeram7_256x32
set macro_lefs [list $kit_dir/lef/$bank_master_name.lef $kit_dir/lef/$store_master_name.lef \
  $kit_dir/lef/$group_table_master_name.lef]
set macro_liberty [list $kit_dir/lib/NLDM/$bank_master_name.lib $kit_dir/lib/NLDM/$store_master_name.lib]
if {[info exists ::env(PORT_LIB)] && $::env(PORT_LIB) ne ""} {
  lappend macro_liberty $::env(PORT_LIB)
}

# outline
# utilization counts the standard cells of both levels after the scan swap and all 20 memories
set target_utilization 0.52
# the outline counts every level's cells with the growth from the scan netlist to the routed chain: 1.13 (the
# partition's 12.6% in run port-r1) left the routed levels at 54.22% of the core (25,454.5 um2 of cells and
# memories in 46,946 um2, release run full-ce8cae4), 1.19 over the synthesized estimate; 1.165 draws a core of
# 48,040 um2 (53.0% at those areas) and a die of 49,084 um2, inside the 49,500 um2 limit, which
# a growth of 1.19 would pass
set repair_growth 1.165
set aspect_ratio 2.4
set core_margin 1.08
set placement_grid_x 0.432
set row_height 0.27

# partitions in a row on the south edge, above a band of rows for the link port buffers
set port_channel 6.0
set port_channel_limit 12.0
set buffer_band 4.32

# memories on the north edge, a group of four above each partition
# each input's cell bank and descriptor store face each other across its logic channel
set logic_channel {10.0 10.0 10.0 8.0}
set memory_y_step 0.048

# the configuration cells, checked at the west end, by the instance names of the top's modules
set configuration_cells {u_axi.* u_cfg_divider.* u_cfg_reset_sync.*}

# PLL keep-out in the northeast corner of the core, and the clock column west of it
set keepout_size 30.0
set clock_column 3.0
set clock_port clk_core

# rows and taps
set macro_halo {1.08 0.54}
set tap_distance 25

# placement
# the movable cells fill about 61% of the free rows, and 4,000 port buffers come after global placement
set place_density 0.70

# routing layers
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M7

# pins
# edges, layers and order stand in the pin order file; link pins take the layer and track of the partition pin
# that they feed
set pin_order_file [file join [file dirname [file normalize [info script]]] pin_order.txt]

# power grid
set supply_pin_layer M7
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 2.156 pitch 5.4 offset 2.0}
# The descriptor stores draw 5.4 mW each at sign-off's power on 6 um of width, twice the banks' density. At the
# core grid's M6 pitch and an M5 pitch of 2.16 each store hung on one M7 strap a net, through three M6 rows
# and two or three M5 straps, and read 12.4 mV of drop (VSS, input 7) where M7 met its M6 on one side only.
# Denser M5 and M6 over the memories halve the drop.
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.5}
set macro_strap_m6 {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set macro_grid_halo {0.5 0.5 0.5 0.5}
set m7_cut_pitch 0.078

# scan
# the four partitions' 16 chains take scan ports 0 to 15
set scan_chain_count 6
set first_scan_port 16
set lockup_latch_master DLLx1
set scan_excluded_modules {mru_reset_sync mru_clock_divider mru_slot_phase mru_div_reset_pipeline}

# timing repair
set setup_margin 10
# setup margin of the repair on global-route parasitics: the worst paths of run top-r6 met by 14 ps there and
# missed by 35.4 ps once routed and extracted, so 49 ps were lost to the estimate
set route_setup_margin 60
# percent of the slew and capacitance limits kept free for the routed wires
set slew_margin 20
set hold_margin 10

# the memories have a typical view alone, and the partition a view per corner
proc macro_liberty_of_corner {corner} {
  set files [list $::kit_dir/lib/NLDM/$::bank_master_name.lib $::kit_dir/lib/NLDM/$::store_master_name.lib]
  lappend files [string map [list _SS.lib _$corner.lib] [require_env PORT_LIB]]
  return $files
}
