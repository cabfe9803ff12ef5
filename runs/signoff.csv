name,figure,value
derrick_mhx,bench_cycles,15888
derrick_mhx,bench_lines_per_kcycle,500
derrick_mhx,cell_area_um2,20071
derrick_mhx,core_area_um2,44675.6
derrick_mhx,die_area_um2,46603.1
derrick_mhx,excepted_endpoints,8
derrick_mhx,exceptions,5
derrick_mhx,hold_slack_ns,0.003771
derrick_mhx,max_delays_ns,0.888
derrick_mhx,period_ns,0.888889
derrick_mhx,power_mw,209.19
derrick_mhx,setup_slack_ns,0.010671
derrick_mhx,synth_cells,116583
derrick_mhx,timed_endpoints,133293
derrick_mhx,wire_length_um,914323
