name,figure,value
halmahera_dmc,bench_cycles_per_burst,4
halmahera_dmc,bench_hit_read_latency_cycles,5
halmahera_dmc,bench_one_core_read_cycles_per_burst,7.848
halmahera_dmc,bench_read_cycles_per_burst,4
halmahera_dmc,cell_area_um2,1.23803e+06
halmahera_dmc,core_area_um2,3.81827e+06
halmahera_dmc,die_area_um2,3.90153e+06
halmahera_dmc,excepted_endpoints,4
halmahera_dmc,exceptions,10
halmahera_dmc,hold_slack_ns,0.0463
halmahera_dmc,max_delays_ns,21.42
halmahera_dmc,period_ns,7.14
halmahera_dmc,power_mw,116.155
halmahera_dmc,setup_slack_ns,0.065136
halmahera_dmc,synth_cells,36872
halmahera_dmc,timed_endpoints,77794
halmahera_dmc,wire_length_um,4.61961e+06
