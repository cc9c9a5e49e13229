name,figure,value
mds,bench_cycles,7106
mds,bench_cycles_per_event,259
mds,cell_area_um2,4124.48
mds,core_area_um2,11571.1
mds,die_area_um2,12206.7
mds,excepted_endpoints,336
mds,exceptions,8
mds,hold_slack_ns,0.001909
mds,max_delays_ns,1.5
mds,period_ns,1
mds,power_mw,33.7338
mds,setup_slack_ns,0.058903
mds,synth_cells,21020
mds,timed_endpoints,28180
mds,wire_length_um,220962
