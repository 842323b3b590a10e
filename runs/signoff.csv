name,figure,value
tlde,bench_list_cycles,13512
tlde,cell_area_um2,1.09461e+06
tlde,core_area_um2,4.32913e+06
tlde,die_area_um2,4.42983e+06
tlde,excepted_endpoints,3148
tlde,exceptions,14
tlde,hold_slack_ns,0.081475
tlde,max_delays_ns,68.333
tlde,period_ns,8.333
tlde,power_mw,56.4636
tlde,setup_slack_ns,0.232915
tlde,synth_cells,61304
tlde,timed_endpoints,38152
tlde,wire_length_um,3.63513e+06
