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
iapetus_dfe_eco1,bench_frame_cycles_8tap,15547
iapetus_dfe_eco1,cell_area_um2,1.56029e+06
iapetus_dfe_eco1,core_area_um2,5.33634e+06
iapetus_dfe_eco1,die_area_um2,5.43899e+06
iapetus_dfe_eco1,eco_cells,331
iapetus_dfe_eco1,excepted_endpoints,326
iapetus_dfe_eco1,exceptions,12
iapetus_dfe_eco1,hold_slack_ns,0.048981
iapetus_dfe_eco1,max_delays_ns,48.696
iapetus_dfe_eco1,period_ns,8.696
iapetus_dfe_eco1,power_mw,102.415
iapetus_dfe_eco1,setup_slack_ns,0.068014
iapetus_dfe_eco1,synth_cells,124352
iapetus_dfe_eco1,timed_endpoints,47717
iapetus_dfe_eco1,wire_length_um,4.70294e+06
iapetus_dfe_eco2,bench_frame_cycles_8tap,15547
iapetus_dfe_eco2,cell_area_um2,1.56105e+06
iapetus_dfe_eco2,core_area_um2,5.33634e+06
iapetus_dfe_eco2,die_area_um2,5.43899e+06
iapetus_dfe_eco2,eco_cells,17
iapetus_dfe_eco2,excepted_endpoints,326
iapetus_dfe_eco2,exceptions,12
iapetus_dfe_eco2,hold_slack_ns,0.048814
iapetus_dfe_eco2,max_delays_ns,48.696
iapetus_dfe_eco2,period_ns,8.696
iapetus_dfe_eco2,power_mw,102.43
iapetus_dfe_eco2,setup_slack_ns,0.068012
iapetus_dfe_eco2,synth_cells,123875
iapetus_dfe_eco2,timed_endpoints,47727
iapetus_dfe_eco2,wire_length_um,4.70913e+06
