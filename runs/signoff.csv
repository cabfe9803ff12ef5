name,figure,value
derrick_mhx,bench_cycles,15888
derrick_mhx,bench_lines_per_kcycle,500
derrick_mhx,cell_area_um2,19969.6
derrick_mhx,core_area_um2,41164.1
derrick_mhx,die_area_um2,42972.8
derrick_mhx,excepted_endpoints,8
derrick_mhx,exceptions,6
derrick_mhx,hold_slack_ns,0.001525
derrick_mhx,max_delays_ns,0.888
derrick_mhx,period_ns,0.888889
derrick_mhx,power_mw,209.156
derrick_mhx,setup_slack_ns,0.000687
derrick_mhx,synth_cells,115200
derrick_mhx,timed_endpoints,107762
derrick_mhx,wire_length_um,917790
