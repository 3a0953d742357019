name,figure,value
plrx,bench_eq_tones_per_cycle,1
plrx,cell_area_um2,1.51741e+06
plrx,core_area_um2,4.39943e+06
plrx,die_area_um2,4.49191e+06
plrx,excepted_endpoints,532
plrx,exceptions,18
plrx,hold_slack_ns,0.1029
plrx,max_delays_ns,8.333
plrx,period_ns,8.333
plrx,power_mw,82.004
plrx,setup_slack_ns,0.405309
plrx,synth_cells,70193
plrx,timed_endpoints,87283
plrx,wire_length_um,6.72508e+06
plrx_eco,bench_eq_tones_per_cycle,1
plrx_eco,cell_area_um2,1.51313e+06
plrx_eco,core_area_um2,4.39943e+06
plrx_eco,die_area_um2,4.49191e+06
plrx_eco,excepted_endpoints,532
plrx_eco,exceptions,18
plrx_eco,hold_slack_ns,0.092856
plrx_eco,max_delays_ns,8.333
plrx_eco,period_ns,8.333
plrx_eco,power_mw,81.9936
plrx_eco,setup_slack_ns,0.447608
plrx_eco,synth_cells,70118
plrx_eco,timed_endpoints,87215
plrx_eco,wire_length_um,6.88455e+06
