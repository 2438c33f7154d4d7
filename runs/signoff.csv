name,figure,value
cfr_pass,bench_cycles_per_vector,8
cfr_pass,bench_latency_cycles,22
cfr_pass,cell_area_um2,3659.93
cfr_pass,core_area_um2,8683.88
cfr_pass,die_area_um2,9115.8
cfr_pass,excepted_endpoints,0
cfr_pass,exceptions,2
cfr_pass,hold_slack_ns,0.012893
cfr_pass,period_ns,0.8888
cfr_pass,power_mw,45.4208
cfr_pass,setup_slack_ns,0.024087
cfr_pass,synth_cells,22707
cfr_pass,timed_endpoints,12482
cfr_pass,wire_length_um,136049
cfr_pass_eco,bench_cycles_per_vector,8
cfr_pass_eco,bench_latency_cycles,22
cfr_pass_eco,cell_area_um2,3679.04
cfr_pass_eco,core_area_um2,8683.88
cfr_pass_eco,die_area_um2,9115.8
cfr_pass_eco,excepted_endpoints,0
cfr_pass_eco,exceptions,2
cfr_pass_eco,hold_slack_ns,0.012914
cfr_pass_eco,period_ns,0.8888
cfr_pass_eco,power_mw,45.4862
cfr_pass_eco,setup_slack_ns,0.024088
cfr_pass_eco,synth_cells,22784
cfr_pass_eco,timed_endpoints,12514
cfr_pass_eco,wire_length_um,137259
cfr_top,bench_cycles_per_vector,8
cfr_top,bench_latency_cycles,138
cfr_top,bench_traffic_end_ns,13711
cfr_top,bench_traffic_start_ns,6465.7
cfr_top,cell_area_um2,1181.01
cfr_top,core_area_um2,70782.2
cfr_top,die_area_um2,72121
cfr_top,excepted_endpoints,990
cfr_top,exceptions,12
cfr_top,hold_slack_ns,0.013306
cfr_top,max_delays_ns,9.5776
cfr_top,period_ns,0.8888
cfr_top,power_mw,275.886
cfr_top,setup_slack_ns,0.028423
cfr_top,synth_cells,5330
cfr_top,timed_endpoints,6280
cfr_top,wire_length_um,83581.5
cfr_top_eco,bench_cycles_per_vector,8
cfr_top_eco,bench_latency_cycles,138
cfr_top_eco,bench_traffic_end_ns,13711
cfr_top_eco,bench_traffic_start_ns,6465.7
cfr_top_eco,cell_area_um2,1181.01
cfr_top_eco,core_area_um2,70782.2
cfr_top_eco,die_area_um2,72121
cfr_top_eco,excepted_endpoints,990
cfr_top_eco,exceptions,12
cfr_top_eco,hold_slack_ns,0.01268
cfr_top_eco,max_delays_ns,9.5776
cfr_top_eco,period_ns,0.8888
cfr_top_eco,power_mw,276.279
cfr_top_eco,setup_slack_ns,0.028423
cfr_top_eco,synth_cells,5330
cfr_top_eco,timed_endpoints,6280
cfr_top_eco,wire_length_um,83581.5
