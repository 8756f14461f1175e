name,figure,value
vpu,bench_load_chain_cycles,6
vpu,bench_mac_busy_pct,100
vpu,cell_area_um2,8078.97
vpu,core_area_um2,20801.4
vpu,die_area_um2,21434.9
vpu,excepted_endpoints,0
vpu,exceptions,2
vpu,hold_slack_ns,-0.002076
vpu,period_ns,1.25
vpu,power_mw,58.4735
vpu,setup_slack_ns,-0.007044
vpu,synth_cells,47224
vpu,timed_endpoints,39542
vpu,wire_length_um,414766
