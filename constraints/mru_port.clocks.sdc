# core clock
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# cell clock
set cell_gate [get_pins -quiet {u_cell_divider/u_clock_gate/u_icg/GCLK u_cell_divider.u_clock_gate.u_icg/GCLK}]
if {[llength $cell_gate] != 1} {
  error "clk_cell: found [llength $cell_gate] gate outputs for u_cell_divider/u_clock_gate/u_icg/GCLK, expected one"
}
# clk_cell is the divider's gate output, defined on that inner pin: one clk_core high phase in every four cycles
create_generated_clock -name clk_cell -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} $cell_gate
set_clock_uncertainty -setup 150 [get_clocks clk_cell]
set_clock_uncertainty -hold 10 [get_clocks clk_cell]

# crossings between clk_core and clk_cell
# paths into clk_cell keep clk_cell's 150 ps, which the specification's limits bind to every path that clk_cell captures
set_clock_uncertainty -setup 150 -from [get_clocks clk_core] -to [get_clocks clk_cell]
set_clock_uncertainty -setup 40 -from [get_clocks clk_cell] -to [get_clocks clk_core]
set_clock_uncertainty -hold 10 -from [get_clocks clk_core] -to [get_clocks clk_cell]
set_clock_uncertainty -hold 10 -from [get_clocks clk_cell] -to [get_clocks clk_core]
