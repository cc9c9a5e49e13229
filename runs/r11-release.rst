=========================
r11: release 1.1
=========================

Commit 67275a0, from a clean clone beside the locked limits, with an empty HOME and
``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the layout from synthesis to
GDS, the whole sign-off with the release bars, and then the project's own checks
(``make signoff-checks``), which include the hand-off views with TT and their checks.

::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_event=260 bench_cycles=7116 synth_cells=21020 die_area_um2=12207
  core_area_um2=11571 cell_area_um2=4087.6 wire_length_um=2.1907e+05 power_mw=33.657
  period_ns=1 setup_slack_ns=0.052084 hold_slack_ns=0.002587 ...
  SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is the one of r10, rebuilt: every timing, power and area figure equals
r10's, and the record check compared 17 figures with ``runs/signoff.csv`` of r10. The
pending list held the two recovery targets of run r09, which are the project's own rows
and which sign-off does not judge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - r08 (1.0)
     - r11 (1.1)
   * - setup slack, func SS / shift SS
     - +58.9 / +107.7 ps
     - +52.1 / +122.7 ps
   * - hold slack, FF
     - +1.9 ps
     - +2.6 ps
   * - clock skew, port skew, SS
     - 66.0 ps, 8.3 ps (at most 50)
     - 71.8 ps, 14.1 ps (at most 50)
   * - power, of which the clock network, IR drop (estimates)
     - 33.734 mW, 1.655 mW, 0.54%
     - 33.657 mW, 1.599 mW, 0.50%
   * - cells placed, hold cells, standard cell area
     - 23,639, 560, 4,124.5 um²
     - 23,423, 258, 4,087.6 um²
   * - coverage, lines / branches
     - 99.6% / 98.9%
     - 99.6% / 98.9%
   * - mutants, all / control
     - 27 of 30 (90%) / 19 of 20 (95%)
     - 27 of 30 (90%) / 19 of 20 (95%)
   * - bench, gatesim
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - DRC, LVS, router
     - 0, 7 of 7, 0
     - 0, 7 of 7, 0
   * - SLVT (own check)
     - 3.0%
     - 2.9%, 687 of 23,423 cells

The control draw's survivor is mutant 96 (``~r0_valid`` stuck at 1 in the readout's
issue logic). Sign-off proved it equivalent in r05 and r10, and its proof ran out of
time in r07, r08 and here. The survivors of the full draw are 11, 19 and 29, as in 1.0.

The own checks:

::

  check-floorplan      PASS    10s  build/ci/check-floorplan.log
  check-scan           PASS     4s  build/ci/check-scan.log
  check-slvt           PASS     2s  build/ci/check-slvt.log
  check-latency        PASS     1s  build/ci/check-latency.log
  sim-4state           PASS     2s  build/ci/sim-4state.log
  sim-random           PASS     3s  build/ci/sim-random.log
  sim-4state-netlist   PASS     5s  build/ci/sim-4state-netlist.log
  check-scripts-fail   PASS     6s  build/ci/check-scripts-fail.log
  sim-4state-netlist-fail PASS     4s  build/ci/sim-4state-netlist-fail.log
  check-floorplan-fail PASS    14s  build/ci/check-floorplan-fail.log
  handoff              PASS   170s  build/ci/handoff.log
  check-handoff-fail   PASS    35s  build/ci/check-handoff-fail.log
  sim-bench-fail       PASS    24s  build/ci/sim-bench-fail.log
  sim-long             PASS   665s  build/ci/sim-long.log
  check-inside         PASS     5s  build/ci/check-inside.log
  15 passed, 0 failed

The whole release build took 38 minutes at 8 threads. CI (``.ci/run``) on a second
clean clone of the same commit, with an empty HOME and a minimal environment: 10
passed, 0 failed, in 19 minutes beside this run.
