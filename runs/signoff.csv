name,figure,value
mru_port,bench_cycles,12362
mru_port,bench_latency_cell_clocks,7
mru_port,bench_link_rate_permille,1000
mru_port,bench_sustained_from_ns,1866
mru_port,bench_sustained_until_ns,11746
mru_port,cell_area_um2,3801.78
mru_port,core_area_um2,5447.55
mru_port,die_area_um2,5737.75
mru_port,excepted_endpoints,20
mru_port,exceptions,13
mru_port,hold_slack_ns,0.014632
mru_port,max_delays_ns,3
mru_port,period_ns,1.25
mru_port,power_mw,14.1746
mru_port,setup_slack_ns,0.015343
mru_port,synth_cells,19802
mru_port,timed_endpoints,16535
mru_port,wire_length_um,242672
