name,figure,value
mds,bench_cycles,7416
mds,bench_cycles_per_event,260
mds,cell_area_um2,4183.86
mds,core_area_um2,11571.1
mds,die_area_um2,12206.7
mds,excepted_endpoints,336
mds,exceptions,8
mds,hold_slack_ns,0.000813
mds,max_delays_ns,1.5
mds,period_ns,1
mds,power_mw,33.4386
mds,setup_slack_ns,0.178108
mds,synth_cells,20490
mds,timed_endpoints,28180
mds,wire_length_um,214686
mds_1200mhz,bench_cycles,7653
mds_1200mhz,bench_cycles_per_event,259
mds_1200mhz,cell_area_um2,4183.86
mds_1200mhz,core_area_um2,11571.1
mds_1200mhz,die_area_um2,12206.7
mds_1200mhz,excepted_endpoints,336
mds_1200mhz,exceptions,8
mds_1200mhz,hold_slack_ns,0.000813
mds_1200mhz,max_delays_ns,1.333
mds_1200mhz,period_ns,0.833
mds_1200mhz,power_mw,34.854
mds_1200mhz,setup_slack_ns,0.046035
mds_1200mhz,synth_cells,20490
mds_1200mhz,timed_endpoints,28180
mds_1200mhz,wire_length_um,214686
mds_zero_residual,bench_cycles,7416
mds_zero_residual,bench_cycles_per_event,260
mds_zero_residual,cell_area_um2,4183.86
mds_zero_residual,core_area_um2,11571.1
mds_zero_residual,die_area_um2,12206.7
mds_zero_residual,excepted_endpoints,336
mds_zero_residual,exceptions,8
mds_zero_residual,hold_slack_ns,0.000813
mds_zero_residual,max_delays_ns,1.5
mds_zero_residual,period_ns,1
mds_zero_residual,power_mw,33.4388
mds_zero_residual,setup_slack_ns,0.177437
mds_zero_residual,synth_cells,20543
mds_zero_residual,timed_endpoints,28184
mds_zero_residual,wire_length_um,215337
mds_zero_residual_1200mhz,bench_cycles,7653
mds_zero_residual_1200mhz,bench_cycles_per_event,259
mds_zero_residual_1200mhz,cell_area_um2,4183.86
mds_zero_residual_1200mhz,core_area_um2,11571.1
mds_zero_residual_1200mhz,die_area_um2,12206.7
mds_zero_residual_1200mhz,excepted_endpoints,336
mds_zero_residual_1200mhz,exceptions,8
mds_zero_residual_1200mhz,hold_slack_ns,0.000813
mds_zero_residual_1200mhz,max_delays_ns,1.333
mds_zero_residual_1200mhz,period_ns,0.833
mds_zero_residual_1200mhz,power_mw,34.8542
mds_zero_residual_1200mhz,setup_slack_ns,0.046036
mds_zero_residual_1200mhz,synth_cells,20543
mds_zero_residual_1200mhz,timed_endpoints,28184
mds_zero_residual_1200mhz,wire_length_um,215337
