name,figure,value
me_engine,bench_array_busy_cycles,13952
me_engine,bench_array_util_pct,95.27
me_engine,bench_cycles,20800
me_engine,bench_engine_search_rate_mps,0.415
me_engine,bench_fill_beats,392
me_engine,bench_hit_searches,4
me_engine,bench_searches,15
me_engine,bench_stream_searches,7
me_engine,bench_tile_requests,49
me_engine,cell_area_um2,7568.24
me_engine,core_area_um2,13512.5
me_engine,die_area_um2,28881
me_engine,excepted_endpoints,0
me_engine,exceptions,2
me_engine,hold_slack_ns,0.013465
me_engine,period_ns,1.176
me_engine,power_mw,54.466
me_engine,setup_slack_ns,0.041545
me_engine,synth_cells,34623
me_engine,timed_endpoints,47936
me_engine,wire_length_um,435481
seacliff_me,bench_array_util_pct,61.14
seacliff_me,bench_cycles,20836
seacliff_me,bench_fill_latency_all_max,3
seacliff_me,bench_fill_latency_max,3
seacliff_me,bench_fill_stall_cycles,0
seacliff_me,bench_search_rate_mps,3.32
seacliff_me,cell_area_um2,4685.05
seacliff_me,core_area_um2,298342
seacliff_me,die_area_um2,300827
seacliff_me,excepted_endpoints,591
seacliff_me,exceptions,14
seacliff_me,hold_slack_ns,0.00934
seacliff_me,max_delays_ns,11.176
seacliff_me,period_ns,1.176
seacliff_me,power_mw,443.738
seacliff_me,setup_slack_ns,0.095936
seacliff_me,synth_cells,17105
seacliff_me,timed_endpoints,31147
seacliff_me,wire_length_um,854329
