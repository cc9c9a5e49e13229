# Power recovery of release 3.0 on the locked workload
# The workload sends events back to back, so its length follows the slice and power alone could
# fall with no energy saved. The targets are energies against release 2.2's layout at this bin
# (r28): the logic's (power less the macros' group, times the workload's length) was 29.538 nJ and
# the slice's own (the workload's energy less the specification's 24 mW for the macros) 69.278 nJ.
# They must fall by 15% and 10%, at no more cycles per event than release 2.2's.
[[goal]]
figure = "logic_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"
max = 25.107

[[goal]]
figure = "slice_energy_nj"
value = "workload_energy_nj - 24 * workload_ns / 1000"
max = 62.350

[[goal]]
figure = "cycles_per_event_of_2_2"
value = "bench_cycles_per_event"
max = 259
