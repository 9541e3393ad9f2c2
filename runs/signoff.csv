name,figure,value
road_finder-base,bench_cycles,1881
road_finder-base,bench_cycles_per_event,20.75
road_finder-base,bench_fetches_per_event,9.25
road_finder-base,bench_full_load_cycles_per_event,32
road_finder-base,bench_full_load_fetches_per_event,32
road_finder-base,bench_l2_queue_roads_max,230
road_finder-base,bench_latency_cycles,50
road_finder-base,cell_area_um2,912086
road_finder-base,core_area_um2,5.49667e+06
road_finder-base,die_area_um2,5.59689e+06
road_finder-base,excepted_endpoints,13746
road_finder-base,exceptions,16
road_finder-base,hold_slack_ns,0.095118
road_finder-base,max_delays_ns,10
road_finder-base,period_ns,10
road_finder-base,power_mw,246.833
road_finder-base,setup_slack_ns,0.028463
road_finder-base,synth_cells,64496
road_finder-base,timed_endpoints,68939
road_finder-base,wire_length_um,5.15059e+06
road_finder-revb,bench_cycles,1881
road_finder-revb,bench_cycles_per_event,20.75
road_finder-revb,bench_fetches_per_event,9.25
road_finder-revb,bench_full_load_cycles_per_event,32
road_finder-revb,bench_full_load_fetches_per_event,32
road_finder-revb,bench_l2_queue_roads_max,230
road_finder-revb,bench_latency_cycles,50
road_finder-revb,cell_area_um2,912280
road_finder-revb,core_area_um2,5.49667e+06
road_finder-revb,die_area_um2,5.59689e+06
road_finder-revb,eco_cells,48
road_finder-revb,excepted_endpoints,13748
road_finder-revb,exceptions,16
road_finder-revb,hold_slack_ns,0.094913
road_finder-revb,max_delays_ns,10
road_finder-revb,period_ns,10
road_finder-revb,power_mw,246.845
road_finder-revb,setup_slack_ns,0.027301
road_finder-revb,synth_cells,64305
road_finder-revb,timed_endpoints,68943
road_finder-revb,wire_length_um,5.15728e+06
