name,figure,value
sinr,bench_pool_interval_cycles,288
sinr,bench_pool_latency_cycles,756
sinr,cell_area_um2,13741.7
sinr,core_area_um2,34292.2
sinr,die_area_um2,38323.2
sinr,excepted_endpoints,168
sinr,exceptions,14
sinr,hold_slack_ns,0.001695
sinr,max_delays_ns,0.941
sinr,period_ns,0.941
sinr,power_mw,48.1509
sinr,setup_slack_ns,0.002584
sinr,synth_cells,79112
sinr,timed_endpoints,77310
sinr,wire_length_um,623562
