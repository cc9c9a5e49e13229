# Energies on the locked workload, recorded beside release 2.2's at this bin (r28: logic 29.192 nJ,
# the slice's own 69.998 nJ); the targets of release 3.0 stand at 1.2 GHz.
[[goal]]
figure = "logic_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"

[[goal]]
figure = "slice_energy_nj"
value = "workload_energy_nj - 24 * workload_ns / 1000"

[[goal]]
figure = "cycles_per_event_of_2_2"
value = "bench_cycles_per_event"
max = 260
