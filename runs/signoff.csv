name,figure,value
cfr_pass,bench_cycles_per_vector,8
cfr_pass,bench_latency_cycles,22
cfr_pass,cell_area_um2,3745
cfr_pass,core_area_um2,8683.88
cfr_pass,die_area_um2,9115.8
cfr_pass,excepted_endpoints,0
cfr_pass,exceptions,2
cfr_pass,hold_slack_ns,0.009754
cfr_pass,logic_power_mw,6.43421
cfr_pass,period_ns,0.8888
cfr_pass,power_mw,41.3
cfr_pass,setup_slack_ns,0.027671
cfr_pass,synth_cells,22817
cfr_pass,timed_endpoints,12604
cfr_pass,wire_length_um,136879
cfr_pass_eco,bench_cycles_per_vector,8
cfr_pass_eco,bench_latency_cycles,22
cfr_pass_eco,cell_area_um2,3745
cfr_pass_eco,core_area_um2,8683.88
cfr_pass_eco,die_area_um2,9115.8
cfr_pass_eco,excepted_endpoints,0
cfr_pass_eco,exceptions,2
cfr_pass_eco,hold_slack_ns,0.008695
cfr_pass_eco,logic_power_mw,6.48283
cfr_pass_eco,period_ns,0.8888
cfr_pass_eco,power_mw,41.3486
cfr_pass_eco,setup_slack_ns,0.024396
cfr_pass_eco,synth_cells,22767
cfr_pass_eco,timed_endpoints,12636
cfr_pass_eco,wire_length_um,138110
cfr_pass_fast,bench_cycles_per_vector,8
cfr_pass_fast,bench_latency_cycles,22
cfr_pass_fast,cell_area_um2,3833.67
cfr_pass_fast,core_area_um2,8683.88
cfr_pass_fast,die_area_um2,9115.8
cfr_pass_fast,excepted_endpoints,0
cfr_pass_fast,exceptions,2
cfr_pass_fast,hold_slack_ns,0.009942
cfr_pass_fast,logic_power_mw,7.56569
cfr_pass_fast,period_ns,0.8
cfr_pass_fast,power_mw,46.2359
cfr_pass_fast,setup_slack_ns,0.023899
cfr_pass_fast,synth_cells,23447
cfr_pass_fast,timed_endpoints,12604
cfr_pass_fast,wire_length_um,138063
cfr_pass_fast_eco,bench_cycles_per_vector,8
cfr_pass_fast_eco,bench_latency_cycles,22
cfr_pass_fast_eco,cell_area_um2,3833.67
cfr_pass_fast_eco,core_area_um2,8683.88
cfr_pass_fast_eco,die_area_um2,9115.8
cfr_pass_fast_eco,excepted_endpoints,0
cfr_pass_fast_eco,exceptions,2
cfr_pass_fast_eco,hold_slack_ns,0.009927
cfr_pass_fast_eco,logic_power_mw,7.62009
cfr_pass_fast_eco,period_ns,0.8
cfr_pass_fast_eco,power_mw,46.2903
cfr_pass_fast_eco,setup_slack_ns,0.024002
cfr_pass_fast_eco,synth_cells,23368
cfr_pass_fast_eco,timed_endpoints,12636
cfr_pass_fast_eco,wire_length_um,139455
cfr_pass_p1,bench_cycles_per_vector,8
cfr_pass_p1,bench_latency_cycles,22
cfr_pass_p1,cell_area_um2,2217.49
cfr_pass_p1,core_area_um2,5106.65
cfr_pass_p1,die_area_um2,5438.95
cfr_pass_p1,excepted_endpoints,0
cfr_pass_p1,exceptions,2
cfr_pass_p1,hold_slack_ns,0.007897
cfr_pass_p1,logic_power_below_two_peak_mw,5.2155
cfr_pass_p1,logic_power_mw,5.2155
cfr_pass_p1,period_ns,0.8888
cfr_pass_p1,power_mw,27.7555
cfr_pass_p1,setup_slack_ns,0.027312
cfr_pass_p1,synth_cells,13336
cfr_pass_p1,timed_endpoints,8248
cfr_pass_p1,wire_length_um,74923.2
cfr_pass_p1_eco,bench_cycles_per_vector,8
cfr_pass_p1_eco,bench_latency_cycles,22
cfr_pass_p1_eco,cell_area_um2,2217.49
cfr_pass_p1_eco,core_area_um2,5106.65
cfr_pass_p1_eco,die_area_um2,5438.95
cfr_pass_p1_eco,excepted_endpoints,0
cfr_pass_p1_eco,exceptions,2
cfr_pass_p1_eco,hold_slack_ns,0.007897
cfr_pass_p1_eco,logic_power_mw,5.24966
cfr_pass_p1_eco,period_ns,0.8888
cfr_pass_p1_eco,power_mw,27.7898
cfr_pass_p1_eco,setup_slack_ns,0.027312
cfr_pass_p1_eco,synth_cells,13323
cfr_pass_p1_eco,timed_endpoints,8264
cfr_pass_p1_eco,wire_length_um,75590.4
cfr_top,bench_cycles_per_vector,8
cfr_top,bench_latency_cycles,138
cfr_top,bench_traffic_end_ns,13711
cfr_top,bench_traffic_start_ns,6465.7
cfr_top,cell_area_um2,1202.6
cfr_top,core_area_um2,70782.2
cfr_top,die_area_um2,72121
cfr_top,excepted_endpoints,990
cfr_top,exceptions,12
cfr_top,hold_slack_ns,0.009757
cfr_top,max_delays_ns,9.5776
cfr_top,period_ns,0.8888
cfr_top,power_mw,251.082
cfr_top,setup_slack_ns,0.072625
cfr_top,synth_cells,5299
cfr_top,timed_endpoints,6280
cfr_top,wire_length_um,84503.7
cfr_top_eco,bench_cycles_per_vector,8
cfr_top_eco,bench_latency_cycles,138
cfr_top_eco,bench_traffic_end_ns,13711
cfr_top_eco,bench_traffic_start_ns,6465.7
cfr_top_eco,cell_area_um2,1202.6
cfr_top_eco,core_area_um2,70782.2
cfr_top_eco,die_area_um2,72121
cfr_top_eco,excepted_endpoints,990
cfr_top_eco,exceptions,12
cfr_top_eco,hold_slack_ns,0.009757
cfr_top_eco,max_delays_ns,9.5776
cfr_top_eco,period_ns,0.8888
cfr_top_eco,power_mw,251.374
cfr_top_eco,setup_slack_ns,0.072625
cfr_top_eco,synth_cells,5299
cfr_top_eco,timed_endpoints,6280
cfr_top_eco,wire_length_um,84503.7
cfr_top_fast,bench_cycles_per_vector,8
cfr_top_fast,bench_latency_cycles,138
cfr_top_fast,bench_traffic_end_ns,12981.6
cfr_top_fast,bench_traffic_start_ns,6461.6
cfr_top_fast,cell_area_um2,1230.8
cfr_top_fast,core_area_um2,70782.2
cfr_top_fast,die_area_um2,72121
cfr_top_fast,excepted_endpoints,990
cfr_top_fast,exceptions,12
cfr_top_fast,hold_slack_ns,0.009658
cfr_top_fast,max_delays_ns,9.4
cfr_top_fast,period_ns,0.8
cfr_top_fast,power_mw,281.157
cfr_top_fast,setup_slack_ns,0.059734
cfr_top_fast,synth_cells,5530
cfr_top_fast,timed_endpoints,6280
cfr_top_fast,wire_length_um,84953.5
cfr_top_fast_eco,bench_cycles_per_vector,8
cfr_top_fast_eco,bench_latency_cycles,138
cfr_top_fast_eco,bench_traffic_end_ns,12981.6
cfr_top_fast_eco,bench_traffic_start_ns,6461.6
cfr_top_fast_eco,cell_area_um2,1230.8
cfr_top_fast_eco,core_area_um2,70782.2
cfr_top_fast_eco,die_area_um2,72121
cfr_top_fast_eco,excepted_endpoints,990
cfr_top_fast_eco,exceptions,12
cfr_top_fast_eco,hold_slack_ns,0.009528
cfr_top_fast_eco,max_delays_ns,9.4
cfr_top_fast_eco,period_ns,0.8
cfr_top_fast_eco,power_mw,281.483
cfr_top_fast_eco,setup_slack_ns,0.059734
cfr_top_fast_eco,synth_cells,5530
cfr_top_fast_eco,timed_endpoints,6280
cfr_top_fast_eco,wire_length_um,84953.5
cfr_top_p1,bench_cycles_per_vector,8
cfr_top_p1,bench_latency_cycles,138
cfr_top_p1,bench_traffic_end_ns,13711
cfr_top_p1,bench_traffic_start_ns,6465.7
cfr_top_p1,cell_area_um2,1196.95
cfr_top_p1,core_area_um2,45674.4
cfr_top_p1,die_area_um2,46754.7
cfr_top_p1,excepted_endpoints,990
cfr_top_p1,exceptions,12
cfr_top_p1,hold_slack_ns,0.010736
cfr_top_p1,max_delays_ns,9.5776
cfr_top_p1,period_ns,0.8888
cfr_top_p1,power_mw,169.894
cfr_top_p1,setup_slack_ns,0.086158
cfr_top_p1,synth_cells,5285
cfr_top_p1,timed_endpoints,6280
cfr_top_p1,wire_length_um,79231.4
cfr_top_p1_eco,bench_cycles_per_vector,8
cfr_top_p1_eco,bench_latency_cycles,138
cfr_top_p1_eco,bench_traffic_end_ns,13711
cfr_top_p1_eco,bench_traffic_start_ns,6465.7
cfr_top_p1_eco,cell_area_um2,1196.95
cfr_top_p1_eco,core_area_um2,45674.4
cfr_top_p1_eco,die_area_um2,46754.7
cfr_top_p1_eco,excepted_endpoints,990
cfr_top_p1_eco,exceptions,12
cfr_top_p1_eco,hold_slack_ns,0.010734
cfr_top_p1_eco,max_delays_ns,9.5776
cfr_top_p1_eco,period_ns,0.8888
cfr_top_p1_eco,power_mw,170.1
cfr_top_p1_eco,setup_slack_ns,0.086158
cfr_top_p1_eco,synth_cells,5285
cfr_top_p1_eco,timed_endpoints,6280
cfr_top_p1_eco,wire_length_um,79231.4
