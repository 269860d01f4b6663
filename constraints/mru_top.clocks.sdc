# core clock
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# configuration clock
set cfg_gate [get_pins -quiet {u_cfg_divider/u_clock_gate/u_icg/GCLK u_cfg_divider.u_clock_gate.u_icg/GCLK}]
if {[llength $cfg_gate] != 1} {
  error "clk_cfg: found [llength $cfg_gate] gate outputs for u_cfg_divider/u_clock_gate/u_icg/GCLK, expected one"
}
# clk_cfg is the divider's gate output, defined on that inner pin: one clk_core high phase in every two cycles
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} $cfg_gate
set_clock_uncertainty -setup 75 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# crossings between clk_core and clk_cfg
# paths into clk_cfg keep clk_cfg's 75 ps, which the specification's limits bind to every path that clk_cfg captures
set_clock_uncertainty -setup 75 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 40 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 10 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
