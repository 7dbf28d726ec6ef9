name,figure,value
dmap,bench_cycles,19803
dmap,bench_drain_latency,3947
dmap,bench_modulations_drain_latency,360
dmap,bench_modulations_split_pairs,0
dmap,bench_multiru_drain_latency,7881
dmap,bench_multiru_split_pairs,6336
dmap,bench_symbol_cycles,3920
dmap,bench_traffic_end_ns,17646
dmap,bench_traffic_start_ns,77
dmap,cell_area_um2,18344.4
dmap,core_area_um2,57843.8
dmap,die_area_um2,59080.7
dmap,excepted_endpoints,6662
dmap,exceptions,12
dmap,hold_slack_ns,0.003186
dmap,max_delays_ns,0.892857
dmap,period_ns,0.892857
dmap,power_mw,90.2472
dmap,setup_slack_ns,0.006144
dmap,synth_cells,134052
dmap,timed_endpoints,71738
dmap,wire_length_um,1.13657e+06
dmap_stack,cell_area_um2,0
dmap_stack,core_area_um2,178339
dmap_stack,die_area_um2,178358
dmap_stack,excepted_endpoints,6
dmap_stack,exceptions,7
dmap_stack,hold_slack_ns,-0.150117
dmap_stack,max_delays_ns,0.892857
dmap_stack,period_ns,0.892857
dmap_stack,power_mw,262.2
dmap_stack,setup_slack_ns,-0.166783
dmap_stack,synth_cells,0
dmap_stack,timed_endpoints,2442
dmap_stack,wire_length_um,477.682
