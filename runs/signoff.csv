name,figure,value
snn_cluster,bench_cycles,42243
snn_cluster,bench_syn_per_cycle_per_tile,1.2
snn_cluster,cell_area_um2,253218
snn_cluster,core_area_um2,8.46168e+06
snn_cluster,die_area_um2,8.47518e+06
snn_cluster,excepted_endpoints,1148
snn_cluster,exceptions,16
snn_cluster,hold_slack_ns,0.099048
snn_cluster,max_delays_ns,28.5
snn_cluster,period_ns,8.5
snn_cluster,setup_slack_ns,2.03482
snn_cluster,synth_cells,11340
snn_cluster,timed_endpoints,11258
snn_cluster,wire_length_um,834263
