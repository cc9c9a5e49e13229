=================
r27: release 2.2
=================

Commit c8eefa5, from a clean clone beside the specification's lock, with an empty HOME
and ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the 2.1 layout from
synthesis to GDS at 8 threads, its digest check, the patched copy and its synthesis,
the change, the whole sign-off of both change configurations with the release bars,
and then the change's own checks (``make eco-checks``). It took 60 minutes. A
first start at commit 9f63faf was stopped by hand after two minutes, before any result,
to rename the change's equivalence target (commits 1ccf9c1 and c8eefa5).

::

  final: cells 24086, standard cell area 4183.9 um2
  digest: 178675 instances match the release's base layers: pass
  spares taken: 20; chain: spare_config_regs_0_flop in front of registers.gen_table\[14\].entry\[3\]$_SDFF_PP0_
  nets routed again: 47
  router violations: 0; antenna nets: 0
  PASS  frozen       8 of 8 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS mds_zero_residual_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_cycles_per_event=259 ... power_mw=34.854 period_ns=0.833
  setup_slack_ns=0.046036 hold_slack_ns=0.000813
  SIGNOFF PASS mds_zero_residual: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_cycles_per_event=260 ... power_mw=33.439 period_ns=1
  setup_slack_ns=0.17744 hold_slack_ns=0.000813
  eco-equivalence      PASS
  check-eco-floorplan  PASS
  eco-check-scan       PASS
  ...
  eco-bench-fail       PASS
  check-digest-fail    PASS
  21 passed, 0 failed

The 2.1 layout came out with the DEF and netlist of the record runs r22 and of release
run r23 (md5 280caa7c... and 76359587...), and matched ``flow/base_layers.digest``. The
changed layout came out with the DEF and netlist of the record runs r26 (md5
d7f633df... and 0aae4ae9...), so every figure equals r26's, and the record check
compared 17 figures of each grade with ``runs/signoff.csv``. The frozen table held in
both grades with 0 cells added, removed, resized or moved and 51 nets rerouted. The
mutant draws read 90% (all) in both grades and 100% and 95% (control) at 1.2 and
1.0 GHz, as in r26. The pending list held one row of the project's own, the branch
target of release 1.1's tree recovery, which sign-off does not judge.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - r23 (2.1), 1.0 GHz
     - r23 (2.1), 1.2 GHz
     - r27, 1.0 GHz
     - r27, 1.2 GHz
   * - setup func SS, shift SS
     - +178.1, +178.1 ps
     - +46.0, +178.1 ps
     - +177.4, +177.4 ps
     - +46.0, +177.4 ps
   * - hold FF
     - +0.8 ps
     - +0.8 ps
     - +0.8 ps
     - +0.8 ps
   * - power, IR drop (estimates)
     - 33.439 mW, 0.49%
     - 34.854 mW, 0.50%
     - 33.439 mW, 0.49%
     - 34.854 mW, 0.50%
   * - cells placed, spares taken
     - 24,086, none
     - 24,086, none
     - 24,086, 20
     - 24,086, 20
   * - sign-off checks passed
     - 30
     - 30
     - 30
     - 30

The 2.1 configurations were not run in this pass. Their layout is the one that r23
signed off, rebuilt bit for bit, and ``make signoff-2.1`` runs them.
