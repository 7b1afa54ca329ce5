name,figure,value
cluster,bench_mac_rate_permille,1000
cluster,bench_pass_latency_cycles,5
cluster,bench_queue_latency_cycles,4
cluster,cell_area_um2,4623.74
cluster,core_area_um2,18918
cluster,die_area_um2,173799
cluster,excepted_endpoints,2982
cluster,exceptions,12
cluster,hold_slack_ns,0.007852
cluster,max_delays_ns,11.0667
cluster,period_ns,1.0667
cluster,power_mw,284.232
cluster,setup_slack_ns,0.056149
cluster,synth_cells,15493
cluster,timed_endpoints,28010
cluster,wire_length_um,412136
core,bench_mac_rate_permille,1000
core,bench_pass_latency_cycles,5
core,bench_queue_latency_cycles,4
core,cell_area_um2,4076.44
core,core_area_um2,18065.2
core,die_area_um2,18065.2
core,excepted_endpoints,0
core,exceptions,2
core,hold_slack_ns,0.006346
core,period_ns,1.0667
core,power_mw,34.9211
core,setup_slack_ns,0.034025
core,synth_cells,19363
core,timed_endpoints,25268
core,wire_length_um,202081
