name,figure,value
vpu,bench_load_chain_cycles,6
vpu,bench_mac_busy_pct,100
vpu,cell_area_um2,7400.34
vpu,core_area_um2,20801.4
vpu,die_area_um2,21434.9
vpu,excepted_endpoints,0
vpu,exceptions,2
vpu,hold_slack_ns,0.003616
vpu,period_ns,1.25
vpu,power_mw,55.7318
vpu,setup_slack_ns,0.0541
vpu,synth_cells,46537
vpu,timed_endpoints,39574
vpu,wire_length_um,402056
