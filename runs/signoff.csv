name,figure,value
snn_cluster,bench_cycles,40734
snn_cluster,bench_syn_per_cycle_per_tile,1.26088
snn_cluster,cell_area_um2,258726
snn_cluster,core_area_um2,8.46168e+06
snn_cluster,die_area_um2,8.47518e+06
snn_cluster,excepted_endpoints,1198
snn_cluster,exceptions,16
snn_cluster,hold_slack_ns,0.044063
snn_cluster,max_delays_ns,27.5
snn_cluster,period_ns,7.5
snn_cluster,power_mw,167.846
snn_cluster,setup_slack_ns,0.836897
snn_cluster,synth_cells,10329
snn_cluster,timed_endpoints,11369
snn_cluster,wire_length_um,827828
snn_tile,bench_cycles,40734
snn_tile,bench_syn_per_cycle_per_tile,1.26088
snn_tile,cell_area_um2,430628
snn_tile,core_area_um2,1.35797e+06
snn_tile,die_area_um2,1.37129e+06
snn_tile,excepted_endpoints,3564
snn_tile,exceptions,16
snn_tile,hold_slack_ns,0.120858
snn_tile,max_delays_ns,27.5
snn_tile,period_ns,7.5
snn_tile,power_mw,41.2667
snn_tile,setup_slack_ns,0.295894
snn_tile,synth_cells,17977
snn_tile,timed_endpoints,19188
snn_tile,wire_length_um,1.34136e+06
