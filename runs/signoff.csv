name,figure,value
me_engine,bench_array_util_pct,61.14
me_engine,bench_cycles,20836
me_engine,bench_fill_latency_max,3
me_engine,bench_fill_stall_cycles,0
me_engine,bench_search_rate_mps,3.32
me_engine,cell_area_um2,7444.01
me_engine,core_area_um2,11776.5
me_engine,die_area_um2,27123.4
me_engine,excepted_endpoints,0
me_engine,exceptions,2
me_engine,hold_slack_ns,0.012216
me_engine,period_ns,1.176
me_engine,power_mw,54.2851
me_engine,setup_slack_ns,0.132995
me_engine,synth_cells,34819
me_engine,timed_endpoints,47938
me_engine,wire_length_um,434593
seacliff_me,cell_area_um2,4558.39
seacliff_me,core_area_um2,283323
seacliff_me,die_area_um2,285766
seacliff_me,hold_slack_ns,0.009862
seacliff_me,period_ns,1.176
seacliff_me,setup_slack_ns,0.067401
seacliff_me,wire_length_um,859364
