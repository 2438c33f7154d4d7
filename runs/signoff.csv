name,figure,value
cfr_pass,bench_cycles_per_vector,8
cfr_pass,bench_latency_cycles,22
cfr_pass,cell_area_um2,3655.47
cfr_pass,core_area_um2,8683.88
cfr_pass,die_area_um2,9115.8
cfr_pass,excepted_endpoints,0
cfr_pass,exceptions,2
cfr_pass,hold_slack_ns,0.010307
cfr_pass,logic_power_mw,6.40409
cfr_pass,period_ns,0.8888
cfr_pass,power_mw,41.2735
cfr_pass,setup_slack_ns,0.025613
cfr_pass,synth_cells,22794
cfr_pass,timed_endpoints,12604
cfr_pass,wire_length_um,136568
cfr_pass_eco,bench_cycles_per_vector,8
cfr_pass_eco,bench_latency_cycles,22
cfr_pass_eco,cell_area_um2,3674.63
cfr_pass_eco,core_area_um2,8683.88
cfr_pass_eco,die_area_um2,9115.8
cfr_pass_eco,excepted_endpoints,0
cfr_pass_eco,exceptions,2
cfr_pass_eco,hold_slack_ns,0.01017
cfr_pass_eco,logic_power_mw,6.45488
cfr_pass_eco,period_ns,0.8888
cfr_pass_eco,power_mw,41.3243
cfr_pass_eco,setup_slack_ns,0.025613
cfr_pass_eco,synth_cells,22843
cfr_pass_eco,timed_endpoints,12636
cfr_pass_eco,wire_length_um,137620
cfr_top,bench_cycles_per_vector,8
cfr_top,bench_latency_cycles,138
cfr_top,bench_traffic_end_ns,13711
cfr_top,bench_traffic_start_ns,6465.7
cfr_top,cell_area_um2,1181.83
cfr_top,core_area_um2,70782.2
cfr_top,die_area_um2,72121
cfr_top,excepted_endpoints,990
cfr_top,exceptions,12
cfr_top,hold_slack_ns,0.013105
cfr_top,max_delays_ns,9.5776
cfr_top,period_ns,0.8888
cfr_top,power_mw,250.918
cfr_top,setup_slack_ns,0.038206
cfr_top,synth_cells,5342
cfr_top,timed_endpoints,6280
cfr_top,wire_length_um,84885.6
cfr_top_eco,bench_cycles_per_vector,8
cfr_top_eco,bench_latency_cycles,138
cfr_top_eco,bench_traffic_end_ns,13711
cfr_top_eco,bench_traffic_start_ns,6465.7
cfr_top_eco,cell_area_um2,1181.83
cfr_top_eco,core_area_um2,70782.2
cfr_top_eco,die_area_um2,72121
cfr_top_eco,excepted_endpoints,990
cfr_top_eco,exceptions,12
cfr_top_eco,hold_slack_ns,0.013055
cfr_top_eco,max_delays_ns,9.5776
cfr_top_eco,period_ns,0.8888
cfr_top_eco,power_mw,251.223
cfr_top_eco,setup_slack_ns,0.038206
cfr_top_eco,synth_cells,5342
cfr_top_eco,timed_endpoints,6280
cfr_top_eco,wire_length_um,84885.6
