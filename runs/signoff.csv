name,figure,value
ssm_cluster,bench_cycles,6748
ssm_cluster,bench_dense_lane_cycles_per_update,1
ssm_cluster,bench_k_change_stall_max,0
ssm_cluster,bench_lane_cycles_per_update,1
ssm_cluster,bench_power_k1_end_ns,1637.1
ssm_cluster,bench_power_k1_start_ns,142.6
ssm_cluster,bench_power_k4_end_ns,5160
ssm_cluster,bench_power_k4_start_ns,2170.9
ssm_cluster,cell_area_um2,4265.51
ssm_cluster,core_area_um2,144615
ssm_cluster,die_area_um2,148105
ssm_cluster,excepted_endpoints,560
ssm_cluster,exceptions,11
ssm_cluster,hold_slack_ns,0.005148
ssm_cluster,max_delays_ns,12.4999
ssm_cluster,period_ns,0.8333
ssm_cluster,power_mw,232.449
ssm_cluster,setup_slack_ns,0.021122
ssm_cluster,synth_cells,13282
ssm_cluster,timed_endpoints,24746
ssm_cluster,wire_length_um,1.01857e+06
ssm_cluster_eco1,bench_cycles,6748
ssm_cluster_eco1,bench_dense_lane_cycles_per_update,1
ssm_cluster_eco1,bench_k_change_stall_max,0
ssm_cluster_eco1,bench_lane_cycles_per_update,1
ssm_cluster_eco1,bench_power_k1_end_ns,1637.1
ssm_cluster_eco1,bench_power_k1_start_ns,142.6
ssm_cluster_eco1,bench_power_k4_end_ns,5160
ssm_cluster_eco1,bench_power_k4_start_ns,2170.9
ssm_cluster_eco1,cell_area_um2,4265.51
ssm_cluster_eco1,core_area_um2,144615
ssm_cluster_eco1,die_area_um2,148105
ssm_cluster_eco1,excepted_endpoints,560
ssm_cluster_eco1,exceptions,11
ssm_cluster_eco1,hold_slack_ns,0.005148
ssm_cluster_eco1,max_delays_ns,12.4999
ssm_cluster_eco1,period_ns,0.8333
ssm_cluster_eco1,power_mw,234.074
ssm_cluster_eco1,setup_slack_ns,0.021122
ssm_cluster_eco1,synth_cells,13282
ssm_cluster_eco1,timed_endpoints,24746
ssm_cluster_eco1,wire_length_um,1.01857e+06
ssm_cluster_eco2,bench_cycles,6748
ssm_cluster_eco2,bench_dense_lane_cycles_per_update,1
ssm_cluster_eco2,bench_k_change_stall_max,0
ssm_cluster_eco2,bench_lane_cycles_per_update,1
ssm_cluster_eco2,bench_power_k1_end_ns,1637.1
ssm_cluster_eco2,bench_power_k1_start_ns,142.6
ssm_cluster_eco2,bench_power_k4_end_ns,5160
ssm_cluster_eco2,bench_power_k4_start_ns,2170.9
ssm_cluster_eco2,cell_area_um2,4265.51
ssm_cluster_eco2,core_area_um2,144615
ssm_cluster_eco2,die_area_um2,148105
ssm_cluster_eco2,excepted_endpoints,560
ssm_cluster_eco2,exceptions,11
ssm_cluster_eco2,hold_slack_ns,0.005148
ssm_cluster_eco2,max_delays_ns,12.4999
ssm_cluster_eco2,period_ns,0.8333
ssm_cluster_eco2,power_mw,234.074
ssm_cluster_eco2,setup_slack_ns,0.021122
ssm_cluster_eco2,synth_cells,13282
ssm_cluster_eco2,timed_endpoints,24746
ssm_cluster_eco2,wire_length_um,1.01857e+06
ssm_tile,bench_cycles,6748
ssm_tile,bench_dense_lane_cycles_per_update,1
ssm_tile,bench_k_change_stall_max,0
ssm_tile,bench_lane_cycles_per_update,1
ssm_tile,bench_power_k1_end_ns,1637.1
ssm_tile,bench_power_k1_start_ns,142.6
ssm_tile,bench_power_k4_end_ns,5160
ssm_tile,bench_power_k4_start_ns,2170.9
ssm_tile,cell_area_um2,7454.97
ssm_tile,core_area_um2,11664
ssm_tile,die_area_um2,12135.2
ssm_tile,excepted_endpoints,0
ssm_tile,exceptions,4
ssm_tile,hold_slack_ns,0.016079
ssm_tile,period_ns,0.8333
ssm_tile,power_mw,25.049
ssm_tile,setup_slack_ns,0.022481
ssm_tile,synth_cells,40432
ssm_tile,timed_endpoints,37840
ssm_tile,wire_length_um,231335
ssm_tile_eco1,bench_cycles,6748
ssm_tile_eco1,bench_dense_lane_cycles_per_update,1
ssm_tile_eco1,bench_k_change_stall_max,0
ssm_tile_eco1,bench_lane_cycles_per_update,1
ssm_tile_eco1,bench_power_k1_end_ns,1637.1
ssm_tile_eco1,bench_power_k1_start_ns,142.6
ssm_tile_eco1,bench_power_k4_end_ns,5160
ssm_tile_eco1,bench_power_k4_start_ns,2170.9
ssm_tile_eco1,cell_area_um2,7489.64
ssm_tile_eco1,core_area_um2,11664
ssm_tile_eco1,die_area_um2,12135.2
ssm_tile_eco1,excepted_endpoints,0
ssm_tile_eco1,exceptions,4
ssm_tile_eco1,hold_slack_ns,0.016078
ssm_tile_eco1,period_ns,0.8333
ssm_tile_eco1,power_mw,25.2522
ssm_tile_eco1,setup_slack_ns,0.023729
ssm_tile_eco1,synth_cells,41035
ssm_tile_eco1,timed_endpoints,37840
ssm_tile_eco1,wire_length_um,237353
ssm_tile_eco2,bench_cycles,6748
ssm_tile_eco2,bench_dense_lane_cycles_per_update,1
ssm_tile_eco2,bench_k_change_stall_max,0
ssm_tile_eco2,bench_lane_cycles_per_update,1
ssm_tile_eco2,bench_power_k1_end_ns,1637.1
ssm_tile_eco2,bench_power_k1_start_ns,142.6
ssm_tile_eco2,bench_power_k4_end_ns,5160
ssm_tile_eco2,bench_power_k4_start_ns,2170.9
ssm_tile_eco2,cell_area_um2,7489.64
ssm_tile_eco2,core_area_um2,11664
ssm_tile_eco2,die_area_um2,12135.2
ssm_tile_eco2,excepted_endpoints,0
ssm_tile_eco2,exceptions,4
ssm_tile_eco2,hold_slack_ns,0.016078
ssm_tile_eco2,period_ns,0.8333
ssm_tile_eco2,power_mw,25.2522
ssm_tile_eco2,setup_slack_ns,0.023729
ssm_tile_eco2,synth_cells,41035
ssm_tile_eco2,timed_endpoints,37840
ssm_tile_eco2,wire_length_um,237353
