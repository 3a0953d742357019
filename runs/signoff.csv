name,figure,value
plrx,bench_eq_tones_per_cycle,1
plrx,cell_area_um2,1.51313e+06
plrx,core_area_um2,4.39943e+06
plrx,die_area_um2,4.49191e+06
plrx,excepted_endpoints,532
plrx,exceptions,18
plrx,hold_slack_ns,0.092856
plrx,max_delays_ns,8.333
plrx,period_ns,8.333
plrx,power_mw,81.9926
plrx,setup_slack_ns,0.447599
plrx,synth_cells,70081
plrx,timed_endpoints,87207
plrx,wire_length_um,6.87928e+06
