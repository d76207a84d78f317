name,figure,value
valongo_ede,bench_estimate_cycles,14638
valongo_ede,cell_area_um2,7380.5
valongo_ede,core_area_um2,22912.4
valongo_ede,die_area_um2,24716.1
valongo_ede,excepted_endpoints,16
valongo_ede,exceptions,6
valongo_ede,hold_slack_ns,0.011902
valongo_ede,max_delays_ns,2.667
valongo_ede,period_ns,0.889
valongo_ede,power_mw,30.9613
valongo_ede,setup_slack_ns,0.042137
valongo_ede,synth_cells,46064
valongo_ede,timed_endpoints,31950
valongo_ede,wire_length_um,387269
valongo_ede_eco,bench_estimate_cycles,14638
valongo_ede_eco,cell_area_um2,7380.5
valongo_ede_eco,core_area_um2,22912.4
valongo_ede_eco,die_area_um2,24716.1
valongo_ede_eco,excepted_endpoints,16
valongo_ede_eco,exceptions,6
valongo_ede_eco,hold_slack_ns,0.011867
valongo_ede_eco,max_delays_ns,2.667
valongo_ede_eco,period_ns,0.889
valongo_ede_eco,power_mw,30.9162
valongo_ede_eco,setup_slack_ns,0.01646
valongo_ede_eco,synth_cells,46064
valongo_ede_eco,timed_endpoints,31950
valongo_ede_eco,wire_length_um,387269
valongo_ede_meco,bench_estimate_cycles,14638
valongo_ede_meco,cell_area_um2,7380.5
valongo_ede_meco,core_area_um2,22912.4
valongo_ede_meco,die_area_um2,24716.1
valongo_ede_meco,excepted_endpoints,16
valongo_ede_meco,exceptions,6
valongo_ede_meco,hold_slack_ns,0.011867
valongo_ede_meco,max_delays_ns,2.667
valongo_ede_meco,period_ns,0.889
valongo_ede_meco,power_mw,30.9267
valongo_ede_meco,setup_slack_ns,0.016544
valongo_ede_meco,synth_cells,46180
valongo_ede_meco,timed_endpoints,31960
valongo_ede_meco,wire_length_um,388106
