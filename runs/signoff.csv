name,figure,value
derrick_mhx,bench_cycles,15888
derrick_mhx,bench_lines_per_kcycle,500
derrick_mhx,cell_area_um2,19811.1
derrick_mhx,core_area_um2,40893.4
derrick_mhx,die_area_um2,42744.4
derrick_mhx,excepted_endpoints,8
derrick_mhx,exceptions,6
derrick_mhx,hold_slack_ns,0.003918
derrick_mhx,max_delays_ns,0.888
derrick_mhx,period_ns,0.888889
derrick_mhx,power_mw,208.53
derrick_mhx,setup_slack_ns,0.010098
derrick_mhx,synth_cells,114173
derrick_mhx,timed_endpoints,107258
derrick_mhx,wire_length_um,910340
