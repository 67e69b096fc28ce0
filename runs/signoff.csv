name,figure,value
iapetus_dfe,bench_frame_cycles_8tap,18055
iapetus_dfe,cell_area_um2,1.43545e+06
iapetus_dfe,core_area_um2,5.33634e+06
iapetus_dfe,die_area_um2,5.43899e+06
iapetus_dfe,excepted_endpoints,324
iapetus_dfe,exceptions,12
iapetus_dfe,hold_slack_ns,0.064642
iapetus_dfe,max_delays_ns,48.696
iapetus_dfe,period_ns,8.696
iapetus_dfe,power_mw,76.3857
iapetus_dfe,setup_slack_ns,0.229192
iapetus_dfe,synth_cells,109925
iapetus_dfe,timed_endpoints,47766
iapetus_dfe,wire_length_um,4.72942e+06
iapetus_dfe_eco1,bench_frame_cycles_8tap,18055
iapetus_dfe_eco1,cell_area_um2,1.44348e+06
iapetus_dfe_eco1,core_area_um2,5.33634e+06
iapetus_dfe_eco1,die_area_um2,5.43899e+06
iapetus_dfe_eco1,eco_cells,354
iapetus_dfe_eco1,excepted_endpoints,324
iapetus_dfe_eco1,exceptions,12
iapetus_dfe_eco1,hold_slack_ns,0.059838
iapetus_dfe_eco1,max_delays_ns,48.696
iapetus_dfe_eco1,period_ns,8.696
iapetus_dfe_eco1,power_mw,76.6716
iapetus_dfe_eco1,setup_slack_ns,0.18765
iapetus_dfe_eco1,synth_cells,110588
iapetus_dfe_eco1,timed_endpoints,47910
iapetus_dfe_eco1,wire_length_um,4.76271e+06
iapetus_dfe_eco2,bench_frame_cycles_8tap,18055
iapetus_dfe_eco2,cell_area_um2,1.44394e+06
iapetus_dfe_eco2,core_area_um2,5.33634e+06
iapetus_dfe_eco2,die_area_um2,5.43899e+06
iapetus_dfe_eco2,eco_cells,18
iapetus_dfe_eco2,excepted_endpoints,324
iapetus_dfe_eco2,exceptions,12
iapetus_dfe_eco2,hold_slack_ns,0.059954
iapetus_dfe_eco2,max_delays_ns,48.696
iapetus_dfe_eco2,period_ns,8.696
iapetus_dfe_eco2,power_mw,76.6853
iapetus_dfe_eco2,setup_slack_ns,0.187659
iapetus_dfe_eco2,synth_cells,110346
iapetus_dfe_eco2,timed_endpoints,47920
iapetus_dfe_eco2,wire_length_um,4.76648e+06
