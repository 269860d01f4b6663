# cell reset
# the top bounds cell_rst_n at the partitions' pins, which the flat netlist has only as hierarchical pins that end
# no path, so the whole route from the pin to the cell-reset synchronizers takes one clk_cell period less its
# setup uncertainty, 4850 ps
set_max_delay -ignore_clock_latency 4850 -from [get_ports cell_rst_n]
set_false_path -hold -from [get_ports cell_rst_n]
