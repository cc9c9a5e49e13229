=================
r23: release 2.1
=================

Commit c9b5207, from a clean clone beside the specification's lock, with an empty HOME
and ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the layout from synthesis
to GDS at 8 threads, release 1.2's layout rebuilt from commit d7389c4 for the drop-in
check, the whole sign-off of both bins with the release bars, and then the project's own
checks (``make signoff-checks``), the spare and digest checks among them. It took
69 minutes, the first ten beside a CI run.

::

  build/release_1.2/src/build/eco/final/mds.def: OK
  PASS  frozen       5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS mds_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_cycles_per_event=259 ... power_mw=34.854 period_ns=0.833
  setup_slack_ns=0.046035 hold_slack_ns=0.000813
  SIGNOFF PASS mds: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_cycles_per_event=260 ... power_mw=33.439 period_ns=1
  setup_slack_ns=0.17811 hold_slack_ns=0.000813
  spares: 500 cells in 39 groups (...), 39 spare flops: pass
  digest: 178675 instances match the release's base layers: pass
  22 passed, 0 failed

The layout came out with the DEF and netlist of the record runs r22 (md5 280caa7c...
and 76359587...), and release 1.2's layout with release run r14's DEF (874a1088...), so
every figure equals r22's and the record check compared 17 figures of each bin with
``runs/signoff.csv``. The digest check found the 178,675 instances of the rebuilt
layout equal to ``flow/base_layers.digest``, and failed, as it must, on a copy with one
cell moved one site. The mutant draws read 90% (all) in both bins and 100% and 95%
(control) at 1.2 and 1.0 GHz, as in r22. The pending list held one row of the project's
own, the branch target of release 1.1's tree recovery, which sign-off does not judge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r18 (2.0), 1.2 GHz bin
     - r23, 1.0 GHz bin
     - r23, 1.2 GHz bin
   * - setup func SS, shift SS
     - +53.1, +273.4 ps
     - +178.1, +178.1 ps
     - +46.0, +178.1 ps
   * - hold FF
     - +1.5 ps
     - +0.8 ps
     - +0.8 ps
   * - power, IR drop (estimates)
     - 34.665 mW, 1.03%
     - 33.439 mW, 0.49%
     - 34.854 mW, 0.50%
   * - placed cells (spares)
     - 24,251 (none)
     - 24,086 (500)
     - 24,086 (500)
   * - sign-off checks passed
     - 30
     - 30
     - 30

Not run here: the bench at 0.833 ns, which its own clock cannot make (the 1.2 GHz bin's
bench runs at 0.834 ns), and ``make hold-report`` and ``make hold-correlation``, whose
figures come from the r22 layout, which this run rebuilt bit for bit.
