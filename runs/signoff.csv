name,figure,value
mds,bench_cycles,7116
mds,bench_cycles_per_event,260
mds,cell_area_um2,4087.62
mds,core_area_um2,11571.1
mds,die_area_um2,12206.7
mds,excepted_endpoints,336
mds,exceptions,8
mds,hold_slack_ns,0.002587
mds,max_delays_ns,1.5
mds,period_ns,1
mds,power_mw,33.6574
mds,setup_slack_ns,0.052084
mds,synth_cells,21020
mds,timed_endpoints,28180
mds,wire_length_um,219067
mds_eco,bench_cycles,7416
mds_eco,bench_cycles_per_event,260
mds_eco,cell_area_um2,4109.13
mds_eco,core_area_um2,11571.1
mds_eco,die_area_um2,12206.7
mds_eco,excepted_endpoints,336
mds_eco,exceptions,8
mds_eco,hold_slack_ns,0.002552
mds_eco,max_delays_ns,1.5
mds_eco,period_ns,1
mds_eco,power_mw,33.3783
mds_eco,setup_slack_ns,0.056983
mds_eco,synth_cells,20274
mds_eco,timed_endpoints,28180
mds_eco,wire_length_um,221764
