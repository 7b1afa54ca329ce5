name,figure,value
cluster,bench_mac_rate_permille,1000
cluster,bench_pass_latency_cycles,5
cluster,bench_queue_latency_cycles,4
cluster,cell_area_um2,4619.66
cluster,core_area_um2,18918
cluster,die_area_um2,173799
cluster,excepted_endpoints,2982
cluster,exceptions,12
cluster,hold_slack_ns,0.008405
cluster,max_delays_ns,11.0667
cluster,period_ns,1.0667
cluster,power_mw,436.483
cluster,setup_slack_ns,0.023551
cluster,synth_cells,15454
cluster,timed_endpoints,28010
cluster,wire_length_um,413056
core,bench_mac_rate_permille,1000
core,bench_pass_latency_cycles,5
core,bench_queue_latency_cycles,4
core,cell_area_um2,4109.5
core,core_area_um2,18065.2
core,die_area_um2,18065.2
core,excepted_endpoints,0
core,exceptions,2
core,hold_slack_ns,0.010046
core,period_ns,1.0667
core,power_mw,53.9558
core,setup_slack_ns,0.040141
core,synth_cells,19396
core,timed_endpoints,25252
core,wire_length_um,204421
