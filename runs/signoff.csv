name,figure,value
ccb_partition,bench_lane_blocks_per_cycle,0.346955
ccb_partition,bench_latency_cycles,11
ccb_partition,bench_latency_spread_cycles,0
ccb_partition,bench_workload_from_ns,3263.4
ccb_partition,bench_workload_to_ns,53291.7
ccb_partition,cell_area_um2,3669.8
ccb_partition,core_area_um2,7492.49
ccb_partition,die_area_um2,7539.61
ccb_partition,excepted_endpoints,0
ccb_partition,exceptions,4
ccb_partition,hold_slack_ns,0.004745
ccb_partition,period_ns,0.941
ccb_partition,power_mw,41.0458
ccb_partition,setup_slack_ns,0.016747
ccb_partition,synth_cells,20854
ccb_partition,timed_endpoints,19594
ccb_partition,wire_length_um,144799
kearsarge_ccb,bench_lane_blocks_per_cycle,0.346955
kearsarge_ccb,bench_latency_cycles,11
kearsarge_ccb,bench_latency_spread_cycles,0
kearsarge_ccb,bench_workload_from_ns,3263.4
kearsarge_ccb,bench_workload_to_ns,53291.7
kearsarge_ccb,cell_area_um2,4136.39
kearsarge_ccb,core_area_um2,113146
kearsarge_ccb,die_area_um2,113311
kearsarge_ccb,excepted_endpoints,344
kearsarge_ccb,exceptions,18
kearsarge_ccb,hold_slack_ns,0.002136
kearsarge_ccb,max_delays_ns,0.941
kearsarge_ccb,period_ns,0.941
kearsarge_ccb,power_mw,338.996
kearsarge_ccb,setup_slack_ns,0.013935
kearsarge_ccb,synth_cells,15056
kearsarge_ccb,timed_endpoints,32380
kearsarge_ccb,wire_length_um,778864
kearsarge_ccb_capture,bench_lane_blocks_per_cycle,0.346955
kearsarge_ccb_capture,bench_latency_cycles,11
kearsarge_ccb_capture,bench_latency_spread_cycles,0
kearsarge_ccb_capture,bench_workload_from_ns,3263.4
kearsarge_ccb_capture,bench_workload_to_ns,53291.7
kearsarge_ccb_capture,cell_area_um2,4164.18
kearsarge_ccb_capture,core_area_um2,113146
kearsarge_ccb_capture,die_area_um2,113311
kearsarge_ccb_capture,excepted_endpoints,344
kearsarge_ccb_capture,exceptions,18
kearsarge_ccb_capture,hold_slack_ns,0.002136
kearsarge_ccb_capture,max_delays_ns,0.941
kearsarge_ccb_capture,period_ns,0.941
kearsarge_ccb_capture,power_mw,339.068
kearsarge_ccb_capture,setup_slack_ns,0.014034
kearsarge_ccb_capture,synth_cells,15208
kearsarge_ccb_capture,timed_endpoints,32524
kearsarge_ccb_capture,wire_length_um,780530
