name,figure,value
cluster,bench_mac_rate_permille,1000
cluster,bench_pass_latency_cycles,5
cluster,bench_queue_latency_cycles,4
cluster,cell_area_um2,4564.72
cluster,core_area_um2,18918
cluster,die_area_um2,173799
cluster,excepted_endpoints,2982
cluster,exceptions,12
cluster,hold_slack_ns,0.002367
cluster,max_delays_ns,11.0667
cluster,period_ns,1.0667
cluster,power_mw,285.978
cluster,setup_slack_ns,0.075916
cluster,synth_cells,15564
cluster,timed_endpoints,28062
cluster,wire_length_um,411164
cluster_1g0,bench_mac_rate_permille,1000
cluster_1g0,bench_pass_latency_cycles,5
cluster_1g0,bench_queue_latency_cycles,4
cluster_1g0,cell_area_um2,4579.71
cluster_1g0,core_area_um2,18918
cluster_1g0,die_area_um2,173799
cluster_1g0,excepted_endpoints,2982
cluster_1g0,exceptions,12
cluster_1g0,hold_slack_ns,0.003892
cluster_1g0,max_delays_ns,11
cluster_1g0,period_ns,1
cluster_1g0,power_mw,288.141
cluster_1g0,setup_slack_ns,0.049426
cluster_1g0,synth_cells,15662
cluster_1g0,timed_endpoints,28062
cluster_1g0,wire_length_um,409369
cluster_1g0_eco,bench_mac_rate_permille,1000
cluster_1g0_eco,bench_pass_latency_cycles,5
cluster_1g0_eco,bench_queue_latency_cycles,4
cluster_1g0_eco,cell_area_um2,4567.13
cluster_1g0_eco,core_area_um2,18918
cluster_1g0_eco,die_area_um2,173799
cluster_1g0_eco,excepted_endpoints,2986
cluster_1g0_eco,exceptions,12
cluster_1g0_eco,hold_slack_ns,0.002002
cluster_1g0_eco,max_delays_ns,11
cluster_1g0_eco,period_ns,1
cluster_1g0_eco,power_mw,288.216
cluster_1g0_eco,setup_slack_ns,0.030347
cluster_1g0_eco,synth_cells,16147
cluster_1g0_eco,timed_endpoints,28066
cluster_1g0_eco,wire_length_um,412080
cluster_eco,bench_mac_rate_permille,1000
cluster_eco,bench_pass_latency_cycles,5
cluster_eco,bench_queue_latency_cycles,4
cluster_eco,cell_area_um2,4625.42
cluster_eco,core_area_um2,18918
cluster_eco,die_area_um2,173799
cluster_eco,excepted_endpoints,2986
cluster_eco,exceptions,12
cluster_eco,hold_slack_ns,0.00434
cluster_eco,max_delays_ns,11.0667
cluster_eco,period_ns,1.0667
cluster_eco,power_mw,284.207
cluster_eco,setup_slack_ns,0.061011
cluster_eco,synth_cells,15503
cluster_eco,timed_endpoints,28066
cluster_eco,wire_length_um,410792
core,bench_mac_rate_permille,1000
core,bench_pass_latency_cycles,5
core,bench_queue_latency_cycles,4
core,cell_area_um2,4110.52
core,core_area_um2,18065.2
core,die_area_um2,18065.2
core,excepted_endpoints,0
core,exceptions,2
core,hold_slack_ns,0.007518
core,period_ns,1.0667
core,power_mw,35.1252
core,setup_slack_ns,0.02415
core,synth_cells,19398
core,timed_endpoints,25316
core,wire_length_um,205780
core_1g0,bench_mac_rate_permille,1000
core_1g0,bench_pass_latency_cycles,5
core_1g0,bench_queue_latency_cycles,4
core_1g0,cell_area_um2,4100.7
core_1g0,core_area_um2,18065.2
core_1g0,die_area_um2,18065.2
core_1g0,excepted_endpoints,0
core_1g0,exceptions,2
core_1g0,hold_slack_ns,0.007558
core_1g0,period_ns,1
core_1g0,power_mw,35.3571
core_1g0,setup_slack_ns,0.025601
core_1g0,synth_cells,19468
core_1g0,timed_endpoints,25316
core_1g0,wire_length_um,205972
