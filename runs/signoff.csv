name,figure,value
mds,bench_cycles,7416
mds,bench_cycles_per_event,260
mds,cell_area_um2,4072.18
mds,core_area_um2,11571.1
mds,cycles_per_event_of_2_2,260
mds,die_area_um2,12206.7
mds,excepted_endpoints,352
mds,exceptions,9
mds,hold_slack_ns,0.000663
mds,ir_drop_share_mv,3.424
mds,logic_energy_nj,22.1571
mds,max_delays_ns,7.875
mds,period_ns,1
mds,power_mw,32.493
mds,setup_slack_ns,0.177093
mds,slice_energy_nj,62.9837
mds,synth_cells,20238
mds,timed_endpoints,28232
mds,wire_length_um,212832
mds_1200mhz,bench_cycles,7653
mds_1200mhz,bench_cycles_per_event,259
mds_1200mhz,cell_area_um2,4072.18
mds_1200mhz,core_area_um2,11571.1
mds_1200mhz,cycles_per_event_of_2_2,259
mds_1200mhz,die_area_um2,12206.7
mds_1200mhz,excepted_endpoints,352
mds_1200mhz,exceptions,9
mds_1200mhz,hold_slack_ns,0.000663
mds_1200mhz,ir_drop_share_mv,3.506
mds_1200mhz,logic_energy_nj,22.3666
mds_1200mhz,max_delays_ns,7.708
mds_1200mhz,period_ns,0.833
mds_1200mhz,power_mw,33.7338
mds_1200mhz,setup_slack_ns,0.021462
mds_1200mhz,slice_energy_nj,62.1268
mds_1200mhz,synth_cells,20238
mds_1200mhz,timed_endpoints,28232
mds_1200mhz,wire_length_um,212832
mds_2to1,bench_cycles,7416
mds_2to1,bench_cycles_per_event,260
mds_2to1,cell_area_um2,4095.8
mds_2to1,core_area_um2,11703.1
mds_2to1,cycles_per_event_of_2_2,260
mds_2to1,die_area_um2,12206.1
mds_2to1,die_aspect,2.03275
mds_2to1,excepted_endpoints,352
mds_2to1,exceptions,9
mds_2to1,hold_slack_ns,0.00079
mds_2to1,ir_drop_share_mv,5.068
mds_2to1,logic_energy_nj,22.459
mds_2to1,max_delays_ns,7.875
mds_2to1,period_ns,1
mds_2to1,power_mw,32.508
mds_2to1,setup_slack_ns,0.195604
mds_2to1,slice_energy_nj,63.0951
mds_2to1,synth_cells,20238
mds_2to1,timed_endpoints,28232
mds_2to1,wire_length_um,188248
mds_2to1_1200mhz,bench_cycles,7653
mds_2to1_1200mhz,bench_cycles_per_event,259
mds_2to1_1200mhz,cell_area_um2,4095.8
mds_2to1_1200mhz,core_area_um2,11703.1
mds_2to1_1200mhz,cycles_per_event_of_2_2,259
mds_2to1_1200mhz,die_area_um2,12206.1
mds_2to1_1200mhz,die_aspect,2.03275
mds_2to1_1200mhz,excepted_endpoints,352
mds_2to1_1200mhz,exceptions,9
mds_2to1_1200mhz,hold_slack_ns,0.00079
mds_2to1_1200mhz,ir_drop_share_mv,5.189
mds_2to1_1200mhz,logic_energy_nj,22.6924
mds_2to1_1200mhz,max_delays_ns,7.708
mds_2to1_1200mhz,period_ns,0.833
mds_2to1_1200mhz,power_mw,33.755
mds_2to1_1200mhz,setup_slack_ns,0.028604
mds_2to1_1200mhz,slice_energy_nj,62.2623
mds_2to1_1200mhz,synth_cells,20238
mds_2to1_1200mhz,timed_endpoints,28232
mds_2to1_1200mhz,wire_length_um,188248
