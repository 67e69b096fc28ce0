name,figure,value
iapetus_dfe,bench_frame_cycles_8tap,15547
iapetus_dfe,cell_area_um2,1.55214e+06
iapetus_dfe,core_area_um2,5.33634e+06
iapetus_dfe,die_area_um2,5.43899e+06
iapetus_dfe,excepted_endpoints,326
iapetus_dfe,exceptions,12
iapetus_dfe,hold_slack_ns,0.050928
iapetus_dfe,max_delays_ns,48.696
iapetus_dfe,period_ns,8.696
iapetus_dfe,power_mw,102.142
iapetus_dfe,setup_slack_ns,0.395403
iapetus_dfe,synth_cells,124104
iapetus_dfe,timed_endpoints,47573
iapetus_dfe,wire_length_um,4.66676e+06
