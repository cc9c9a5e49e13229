=========================
r18: release 2.0
=========================

Commit 054d9a6, from a clean clone beside the specification's lock, with an empty HOME
and ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the layout from synthesis
to GDS at 8 threads, release 1.2's layout rebuilt from commit d7389c4 for the drop-in
check, the whole sign-off of both bins with the release bars, and then the project's own
checks (``make signoff-checks``). It took 74 minutes, beside two CI runs.

::

  build/release_1.2/src/build/eco/final/mds.def: OK
  PASS  frozen       5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS mds_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_cycles_per_event=259 ... power_mw=34.665 period_ns=0.833
  setup_slack_ns=0.053136 hold_slack_ns=0.001485
  SIGNOFF PASS mds: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_cycles_per_event=260 ... power_mw=33.28 period_ns=1
  setup_slack_ns=0.22014 hold_slack_ns=0.001485
  17 passed, 0 failed

The layout came out with the DEF and netlist of the record runs r17 (md5 9d464965...
and cde6bf99...), and release 1.2's layout with release run r14's DEF (874a1088...), so
every figure equals r17's and the record check compared 17 figures of each bin with
``runs/signoff.csv``. The mutant draws read 90% (all) in both bins and 100% and 95%
(control) at 1.2 and 1.0 GHz, as in r17. The pending list held one row of the project's
own, the branch target of release 1.1's tree recovery, which sign-off does not judge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r14 (1.2)
     - r18, 1.0 GHz bin
     - r18, 1.2 GHz bin
   * - setup func SS, shift SS
     - +57.0, +121.4 ps
     - +220.1, +273.4 ps
     - +53.1, +273.4 ps
   * - hold FF
     - +2.6 ps
     - +1.5 ps
     - +1.5 ps
   * - port skew
     - 14.0 ps (at most 50)
     - 18.6 ps (at most 50)
     - 18.6 ps (at most 41.7)
   * - power, clock network, IR drop (estimates)
     - 33.378 mW, 1.580 mW, 0.49%
     - 33.280 mW, 1.552 mW, 0.86%
     - 34.665 mW, 1.839 mW, 1.03%
   * - cells placed, SLVT share
     - 23,621, 3.5%
     - 24,251, 7.7%
     - 24,251, 7.7%
   * - bench, gatesim, coverage
     - 16, 24, 99.6% / 98.9%
     - 16, 24, 99.6% / 98.9%
     - 16, 24, 99.6% / 98.9%

The own checks ran ``make sim-extra`` as at commit 054d9a6. Commits d6d0b73 and b8d9ef5
later moved those five runs and the twelve runs at four distance units (``make sim-du4``,
CI only) to another simulator for CI's time (``tools/README.rst``); CI at b8d9ef5 passed
them in 16 s and took 534 s in all.

Not run here: the bench at 0.833 ns, which its own clock cannot make (the 1.2 GHz bin's
bench runs at 0.834 ns), and ``make hold-report``, whose figures come from the r17
layout, which this run rebuilt bit for bit.
