name,figure,value
road_finder-base,bench_cycles,1881
road_finder-base,bench_cycles_per_event,20.75
road_finder-base,bench_fetches_per_event,9.25
road_finder-base,bench_full_load_cycles_per_event,32
road_finder-base,bench_full_load_fetches_per_event,32
road_finder-base,bench_l2_queue_roads_max,230
road_finder-base,bench_latency_cycles,50
road_finder-base,cell_area_um2,877171
road_finder-base,core_area_um2,5.49667e+06
road_finder-base,die_area_um2,5.59689e+06
road_finder-base,excepted_endpoints,13742
road_finder-base,exceptions,16
road_finder-base,hold_slack_ns,0.095774
road_finder-base,max_delays_ns,10
road_finder-base,period_ns,10
road_finder-base,power_mw,246.614
road_finder-base,setup_slack_ns,0.378321
road_finder-base,synth_cells,64688
road_finder-base,timed_endpoints,68932
road_finder-base,wire_length_um,5.083e+06
road_finder-revb,bench_cycles,2075
road_finder-revb,bench_cycles_per_event,23.97
road_finder-revb,bench_fetches_per_event,9.25
road_finder-revb,bench_l2_queue_roads_max,222
road_finder-revb,bench_latency_cycles,51
road_finder-revb,cell_area_um2,878366
road_finder-revb,core_area_um2,5.49667e+06
road_finder-revb,die_area_um2,5.59689e+06
road_finder-revb,eco_cells,186
road_finder-revb,excepted_endpoints,13418
road_finder-revb,exceptions,16
road_finder-revb,hold_slack_ns,0.07642
road_finder-revb,max_delays_ns,10
road_finder-revb,period_ns,10
road_finder-revb,power_mw,242.572
road_finder-revb,setup_slack_ns,0.040245
road_finder-revb,synth_cells,59220
road_finder-revb,timed_endpoints,66760
road_finder-revb,wire_length_um,4.99569e+06
