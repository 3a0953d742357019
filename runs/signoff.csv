name,figure,value
plrx,bench_eq_tones_per_cycle,1
plrx,cell_area_um2,1.45895e+06
plrx,core_area_um2,4.39943e+06
plrx,die_area_um2,4.49191e+06
plrx,excepted_endpoints,532
plrx,exceptions,14
plrx,hold_slack_ns,0.054584
plrx,max_delays_ns,8.333
plrx,period_ns,8.333
plrx,power_mw,78.9739
plrx,setup_slack_ns,0.657049
plrx,synth_cells,68250
plrx,timed_endpoints,49084
plrx,wire_length_um,6.39915e+06
