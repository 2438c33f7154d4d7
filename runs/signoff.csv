name,figure,value
cfr_pass,bench_cycles_per_vector,8
cfr_pass,bench_latency_cycles,22
cfr_pass,cell_area_um2,3730.76
cfr_pass,core_area_um2,8683.88
cfr_pass,die_area_um2,9115.8
cfr_pass,excepted_endpoints,0
cfr_pass,exceptions,2
cfr_pass,hold_slack_ns,0.008346
cfr_pass,logic_power_mw,6.29895
cfr_pass,period_ns,0.8888
cfr_pass,power_mw,41.1664
cfr_pass,setup_slack_ns,0.02682
cfr_pass,synth_cells,22817
cfr_pass,timed_endpoints,12604
cfr_pass,wire_length_um,137949
cfr_pass_eco,bench_cycles_per_vector,8
cfr_pass_eco,bench_latency_cycles,22
cfr_pass_eco,cell_area_um2,3730.76
cfr_pass_eco,core_area_um2,8683.88
cfr_pass_eco,die_area_um2,9115.8
cfr_pass_eco,excepted_endpoints,0
cfr_pass_eco,exceptions,2
cfr_pass_eco,hold_slack_ns,0.008099
cfr_pass_eco,logic_power_mw,6.34575
cfr_pass_eco,period_ns,0.8888
cfr_pass_eco,power_mw,41.2132
cfr_pass_eco,setup_slack_ns,0.02682
cfr_pass_eco,synth_cells,22767
cfr_pass_eco,timed_endpoints,12636
cfr_pass_eco,wire_length_um,139049
cfr_top,bench_cycles_per_vector,8
cfr_top,bench_latency_cycles,138
cfr_top,bench_traffic_end_ns,13711
cfr_top,bench_traffic_start_ns,6465.7
cfr_top,cell_area_um2,1217.49
cfr_top,core_area_um2,70782.2
cfr_top,die_area_um2,72121
cfr_top,excepted_endpoints,990
cfr_top,exceptions,12
cfr_top,hold_slack_ns,0.012655
cfr_top,max_delays_ns,9.5776
cfr_top,period_ns,0.8888
cfr_top,power_mw,250.38
cfr_top,setup_slack_ns,0.094562
cfr_top,synth_cells,5338
cfr_top,timed_endpoints,6280
cfr_top,wire_length_um,85815.6
cfr_top_eco,bench_cycles_per_vector,8
cfr_top_eco,bench_latency_cycles,138
cfr_top_eco,bench_traffic_end_ns,13711
cfr_top_eco,bench_traffic_start_ns,6465.7
cfr_top_eco,cell_area_um2,1217.49
cfr_top_eco,core_area_um2,70782.2
cfr_top_eco,die_area_um2,72121
cfr_top_eco,excepted_endpoints,990
cfr_top_eco,exceptions,12
cfr_top_eco,hold_slack_ns,0.012655
cfr_top_eco,max_delays_ns,9.5776
cfr_top_eco,period_ns,0.8888
cfr_top_eco,power_mw,250.661
cfr_top_eco,setup_slack_ns,0.094562
cfr_top_eco,synth_cells,5338
cfr_top_eco,timed_endpoints,6280
cfr_top_eco,wire_length_um,85815.6
