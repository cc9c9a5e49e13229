=================
r33: release 3.0
=================

Commit b7cdfdf, from a clean clone beside the specification's lock, with an empty HOME
and ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the layout from synthesis to
GDS at 8 threads, release 1.2's layout from its own commit for the drop-in check, the
whole sign-off of both speed grades with the release bars, and then the own checks
(``make signoff-checks``). It took 65 minutes.

::

  final         setup slow clk            WNS     38.1 ps  TNS        0.0 ps  failing endpoints 0
  final         hold  fast clk            WNS      0.7 ps  TNS        0.0 ps  failing endpoints 0
  final: cells 24498, standard cell area 4136.9 um2
  PASS  goals        5 of 5 items passed
  PASS  record       20 of 20 items passed
  figures: ... power_mw=33.706 period_ns=0.833 setup_slack_ns=0.054231
  hold_slack_ns=0.000655 ... logic_energy_nj=22.145 slice_energy_nj=61.952
  cycles_per_event_of_2_2=259
  SIGNOFF PASS mds_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  goals        3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS mds: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-digest         PASS     2s
  check-dropin-fail    PASS    88s
  power-split          PASS     8s
  check-port-arcs      FAIL     4s
  check-port-arcs-fail PASS     8s
  26 passed, 1 failed

The layout came out with the DEF and netlist of the record runs r31 and r32 (md5
c1a49a09... and 95bf4216...), and its base layers matched the digest committed with the
release (180,841 instances), so every figure equals those runs' and the record check
passed 20 of 20 in each grade. Release 1.2's layout was rebuilt from commit d7389c4 with
its DEF, and the frozen check held the 3.0 layout to its die, pins, pin order and M9
straps (5 of 5 in each grade); the bad input with the M9 straps moved by 1 um failed as
it must.

The one own check that failed is the comparison of the views' clock arcs with release
2.2's (``port arcs FAIL: 62 of 292 pins within 10 ps``), which stands in
``signoff/pending`` with the hold-cell and clock-branch targets that the layout misses
(``runs/r29-power-recovery.rst``). Its bad input, a view with one arc moved by 11 ps
against a table of the unchanged views, failed for that arc alone.

Commits after b7cdfdf change documents, the docstrings of two scripts, the macro
openings' bench top (it wraps ``tb/mds_tb.sv`` instead of repeating its ports, and gave
the same counts on both workloads) and one make function that the two bad inputs of the
views share; no stage of the layout and no sign-off input.
