name,figure,value
snn_cluster,bench_cycles,40657
snn_cluster,bench_syn_per_cycle_per_tile,1.26327
snn_cluster,cell_area_um2,256449
snn_cluster,core_area_um2,8.46168e+06
snn_cluster,die_area_um2,8.47518e+06
snn_cluster,excepted_endpoints,1198
snn_cluster,exceptions,16
snn_cluster,hold_slack_ns,0.096612
snn_cluster,max_delays_ns,28.5
snn_cluster,period_ns,8.5
snn_cluster,power_mw,168.882
snn_cluster,setup_slack_ns,2.52122
snn_cluster,synth_cells,11283
snn_cluster,timed_endpoints,11335
snn_cluster,wire_length_um,845427
snn_cluster_eco,bench_cycles,40657
snn_cluster_eco,bench_syn_per_cycle_per_tile,1.26327
snn_cluster_eco,cell_area_um2,256449
snn_cluster_eco,core_area_um2,8.46168e+06
snn_cluster_eco,die_area_um2,8.47518e+06
snn_cluster_eco,excepted_endpoints,1198
snn_cluster_eco,exceptions,16
snn_cluster_eco,hold_slack_ns,0.096611
snn_cluster_eco,max_delays_ns,28.5
snn_cluster_eco,period_ns,8.5
snn_cluster_eco,power_mw,168.886
snn_cluster_eco,setup_slack_ns,2.52122
snn_cluster_eco,synth_cells,11292
snn_cluster_eco,timed_endpoints,11335
snn_cluster_eco,wire_length_um,846105
snn_tile,bench_cycles,40657
snn_tile,bench_syn_per_cycle_per_tile,1.26327
snn_tile,cell_area_um2,434380
snn_tile,core_area_um2,1.35797e+06
snn_tile,die_area_um2,1.37129e+06
snn_tile,excepted_endpoints,3564
snn_tile,exceptions,16
snn_tile,hold_slack_ns,0.115223
snn_tile,max_delays_ns,28.5
snn_tile,period_ns,8.5
snn_tile,power_mw,40.7979
snn_tile,setup_slack_ns,0.507008
snn_tile,synth_cells,19213
snn_tile,timed_endpoints,19108
snn_tile,wire_length_um,1.37518e+06
snn_tile_eco,bench_cycles,40657
snn_tile_eco,bench_syn_per_cycle_per_tile,1.26327
snn_tile_eco,cell_area_um2,434380
snn_tile_eco,core_area_um2,1.35797e+06
snn_tile_eco,die_area_um2,1.37129e+06
snn_tile_eco,excepted_endpoints,3564
snn_tile_eco,exceptions,16
snn_tile_eco,hold_slack_ns,0.115223
snn_tile_eco,max_delays_ns,28.5
snn_tile_eco,period_ns,8.5
snn_tile_eco,power_mw,40.7988
snn_tile_eco,setup_slack_ns,0.507008
snn_tile_eco,synth_cells,19240
snn_tile_eco,timed_endpoints,19108
snn_tile_eco,wire_length_um,1.37654e+06
