name,figure,value
mds,bench_cycles,7416
mds,bench_cycles_per_event,260
mds,cell_area_um2,4136.9
mds,core_area_um2,11571.1
mds,cycles_per_event_of_2_2,260
mds,die_area_um2,12206.7
mds,excepted_endpoints,336
mds,exceptions,8
mds,hold_slack_ns,0.000655
mds,logic_energy_nj,21.9649
mds,max_delays_ns,1.5
mds,period_ns,1
mds,power_mw,32.4732
mds,setup_slack_ns,0.221231
mds,slice_energy_nj,62.8376
mds,synth_cells,20197
mds,timed_endpoints,28232
mds,wire_length_um,212715
mds_1200mhz,bench_cycles,7653
mds_1200mhz,bench_cycles_per_event,259
mds_1200mhz,cell_area_um2,4113.63
mds_1200mhz,core_area_um2,11571.1
mds_1200mhz,cycles_per_event_of_2_2,259
mds_1200mhz,die_area_um2,12206.7
mds_1200mhz,excepted_endpoints,336
mds_1200mhz,exceptions,8
mds_1200mhz,hold_slack_ns,0.001288
mds_1200mhz,ir_drop_share_mv,3.507
mds_1200mhz,logic_energy_nj,22.6268
mds_1200mhz,max_delays_ns,1.333
mds_1200mhz,period_ns,0.833
mds_1200mhz,power_mw,33.7747
mds_1200mhz,setup_slack_ns,0.023302
mds_1200mhz,slice_energy_nj,62.3883
mds_1200mhz,synth_cells,20197
mds_1200mhz,timed_endpoints,28232
mds_1200mhz,wire_length_um,216264
mds_2to1,bench_cycles,7416
mds_2to1,bench_cycles_per_event,260
mds_2to1,cell_area_um2,4115.45
mds_2to1,core_area_um2,11703.1
mds_2to1,cycles_per_event_of_2_2,260
mds_2to1,die_area_um2,12206.1
mds_2to1,die_aspect,2.03275
mds_2to1,excepted_endpoints,336
mds_2to1,exceptions,8
mds_2to1,hold_slack_ns,0.00064
mds_2to1,logic_energy_nj,21.7073
mds_2to1,max_delays_ns,1.5
mds_2to1,period_ns,1
mds_2to1,power_mw,32.4056
mds_2to1,setup_slack_ns,0.206598
mds_2to1,slice_energy_nj,62.3357
mds_2to1,synth_cells,20197
mds_2to1,timed_endpoints,28232
mds_2to1,wire_length_um,191839
mds_2to1_1200mhz,bench_cycles,7653
mds_2to1_1200mhz,bench_cycles_per_event,259
mds_2to1_1200mhz,cell_area_um2,4059.39
mds_2to1_1200mhz,core_area_um2,11703.1
mds_2to1_1200mhz,cycles_per_event_of_2_2,259
mds_2to1_1200mhz,die_area_um2,12206.1
mds_2to1_1200mhz,die_aspect,2.03275
mds_2to1_1200mhz,excepted_endpoints,336
mds_2to1_1200mhz,exceptions,8
mds_2to1_1200mhz,hold_slack_ns,0.000614
mds_2to1_1200mhz,ir_drop_share_mv,5.188
mds_2to1_1200mhz,logic_energy_nj,21.8529
mds_2to1_1200mhz,max_delays_ns,1.333
mds_2to1_1200mhz,period_ns,0.833
mds_2to1_1200mhz,power_mw,33.6226
mds_2to1_1200mhz,setup_slack_ns,0.021831
mds_2to1_1200mhz,slice_energy_nj,61.4171
mds_2to1_1200mhz,synth_cells,20197
mds_2to1_1200mhz,timed_endpoints,28232
mds_2to1_1200mhz,wire_length_um,182889
mds_drivers,bench_cycles,7416
mds_drivers,bench_cycles_per_event,260
mds_drivers,cell_area_um2,4142.29
mds_drivers,core_area_um2,11571.1
mds_drivers,cycles_per_event_of_2_2,260
mds_drivers,die_area_um2,12206.7
mds_drivers,excepted_endpoints,336
mds_drivers,exceptions,8
mds_drivers,hold_slack_ns,0.000655
mds_drivers,logic_energy_nj,22.0473
mds_drivers,max_delays_ns,1.5
mds_drivers,period_ns,1
mds_drivers,power_mw,32.4844
mds_drivers,setup_slack_ns,0.221231
mds_drivers,slice_energy_nj,62.92
mds_drivers,synth_cells,20197
mds_drivers,timed_endpoints,28232
mds_drivers,wire_length_um,212806
mds_drivers_1200mhz,bench_cycles,7653
mds_drivers_1200mhz,bench_cycles_per_event,259
mds_drivers_1200mhz,cell_area_um2,4142.29
mds_drivers_1200mhz,core_area_um2,11571.1
mds_drivers_1200mhz,cycles_per_event_of_2_2,259
mds_drivers_1200mhz,die_area_um2,12206.7
mds_drivers_1200mhz,excepted_endpoints,336
mds_drivers_1200mhz,exceptions,8
mds_drivers_1200mhz,hold_slack_ns,0.000655
mds_drivers_1200mhz,logic_energy_nj,22.2268
mds_drivers_1200mhz,max_delays_ns,1.333
mds_drivers_1200mhz,period_ns,0.833
mds_drivers_1200mhz,power_mw,33.7191
mds_drivers_1200mhz,setup_slack_ns,0.054231
mds_drivers_1200mhz,slice_energy_nj,62.0335
mds_drivers_1200mhz,synth_cells,20197
mds_drivers_1200mhz,timed_endpoints,28232
mds_drivers_1200mhz,wire_length_um,212806
