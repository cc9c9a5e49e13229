==========
RTL freeze
==========

The RTL is frozen at commit 1d2941f. ``rtl/`` has not changed since, and every later
run in this folder uses that RTL. From here on an RTL change needs a reason from a
report, a review or a failing test, and coverage joins CI (``make bench`` runs
sign-off's coverage check with the bench and its mutants).

No run so far has called for an RTL change. The whole sign-off of r04 failed only on
mutants, which gets better tests and no design change, and the one long path that the
layout shows (the compute reset pin to its synchronizer, through 14 slew buffers) is a
placement matter that meets its 500 ps bound by 161 ps.

Outline at the freeze
=====================

The floorplan sizes the core from the netlist at 52% utilization, with each flop
counted at the size of its scan twin and the macros at their LEF size.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - synthesized cells (DISTANCE_UNITS = 8)
     - 21,028, of which 6,484 flops
   * - cell area, flops at their scan twins' size
     - 3,801.6 um²
   * - eight macros (8.36 x 33.6 um each)
     - 2,247.2 um²
   * - total
     - 6,048.8 um²
   * - core at 52%, held to a 5:1 die and rounded to whole rows
     - 244.89 x 47.25 um, 11,571.1 um² (52.3%)
   * - die, with 1.08 um margins
     - 247.05 x 49.41 um, 12,206.7 um²

These are the figures of runs r01 to r04. The placed design later grows to 57.1%
with the clock tree and hold repair (run r03).

The SDC sets no slew limit on clock paths, so the project's own clock-slew check is
not needed. Sign-off's clocks check holds the clock-pin slew at TT to its limit (27 ps
in run r04, against ASAP7's 60 ps).
