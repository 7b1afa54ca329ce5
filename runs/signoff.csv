name,figure,value
cluster,bench_mac_rate_permille,1000
cluster,bench_pass_latency_cycles,5
cluster,bench_queue_latency_cycles,4
cluster,cell_area_um2,4656.37
cluster,core_area_um2,18918
cluster,die_area_um2,173799
cluster,excepted_endpoints,2982
cluster,exceptions,12
cluster,hold_slack_ns,0.010603
cluster,max_delays_ns,11.0667
cluster,period_ns,1.0667
cluster,power_mw,284.239
cluster,setup_slack_ns,0.070269
cluster,synth_cells,15479
cluster,timed_endpoints,28010
cluster,wire_length_um,413452
cluster_1g0,bench_mac_rate_permille,1000
cluster_1g0,bench_pass_latency_cycles,5
cluster_1g0,bench_queue_latency_cycles,4
cluster_1g0,cell_area_um2,4690.24
cluster_1g0,core_area_um2,18918
cluster_1g0,die_area_um2,173799
cluster_1g0,excepted_endpoints,2982
cluster_1g0,exceptions,12
cluster_1g0,hold_slack_ns,0.013637
cluster_1g0,max_delays_ns,11
cluster_1g0,period_ns,1
cluster_1g0,power_mw,287.931
cluster_1g0,setup_slack_ns,0.053188
cluster_1g0,synth_cells,16175
cluster_1g0,timed_endpoints,28010
cluster_1g0,wire_length_um,436834
core,bench_mac_rate_permille,1000
core,bench_pass_latency_cycles,5
core,bench_queue_latency_cycles,4
core,cell_area_um2,4151.04
core,core_area_um2,18065.2
core,die_area_um2,18065.2
core,excepted_endpoints,0
core,exceptions,2
core,hold_slack_ns,0.011368
core,period_ns,1.0667
core,power_mw,34.9255
core,setup_slack_ns,0.021873
core,synth_cells,19363
core,timed_endpoints,25268
core,wire_length_um,202824
core_1g0,bench_mac_rate_permille,1000
core_1g0,bench_pass_latency_cycles,5
core_1g0,bench_queue_latency_cycles,4
core_1g0,cell_area_um2,4168.92
core_1g0,core_area_um2,18065.2
core_1g0,die_area_um2,18065.2
core_1g0,excepted_endpoints,0
core_1g0,exceptions,2
core_1g0,hold_slack_ns,0.007915
core_1g0,period_ns,1
core_1g0,power_mw,35.3193
core_1g0,setup_slack_ns,0.037056
core_1g0,synth_cells,19419
core_1g0,timed_endpoints,25268
core_1g0,wire_length_um,204938
