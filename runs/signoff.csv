name,figure,value
halmahera_dmc,bench_cycles_per_burst,4
halmahera_dmc,bench_hit_read_latency_cycles,5
halmahera_dmc,bench_one_core_read_cycles_per_burst,7.848
halmahera_dmc,bench_read_cycles_per_burst,4
halmahera_dmc,cell_area_um2,1.24039e+06
halmahera_dmc,core_area_um2,3.81827e+06
halmahera_dmc,die_area_um2,3.90153e+06
halmahera_dmc,excepted_endpoints,4
halmahera_dmc,exceptions,10
halmahera_dmc,hold_slack_ns,-0.00244
halmahera_dmc,max_delays_ns,21.42
halmahera_dmc,period_ns,7.14
halmahera_dmc,power_mw,114.804
halmahera_dmc,setup_slack_ns,-0.108287
halmahera_dmc,synth_cells,36864
halmahera_dmc,timed_endpoints,77785
halmahera_dmc,wire_length_um,4.54022e+06
