# level
set design_name mru_port
set macro_lefs [list $kit_dir/lef/fakeram7_256x32.lef]
set macro_liberty [list $kit_dir/lib/NLDM/fakeram7_256x32.lib]

# outline
# four partitions and three 6 um channels fill the top's 322 um, so the width is fixed and the height follows the area
set die_width 74.304
set core_margin_x 0.864
set core_margin_y 1.08
set target_utilization 0.65
set macro_halo {2.16 1.08}

# routing layers
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M6

# pins
# edges, layers and order stand in the pin order file
set pin_order_file [file join [file dirname [file normalize [info script]]] pin_order.txt]
set pin_length 0.192
set clock_port clk_core
# the clk_cell gate hangs on the clock root rather than down the clk_core tree
set root_clock_gates {u_cell_divider.u_clock_gate.u_icg}

# power grid
set supply_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}

# scan
set scan_chain_count 4
set scan_excluded_modules {mru_reset_sync mru_clock_divider}
set lockup_latch_master DLLx1

# timing repair
# the partition keeps hold margin for flat timing, where a block's hold reads a few picoseconds worse than alone
set timing_corners {SS FF}
set setup_margin 10
# the same on global-route parasitics: with it the routed partition met setup by 11.3 ps (run port-r2)
set route_setup_margin 10
# percent of the slew and capacitance limits kept free for the routed wires
set slew_margin 20
set hold_margin 15
