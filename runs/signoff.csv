name,figure,value
chital_mtt,bench_feedthrough_latency_cycles,2
chital_mtt,bench_generation_max_rx_gap_cycles,19
chital_mtt,bench_hit_latency_cycles,6
chital_mtt,bench_one_port_stalled_rx_per_cycle,1
chital_mtt,bench_storm_hits_per_cycle,0.692
chital_mtt,bench_storm_max_hit_gap_cycles,8
chital_mtt,bench_translations_per_cycle,1
chital_mtt,bench_walk_end_to_response_cycles,12
chital_mtt,bench_workload_end_ns,18601.5
chital_mtt,bench_workload_start_ns,12848
chital_mtt,cell_area_um2,20074.7
chital_mtt,core_area_um2,53187.8
chital_mtt,die_area_um2,55324.7
chital_mtt,excepted_endpoints,9700
chital_mtt,exceptions,18
chital_mtt,hold_slack_ns,0.002281
chital_mtt,max_delays_ns,11.111
chital_mtt,period_ns,1.111
chital_mtt,power_mw,125.189
chital_mtt,setup_slack_ns,-0.024976
chital_mtt,synth_cells,96692
chital_mtt,timed_endpoints,113793
chital_mtt,wire_length_um,1.22966e+06
