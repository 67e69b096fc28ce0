name,figure,value
iapetus_dfe,bench_frame_cycles_8tap,15547
iapetus_dfe,cell_area_um2,1.42402e+06
iapetus_dfe,core_area_um2,5.33634e+06
iapetus_dfe,die_area_um2,5.43899e+06
iapetus_dfe,excepted_endpoints,324
iapetus_dfe,exceptions,12
iapetus_dfe,hold_slack_ns,0.031779
iapetus_dfe,max_delays_ns,48.696
iapetus_dfe,period_ns,8.696
iapetus_dfe,power_mw,74.5127
iapetus_dfe,setup_slack_ns,0.103348
iapetus_dfe,synth_cells,109818
iapetus_dfe,timed_endpoints,47766
iapetus_dfe,wire_length_um,4.70036e+06
iapetus_dfe_eco1,bench_frame_cycles_8tap,15547
iapetus_dfe_eco1,cell_area_um2,1.43203e+06
iapetus_dfe_eco1,core_area_um2,5.33634e+06
iapetus_dfe_eco1,die_area_um2,5.43899e+06
iapetus_dfe_eco1,eco_cells,344
iapetus_dfe_eco1,excepted_endpoints,324
iapetus_dfe_eco1,exceptions,12
iapetus_dfe_eco1,hold_slack_ns,0.032596
iapetus_dfe_eco1,max_delays_ns,48.696
iapetus_dfe_eco1,period_ns,8.696
iapetus_dfe_eco1,power_mw,74.7938
iapetus_dfe_eco1,setup_slack_ns,0.142788
iapetus_dfe_eco1,synth_cells,110313
iapetus_dfe_eco1,timed_endpoints,47910
iapetus_dfe_eco1,wire_length_um,4.73656e+06
iapetus_dfe_eco2,bench_frame_cycles_8tap,15547
iapetus_dfe_eco2,cell_area_um2,1.43254e+06
iapetus_dfe_eco2,core_area_um2,5.33634e+06
iapetus_dfe_eco2,die_area_um2,5.43899e+06
iapetus_dfe_eco2,eco_cells,16
iapetus_dfe_eco2,excepted_endpoints,324
iapetus_dfe_eco2,exceptions,12
iapetus_dfe_eco2,hold_slack_ns,0.032627
iapetus_dfe_eco2,max_delays_ns,48.696
iapetus_dfe_eco2,period_ns,8.696
iapetus_dfe_eco2,power_mw,74.8063
iapetus_dfe_eco2,setup_slack_ns,0.1431
iapetus_dfe_eco2,synth_cells,110491
iapetus_dfe_eco2,timed_endpoints,47920
iapetus_dfe_eco2,wire_length_um,4.7405e+06
