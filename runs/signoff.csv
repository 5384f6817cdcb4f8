name,figure,value
pcc_partition,bench_hit_throughput_permille,1000
pcc_partition,bench_window_latency_cycles,4
pcc_partition,cell_area_um2,2440.56
pcc_partition,core_area_um2,17618.1
pcc_partition,die_area_um2,18256.5
pcc_partition,excepted_endpoints,2671
pcc_partition,exceptions,9
pcc_partition,hold_slack_ns,0.014782
pcc_partition,max_delays_ns,1.134
pcc_partition,period_ns,1.134
pcc_partition,power_mw,59.3023
pcc_partition,setup_slack_ns,0.139108
pcc_partition,synth_cells,14118
pcc_partition,timed_endpoints,14229
pcc_partition,wire_length_um,140090
pcc_top,bench_hit_throughput_permille,1000
pcc_top,bench_window_latency_cycles,7
pcc_top,cell_area_um2,1357.16
pcc_top,core_area_um2,217963
pcc_top,die_area_um2,220202
pcc_top,excepted_endpoints,1816
pcc_top,exceptions,12
pcc_top,hold_slack_ns,0.01232
pcc_top,max_delays_ns,1.134
pcc_top,period_ns,1.134
pcc_top,power_mw,478.26
pcc_top,setup_slack_ns,0.079973
pcc_top,synth_cells,6736
pcc_top,timed_endpoints,10750
pcc_top,wire_length_um,184695
