name,figure,value
plrx,bench_eq_tones_per_cycle,1
plrx,cell_area_um2,1.46086e+06
plrx,core_area_um2,4.39943e+06
plrx,die_area_um2,4.49191e+06
plrx,excepted_endpoints,532
plrx,exceptions,14
plrx,hold_slack_ns,0.061349
plrx,max_delays_ns,8.333
plrx,period_ns,8.333
plrx,power_mw,79.8986
plrx,setup_slack_ns,0.664991
plrx,synth_cells,68323
plrx,timed_endpoints,49090
plrx,wire_length_um,6.44194e+06
