name,figure,value
tlde,bench_list_cycles,13596
tlde,cell_area_um2,899861
tlde,core_area_um2,4.01931e+06
tlde,die_area_um2,4.10846e+06
tlde,excepted_endpoints,3696
tlde,exceptions,14
tlde,hold_slack_ns,0.028304
tlde,max_delays_ns,68.333
tlde,period_ns,8.333
tlde,power_mw,46.1391
tlde,setup_slack_ns,0.220117
tlde,synth_cells,44541
tlde,timed_endpoints,31598
tlde,wire_length_um,3.01198e+06
tlde_eco,bench_list_cycles,13596
tlde_eco,cell_area_um2,899861
tlde_eco,core_area_um2,4.01931e+06
tlde_eco,die_area_um2,4.10846e+06
tlde_eco,excepted_endpoints,3696
tlde_eco,exceptions,14
tlde_eco,hold_slack_ns,0.028404
tlde_eco,max_delays_ns,68.333
tlde_eco,period_ns,8.333
tlde_eco,power_mw,46.1422
tlde_eco,setup_slack_ns,0.220115
tlde_eco,synth_cells,44294
tlde_eco,timed_endpoints,31598
tlde_eco,wire_length_um,3.01764e+06
