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
mru_port-eco,bench_cycles,12362
mru_port-eco,bench_latency_cell_clocks,7
mru_port-eco,bench_link_rate_permille,1000
mru_port-eco,bench_sustained_from_ns,1866
mru_port-eco,bench_sustained_until_ns,11746
mru_port-eco,cell_area_um2,3814.75
mru_port-eco,core_area_um2,5447.55
mru_port-eco,die_area_um2,5737.75
mru_port-eco,excepted_endpoints,20
mru_port-eco,exceptions,13
mru_port-eco,hold_slack_ns,0.014632
mru_port-eco,max_delays_ns,3
mru_port-eco,period_ns,1.25
mru_port-eco,power_mw,14.1879
mru_port-eco,setup_slack_ns,0.015441
mru_port-eco,synth_cells,19802
mru_port-eco,timed_endpoints,16535
mru_port-eco,wire_length_um,242837
mru_top,bench_cycles,12362
mru_top,bench_latency_cell_clocks,7
mru_top,bench_link_rate_permille,1000
mru_top,bench_sustained_from_ns,1866
mru_top,bench_sustained_until_ns,11746
mru_top,cell_area_um2,5685.16
mru_top,core_area_um2,48039.8
mru_top,die_area_um2,49083.5
mru_top,excepted_endpoints,8358
mru_top,exceptions,22
mru_top,hold_slack_ns,0.009548
mru_top,max_delays_ns,6.735
mru_top,multicycles,7
mru_top,period_ns,1.25
mru_top,power_mw,177.463
mru_top,setup_slack_ns,0.0201
mru_top,synth_cells,34381
mru_top,timed_endpoints,33806
mru_top,wire_length_um,516103
mru_top-eco,bench_cycles,12369
mru_top-eco,bench_latency_cell_clocks,7
mru_top-eco,bench_link_rate_permille,1000
mru_top-eco,bench_sustained_from_ns,1866
mru_top-eco,bench_sustained_until_ns,11746
mru_top-eco,cell_area_um2,5737.83
mru_top-eco,core_area_um2,48039.8
mru_top-eco,die_area_um2,49083.5
mru_top-eco,excepted_endpoints,8358
mru_top-eco,exceptions,22
mru_top-eco,hold_slack_ns,0.008613
mru_top-eco,max_delays_ns,6.735
mru_top-eco,multicycles,7
mru_top-eco,period_ns,1.25
mru_top-eco,power_mw,177.569
mru_top-eco,setup_slack_ns,0.02096
mru_top-eco,synth_cells,34619
mru_top-eco,timed_endpoints,33818
mru_top-eco,wire_length_um,524173
