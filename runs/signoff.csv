name,figure,value
vpu,bench_load_chain_cycles,6
vpu,bench_mac_busy_pct,100
vpu,cell_area_um2,7602.55
vpu,core_area_um2,20801.4
vpu,die_area_um2,21434.9
vpu,excepted_endpoints,0
vpu,exceptions,2
vpu,hold_slack_ns,0.004973
vpu,period_ns,1.25
vpu,power_mw,56.1043
vpu,setup_slack_ns,0.049081
vpu,synth_cells,47063
vpu,timed_endpoints,39786
vpu,wire_length_um,425725
vpu_eco_ops_stalls,bench_load_chain_cycles,6
vpu_eco_ops_stalls,bench_mac_busy_pct,100
vpu_eco_ops_stalls,cell_area_um2,7561.81
vpu_eco_ops_stalls,core_area_um2,20801.4
vpu_eco_ops_stalls,die_area_um2,21434.9
vpu_eco_ops_stalls,excepted_endpoints,0
vpu_eco_ops_stalls,exceptions,2
vpu_eco_ops_stalls,hold_slack_ns,0.00536
vpu_eco_ops_stalls,period_ns,1.25
vpu_eco_ops_stalls,power_mw,56.0836
vpu_eco_ops_stalls,setup_slack_ns,0.046249
vpu_eco_ops_stalls,synth_cells,46779
vpu_eco_ops_stalls,timed_endpoints,39760
vpu_eco_ops_stalls,wire_length_um,409269
