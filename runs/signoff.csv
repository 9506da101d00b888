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
me_engine_64,bench_array_busy_cycles,6976
me_engine_64,bench_array_util_pct,86.87
me_engine_64,bench_cycles,13500
me_engine_64,bench_engine_search_rate_mps,0.83
me_engine_64,bench_fill_beats,392
me_engine_64,bench_hit_searches,4
me_engine_64,bench_searches,15
me_engine_64,bench_stream_searches,7
me_engine_64,bench_tile_requests,49
me_engine_64,cell_area_um2,8632.09
me_engine_64,core_area_um2,14695.5
me_engine_64,die_area_um2,31102.6
me_engine_64,excepted_endpoints,0
me_engine_64,exceptions,2
me_engine_64,hold_slack_ns,0.012314
me_engine_64,period_ns,1.176
me_engine_64,power_mw,56.0415
me_engine_64,setup_slack_ns,0.04598
me_engine_64,synth_cells,41136
me_engine_64,timed_endpoints,51888
me_engine_64,wire_length_um,511119
me_engine_64_revb,bench_array_busy_cycles,7360
me_engine_64_revb,bench_array_util_pct,87.25
me_engine_64_revb,bench_cycles,13500
me_engine_64_revb,bench_deferrals,1067
me_engine_64_revb,bench_deferred_beats,267
me_engine_64_revb,bench_engine_search_rate_mps,0.83
me_engine_64_revb,bench_fill_beats,392
me_engine_64_revb,bench_hit_searches,4
me_engine_64_revb,bench_searches,15
me_engine_64_revb,bench_stream_searches,7
me_engine_64_revb,bench_tile_requests,49
me_engine_64_revb,cell_area_um2,8636.71
me_engine_64_revb,core_area_um2,14695.5
me_engine_64_revb,die_area_um2,31102.6
me_engine_64_revb,eco_cells_added_or_moved,142
me_engine_64_revb,eco_cells_changed,262
me_engine_64_revb,excepted_endpoints,0
me_engine_64_revb,exceptions,2
me_engine_64_revb,hold_slack_ns,0.012886
me_engine_64_revb,period_ns,1.176
me_engine_64_revb,power_mw,56.2771
me_engine_64_revb,setup_slack_ns,0.01599
me_engine_64_revb,synth_cells,41196
me_engine_64_revb,timed_endpoints,51904
me_engine_64_revb,wire_length_um,513849
me_engine_revb,bench_array_busy_cycles,13952
me_engine_revb,bench_array_util_pct,95.41
me_engine_revb,bench_cycles,20800
me_engine_revb,bench_deferrals,342
me_engine_revb,bench_deferred_beats,91
me_engine_revb,bench_engine_search_rate_mps,0.415
me_engine_revb,bench_fill_beats,392
me_engine_revb,bench_hit_searches,4
me_engine_revb,bench_searches,15
me_engine_revb,bench_stream_searches,7
me_engine_revb,bench_tile_requests,49
me_engine_revb,cell_area_um2,7572.2
me_engine_revb,core_area_um2,13512.5
me_engine_revb,die_area_um2,28881
me_engine_revb,eco_cells_added_or_moved,268
me_engine_revb,eco_cells_changed,530
me_engine_revb,excepted_endpoints,0
me_engine_revb,exceptions,2
me_engine_revb,hold_slack_ns,0.013498
me_engine_revb,period_ns,1.176
me_engine_revb,power_mw,54.5194
me_engine_revb,setup_slack_ns,0.023472
me_engine_revb,synth_cells,34657
me_engine_revb,timed_endpoints,47952
me_engine_revb,wire_length_um,441191
seacliff_me,bench_array_util_pct,61.09
seacliff_me,bench_cycles,58770
seacliff_me,bench_fill_beat_rate,325.8
seacliff_me,bench_fill_latency_all_max,3
seacliff_me,bench_fill_latency_max,3
seacliff_me,bench_fill_offered_beat_rate,1024
seacliff_me,bench_fill_stall_cycles,0
seacliff_me,bench_hit_cycles_per_search,2051.7
seacliff_me,bench_search_rate_mps,3.314
seacliff_me,bench_stream_search_rate_mps,6.323
seacliff_me,cell_area_um2,4437.09
seacliff_me,core_area_um2,298342
seacliff_me,die_area_um2,300827
seacliff_me,excepted_endpoints,591
seacliff_me,exceptions,14
seacliff_me,hold_slack_ns,0.012604
seacliff_me,max_delays_ns,11.176
seacliff_me,period_ns,1.176
seacliff_me,power_mw,443.538
seacliff_me,setup_slack_ns,0.02807
seacliff_me,synth_cells,17297
seacliff_me,timed_endpoints,31147
seacliff_me,wire_length_um,859138
seacliff_me_64,bench_array_util_pct,42.44
seacliff_me_64,bench_cycles,37358
seacliff_me_64,bench_fill_beat_rate,421.4
seacliff_me_64,bench_fill_latency_all_max,3
seacliff_me_64,bench_fill_latency_max,3
seacliff_me_64,bench_fill_offered_beat_rate,1024
seacliff_me_64,bench_fill_stall_cycles,0
seacliff_me_64,bench_hit_cycles_per_search,1027.8
seacliff_me_64,bench_search_rate_mps,6.616
seacliff_me_64,bench_stream_search_rate_mps,7.848
seacliff_me_64,cell_area_um2,4648.44
seacliff_me_64,core_area_um2,319706
seacliff_me_64,die_area_um2,322302
seacliff_me_64,excepted_endpoints,591
seacliff_me_64,exceptions,14
seacliff_me_64,hold_slack_ns,0.011126
seacliff_me_64,max_delays_ns,11.176
seacliff_me_64,period_ns,1.176
seacliff_me_64,power_mw,457.011
seacliff_me_64,setup_slack_ns,0.056293
seacliff_me_64,synth_cells,17086
seacliff_me_64,timed_endpoints,31147
seacliff_me_64,wire_length_um,870193
seacliff_me_64_revb,bench_array_util_pct,30.23
seacliff_me_64_revb,bench_cycles,40496
seacliff_me_64_revb,bench_fill_beat_rate,296.5
seacliff_me_64_revb,bench_fill_latency_all_max,19
seacliff_me_64_revb,bench_fill_latency_max,3
seacliff_me_64_revb,bench_fill_offered_beat_rate,400.7
seacliff_me_64_revb,bench_fill_stall_cycles,3443
seacliff_me_64_revb,bench_hit_cycles_per_search,1028.1
seacliff_me_64_revb,bench_search_rate_mps,6.614
seacliff_me_64_revb,bench_stream_search_rate_mps,5.522
seacliff_me_64_revb,cell_area_um2,4648.44
seacliff_me_64_revb,core_area_um2,319706
seacliff_me_64_revb,die_area_um2,322302
seacliff_me_64_revb,excepted_endpoints,591
seacliff_me_64_revb,exceptions,14
seacliff_me_64_revb,hold_slack_ns,0.011126
seacliff_me_64_revb,max_delays_ns,11.176
seacliff_me_64_revb,period_ns,1.176
seacliff_me_64_revb,power_mw,458.284
seacliff_me_64_revb,setup_slack_ns,0.056293
seacliff_me_64_revb,synth_cells,17086
seacliff_me_64_revb,timed_endpoints,31147
seacliff_me_64_revb,wire_length_um,870193
seacliff_me_revb,bench_array_util_pct,51.69
seacliff_me_revb,bench_cycles,60734
seacliff_me_revb,bench_fill_beat_rate,275.5
seacliff_me_revb,bench_fill_latency_all_max,19
seacliff_me_revb,bench_fill_latency_max,3
seacliff_me_revb,bench_fill_offered_beat_rate,504.4
seacliff_me_revb,bench_fill_stall_cycles,2244
seacliff_me_revb,bench_hit_cycles_per_search,2051.9
seacliff_me_revb,bench_search_rate_mps,3.314
seacliff_me_revb,bench_stream_search_rate_mps,5.271
seacliff_me_revb,cell_area_um2,4437.09
seacliff_me_revb,core_area_um2,298342
seacliff_me_revb,die_area_um2,300827
seacliff_me_revb,excepted_endpoints,591
seacliff_me_revb,exceptions,14
seacliff_me_revb,hold_slack_ns,0.012604
seacliff_me_revb,max_delays_ns,11.176
seacliff_me_revb,period_ns,1.176
seacliff_me_revb,power_mw,443.949
seacliff_me_revb,setup_slack_ns,0.02807
seacliff_me_revb,synth_cells,17297
seacliff_me_revb,timed_endpoints,31147
seacliff_me_revb,wire_length_um,859138
