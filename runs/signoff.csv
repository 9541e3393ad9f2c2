name,figure,value
road_finder-base,bench_cycles,1881
road_finder-base,bench_cycles_per_event,20.75
road_finder-base,bench_fetches_per_event,9.25
road_finder-base,bench_full_load_cycles_per_event,32
road_finder-base,bench_full_load_fetches_per_event,32
road_finder-base,bench_l2_queue_roads_max,230
road_finder-base,bench_latency_cycles,50
road_finder-base,cell_area_um2,960545
road_finder-base,core_area_um2,5.35209e+06
road_finder-base,die_area_um2,5.45099e+06
road_finder-base,excepted_endpoints,13806
road_finder-base,exceptions,16
road_finder-base,hold_slack_ns,0.07142
road_finder-base,max_delays_ns,10
road_finder-base,period_ns,10
road_finder-base,power_mw,183.134
road_finder-base,setup_slack_ns,0.116144
road_finder-base,synth_cells,65420
road_finder-base,timed_endpoints,69279
road_finder-base,wire_length_um,5.84925e+06
road_finder-revb,bench_cycles,1881
road_finder-revb,bench_cycles_per_event,20.75
road_finder-revb,bench_fetches_per_event,9.25
road_finder-revb,bench_full_load_cycles_per_event,32
road_finder-revb,bench_full_load_fetches_per_event,32
road_finder-revb,bench_l2_queue_roads_max,230
road_finder-revb,bench_latency_cycles,50
road_finder-revb,cell_area_um2,960678
road_finder-revb,core_area_um2,5.35209e+06
road_finder-revb,die_area_um2,5.45099e+06
road_finder-revb,eco_cells,38
road_finder-revb,excepted_endpoints,13808
road_finder-revb,exceptions,16
road_finder-revb,hold_slack_ns,0.071431
road_finder-revb,max_delays_ns,10
road_finder-revb,period_ns,10
road_finder-revb,power_mw,183.158
road_finder-revb,setup_slack_ns,0.103358
road_finder-revb,synth_cells,65207
road_finder-revb,timed_endpoints,69283
road_finder-revb,wire_length_um,5.85356e+06
