=========================
r08: release 1.0
=========================

Commit 300ba82, from a clean clone beside the locked limits, with an empty HOME and
``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the layout from synthesis to
GDS, the whole sign-off with the release bars, and then the project's own checks
(``make signoff-checks``), which include the hand-off views and their checks.

::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_event=260 bench_cycles=7116 synth_cells=21020 die_area_um2=12207
  core_area_um2=11571 cell_area_um2=4124.5 wire_length_um=2.2096e+05 power_mw=33.734
  period_ns=1 setup_slack_ns=0.058903 hold_slack_ns=0.001909 ...
  SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is the one of r06 and r07, rebuilt: every timing, power and area figure
equals r07's. The record check compared 17 figures with ``runs/signoff.csv`` of r07.
The workload's spacing of event ends reads 260 cycles where r07 read 259, because the
bench now holds both resets for exactly the minimum length at power-up and releases
them in a random order, which moves the workload's start by a cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - r08
   * - setup slack, func SS / shift SS
     - +58.9 / +107.7 ps
   * - hold slack, FF
     - +1.9 ps
   * - port skew, SS
     - 8.3 ps (at most 50)
   * - power, IR drop (estimates)
     - 33.7 mW, 0.54%
   * - die, cells placed, standard cell area
     - 12,206.7 um², 23,639, 4,124.5 um²
   * - coverage, lines / branches
     - 99.6% / 98.9%
   * - mutants, all / control
     - 27 of 30 (90%) / 19 of 20 (95%)
   * - bench, gatesim
     - 16 of 16, 24 of 24
   * - DRC, LVS, router
     - 0, 7 of 7, 0
   * - SLVT (own check)
     - 3.0%, 700 of 23,639 cells
   * - scan (own check)
     - 9 chains flush, 799 to 800 flops on ``clk``, 86 on ``hclk``
   * - muon to write-back (own check)
     - 17 cycles, 18 at DISTANCE_UNITS = 4

The own checks, 70 minutes for the whole build at 8 threads with the simulator
builds at 4:

::

  check-floorplan      PASS    11s
  check-scan           PASS     6s
  check-slvt           PASS     2s
  check-latency        PASS     2s
  sim-4state           PASS     3s
  sim-random           PASS     3s
  sim-4state-netlist   PASS     7s
  check-scripts-fail   PASS     7s
  sim-4state-netlist-fail PASS     4s
  check-floorplan-fail PASS    19s
  handoff              PASS   190s
  check-handoff-fail   PASS    45s
  sim-bench-fail       PASS    20s
  sim-long             PASS   637s
  check-inside         PASS   687s
  check-inside-fail    PASS  1223s
  16 passed, 0 failed

The hand-off check wrote the same report, file for file, as on the working build of
the r07 layout: 548 port checks a corner with the largest difference 0.69 ps at SS
(``hreadyout`` setup) and 0.35 ps at FF, the abstract and both mode constraints clean.
``check-inside-fail`` caught both planted faults in ``compute_reset`` ("macro read at
clk edge 2 of the compute reset", "test enable 1 while scan_en is 0").

The surviving mutants are 11, 19 and 29 of the whole draw and 96 of the control draw,
as in r07 (*mds specification*, Verification). Not checked by any run here: the
layout of the register-file macro, which the kit does not have (*mds integration
notes*, The macros in the GDS).
