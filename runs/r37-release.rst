=================
r37: release 3.1
=================

Commit e577cea, from a clean clone beside the specification's lock, with an empty HOME
and ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4``: the 3.0 layout from synthesis
to GDS at 8 threads, its digest, the driver list and release 3.1's change on it, the whole
sign-off of both speed grades of the change with the release bars, and then the own
checks (``make signoff-checks``). It took 67 minutes, and ``make handoff`` then wrote the views.

::

  final: cells 24498, standard cell area 4136.9 um2
  digest: 180841 instances match the release's base layers: pass
  output drivers FAIL: 74 problems on 118 output ports
  buffers added: 74; cells resized: 1 output1831; cells moved: 0
  fill removed: 210; fill added: 38; every row is filled
  PASS  frozen       8 of 8 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS mds_drivers_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  goals        7 of 7 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS mds_drivers: 30 passed; not applicable: antenna, rebuilt, levels, faults
  drivers-check-port-arcs FAIL     7s
  drivers-check-port-arcs-fail PASS    20s
  check-output-drivers PASS     5s
  check-output-drivers-fail PASS    13s
  drivers-equivalence  PASS    10s
  33 passed, 1 failed

The 3.0 layout came out with the DEF of its record runs (md5 c1a49a09...) and matched
3.0's digest, and the change gave the DEF and netlist of the record runs r35 and r36
(md5 11579f4d... and d7ef17e6...), so every figure equals those runs' and the record
check passed 20 of 20 in each grade. The frozen table held the change to the 3.0
layout's ports, pins, pin order, outline, clock tree, logic and M8 and M9 layers, and so
to release 1.2's die, pins and straps.

The one own check that failed is the comparison of the views' clock arcs with release
3.0's (``port arcs FAIL: 237 of 237 pins within 10 ps, 2 of 74 changed outputs within
their bounds``): the early arcs at FF of the 72 ``candidate_data`` bits, which stand in
``signoff/pending`` with their cause (``runs/r34-output-drivers.rst``), beside the
hold-cell and clock-branch targets that 3.0's layout misses and the change leaves as they
were. Every bad input failed as it must, among them the M9 straps moved by 1 um against
the change's table, a changed pin's late arc 5 ps later, a new buffer turned into a hold
cell or moved 20 um away, the change's digest with one cell moved, and the 3.0 layout
itself under the driver rule. ``make`` ended with exit 2 for that check.

After the release, aa55be8 put the fill check that the output driver stage had copied
from the fill stage into one procedure of ``flow/common.tcl``. A clean clone of that
commit rebuilt the 3.0 layout and the change with ``make drivers-layout`` at 8 threads in
4 minutes, with the DEFs of this run (md5 c1a49a09... and 11579f4d...) and the same
netlist.
