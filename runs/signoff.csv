name,figure,value
mds,bench_cycles,7416
mds,bench_cycles_per_event,260
mds,cell_area_um2,4071.81
mds,core_area_um2,11571.1
mds,cycles_per_event_of_2_2,260
mds,die_area_um2,12206.7
mds,excepted_endpoints,336
mds,exceptions,8
mds,hold_slack_ns,0.000663
mds,ir_drop_share_mv,3.424
mds,logic_energy_nj,22.1584
mds,max_delays_ns,1.5
mds,period_ns,1
mds,power_mw,32.4931
mds,setup_slack_ns,0.177095
mds,slice_energy_nj,62.9851
mds,synth_cells,20197
mds,timed_endpoints,28232
mds,wire_length_um,212757
mds_1200mhz,bench_cycles,7653
mds_1200mhz,bench_cycles_per_event,259
mds_1200mhz,cell_area_um2,4071.81
mds_1200mhz,core_area_um2,11571.1
mds_1200mhz,cycles_per_event_of_2_2,259
mds_1200mhz,die_area_um2,12206.7
mds_1200mhz,excepted_endpoints,336
mds_1200mhz,exceptions,8
mds_1200mhz,hold_slack_ns,0.000663
mds_1200mhz,ir_drop_share_mv,3.506
mds_1200mhz,logic_energy_nj,22.3677
mds_1200mhz,max_delays_ns,1.333
mds_1200mhz,period_ns,0.833
mds_1200mhz,power_mw,33.7339
mds_1200mhz,setup_slack_ns,0.021459
mds_1200mhz,slice_energy_nj,62.1279
mds_1200mhz,synth_cells,20197
mds_1200mhz,timed_endpoints,28232
mds_1200mhz,wire_length_um,212757
mds_2to1,bench_cycles,7416
mds_2to1,bench_cycles_per_event,260
mds_2to1,cell_area_um2,4095.59
mds_2to1,core_area_um2,11703.1
mds_2to1,cycles_per_event_of_2_2,260
mds_2to1,die_area_um2,12206.1
mds_2to1,die_aspect,2.03275
mds_2to1,excepted_endpoints,336
mds_2to1,exceptions,8
mds_2to1,hold_slack_ns,0.00079
mds_2to1,ir_drop_share_mv,5.068
mds_2to1,logic_energy_nj,22.4585
mds_2to1,max_delays_ns,1.5
mds_2to1,period_ns,1
mds_2to1,power_mw,32.5079
mds_2to1,setup_slack_ns,0.195604
mds_2to1,slice_energy_nj,63.0946
mds_2to1,synth_cells,20197
mds_2to1,timed_endpoints,28232
mds_2to1,wire_length_um,188228
mds_2to1_1200mhz,bench_cycles,7653
mds_2to1_1200mhz,bench_cycles_per_event,259
mds_2to1_1200mhz,cell_area_um2,4095.59
mds_2to1_1200mhz,core_area_um2,11703.1
mds_2to1_1200mhz,cycles_per_event_of_2_2,259
mds_2to1_1200mhz,die_area_um2,12206.1
mds_2to1_1200mhz,die_aspect,2.03275
mds_2to1_1200mhz,excepted_endpoints,336
mds_2to1_1200mhz,exceptions,8
mds_2to1_1200mhz,hold_slack_ns,0.00079
mds_2to1_1200mhz,ir_drop_share_mv,5.189
mds_2to1_1200mhz,logic_energy_nj,22.692
mds_2to1_1200mhz,max_delays_ns,1.333
mds_2to1_1200mhz,period_ns,0.833
mds_2to1_1200mhz,power_mw,33.7549
mds_2to1_1200mhz,setup_slack_ns,0.028604
mds_2to1_1200mhz,slice_energy_nj,62.2618
mds_2to1_1200mhz,synth_cells,20197
mds_2to1_1200mhz,timed_endpoints,28232
mds_2to1_1200mhz,wire_length_um,188228
