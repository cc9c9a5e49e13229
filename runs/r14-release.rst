=========================
r14: release 1.2
=========================

Commit d7389c4, from a clean clone beside the locked limits, with an empty HOME and
``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the 1.1 layout from synthesis
to GDS at 8 threads, the counter ECO on it, the whole sign-off of both configurations
with the release bars, and then the project's own checks (``make signoff-checks``) on
the ECO's layout and the patched copy. It took 51 minutes.

::

  SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 201 changes
  PASS  goals        4 of 4 items passed, 0 s
          note: cells_removed = 201, with no bound
          note: nets_rerouted = 860, with no bound
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_event=260 bench_cycles=7416 synth_cells=20274 die_area_um2=12207
  core_area_um2=11571 cell_area_um2=4109.1 wire_length_um=2.2176e+05 power_mw=33.378
  period_ns=1 setup_slack_ns=0.056983 hold_slack_ns=0.002552 ...
  SIGNOFF PASS mds_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  18 passed, 0 failed

The base layout came out with release run r11's DEF and netlist (``check-base``), and
the ECO's layout with the same DEF and netlist as the record run r13 (md5 874a1088...
and be244c7b...), so every figure equals r13's and the record check compared 17 figures
of each configuration with ``runs/signoff.csv``. In the draw of the 1.1 configuration
mutant 96 was proved equivalent this time, so both configurations read 90% (all) and
100% (control), with survivors 11, 19 and 29. The pending list held the two recovery
targets of run r09, which are the project's own rows and which sign-off does not judge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - r11 (1.1)
     - r14 (1.2)
   * - setup slack, func SS / shift SS
     - +52.1 / +122.7 ps
     - +57.0 / +121.4 ps
   * - hold slack, FF
     - +2.6 ps
     - +2.6 ps
   * - clock skew, port skew, SS
     - 71.8 ps, 14.1 ps (at most 50)
     - 71.7 ps, 14.0 ps (at most 50)
   * - power, of which the clock network, IR drop (estimates)
     - 33.657 mW, 1.599 mW, 0.50%
     - 33.378 mW, 1.580 mW, 0.49%
   * - cells placed, SLVT share
     - 23,423, 2.9%
     - 23,621, 3.5%
   * - ECO: cells added, removed, moved, nets rerouted
     - none
     - 399, 201, 0, 860
   * - bench, gatesim, coverage, mutants (all, control)
     - 16, 24, 99.6% / 98.9%, 90% / 95%
     - 16, 24, 99.6% / 98.9%, 90% / 100%

The own checks passed 18 of 18: ``check-base``, ``check-floorplan`` and its faults on
the base layout, ``sim-bench-fail`` on the frozen RTL and bench, ``check-eco-removed``,
and on the ECO's layout and copy the scan shift (nine chains flush), SLVT, latency,
four-state and random-start runs on RTL and netlist, the scripts' bad inputs, the
hand-off views with their faults, the long events-counter run (641 s), check-inside and
``eco-bench-fail``.
