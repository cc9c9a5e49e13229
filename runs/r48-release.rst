=================
r48: release 4.0
=================

Commit 1eca543, from a clean clone beside the specification's lock, with an empty HOME
and ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the strip's 3.0 layout from
synthesis to GDS at 8 threads, its digest, the driver list and release 3.1's change on
it, then the 2:1 layout from synthesis to GDS, the whole sign-off of all four
configurations with the release bars, one at a time, and the own checks of both products
(``make signoff-checks``). It took 106 minutes, and ``make handoff`` then found both
products' views made and checked.

::

  final: cells 24498, standard cell area 4136.9 um2
  digest: 180841 instances match the release's base layers: pass
  output drivers FAIL: 74 problems on 118 output ports
  SIGNOFF PASS mds_drivers_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mds_drivers: 30 passed; not applicable: antenna, rebuilt, levels, faults
  final: cells 23765, standard cell area 4115.5 um2
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mds_2to1_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mds_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  strip inputs: 19 stages as at 148f785
  drivers-check-port-arcs FAIL     6s
  55 passed, 1 failed

The strip came out as released: the 3.0 layout with its record runs' DEF (md5
c1a49a09...), matching 3.0's digest of 180,841 instances, and the change with the DEF and
netlist of release 3.1's record runs (md5 11579f4d... and d7ef17e6...), so both change
configurations passed their record check 20 of 20 as in r37. The 2:1 layout came out
with the DEF of its record runs r46 and r47 (md5 b258b659...), and its two
configurations passed the record check 21 of 21. All four configurations ended in
SIGNOFF PASS with the release bars.

The one own check that failed is the strip's comparison of its views' clock arcs with
release 3.0's (``port arcs FAIL: 237 of 237 pins within 10 ps, 2 of 74 changed outputs
within their bounds``), the ``candidate_data`` miss that release 3.1 listed, so ``make``
ended with exit 2. Every check of the 2:1 layout passed, each bad input among them
failing as it must: the floorplan with a turned macro and a taller die, the pin table
with two bits exchanged in the DEF and in the table, a hold cell as ``cluster_ready``'s
driver, the spares with a group removed and an input untied, the digest with one cell
moved, the views with a pin on the wrong layer, an open M3 strip, a constraints file
that sources another and a longer setup arc, the scan flush with a broken chain, the SLVT
share of an all-SLVT netlist and the power split with a cut table. The strip's stage
inputs were those of 148f785, and a copy with one shared setting changed failed.
