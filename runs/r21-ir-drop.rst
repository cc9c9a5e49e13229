=====================================
r21: the IR drop of release 2.0 traced
=====================================

Release 2.0 read a static drop of 0.86% at 1.0 GHz and 1.03% at 1.2 GHz (r17), against
0.49% on release 1.2's layout (r14), at about the same power. The worst node was an M1
rail end beside a macro, under a clock buffer. We repeated sign-off's ``power`` and
``ir`` checks on release 1.2's layout (its own configuration, in a copy of its rebuilt
checkout) and read the r17 reports of both bins, then compared the two layouts' special
nets, the rails near the worst nodes and the cells on them.

Cause
-----

The grid did not change. The SPECIALNETS and BLOCKAGES sections of the two DEF files
match byte for byte. The placement did. At the M5 pitch of 5.4 um the first core strap
beside a macro is cut by the macro grid's 0.5 um halo or by the pin strip, so it never
meets the rails next to the halo. Those rails then run on past their last via to M5 for
up to 4.54 um (VDD) and 5.32 um (VSS) before they end at the halo. The current of a cell
on such a stub flows along the 18 nm M1 rail to the via, and r14 had almost nothing
there. The 2.0 tree put seven leaf buffers of the free-running ``clk`` tree (BUFx2 to
BUFx12f, 49 uW) on the VDD stub west of x = 174.37 um at y = 41.85 um, and a BUFx12f at
the tip of the VSS stub at x = 87.86 um, y = 25.38 um. About 60% of the worst drop lay
along the rail itself (6.04 mV at the end against 2.46 mV at the via), and the 19%
higher clock current at 1.2 GHz took it from 0.86% to 1.03%.

.. list-table:: The two stubs (drop at the rail's end and at its first via to M5)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - r14, 1.0 GHz
     - r17, 1.0 GHz
     - r17, 1.2 GHz
     - r21, 1.2 GHz
   * - VDD stub at y 41.85, from x 169.83: length to the first via
     - 4.54 um
     - 4.54 um
     - 4.54 um
     - 0.88 um
   * - its load, and the clock buffers in it
     - 7.8 uW, 3
     - 48.9 uW, 7
     - 58.6 uW, 7
     - 24.9 uW, 4
   * - drop at the end, at the via
     - 1.93, 1.22 mV
     - 6.04, 2.46 mV
     - 7.20, 2.91 mV
     - 1.92, 1.78 mV
   * - VSS stub at y 25.38, from x 87.86: length to the first via
     - 5.32 um
     - 5.32 um
     - 5.32 um
     - 1.66 um
   * - drop at the end, at the via
     - 0.92, 0.87 mV
     - 5.08, 1.40 mV
     - 6.04, 1.63 mV
     - 0.64, 0.63 mV

Fix
---

The fix is in the grid, where the weakness lies: M5 straps every 3.24 um at an offset of
0.96 um (``grid_m5`` in ``flow/settings.tcl``), which puts a strap of each net within
2.02 um of every rail end beside a macro halo. M6 keeps its places, and M7 to M9, the
pins and the outline do not change, so the drop-in check against release 1.2 still
passes. A pitch of 2.7 um was tried first and left one track of global-route overflow
on M4, from the extra via stacks. The offset suits the macro places of the floorplan and
must be found again if they move.

Run r21 rebuilt release 2.0's netlist with only this change, at four threads in a tree of
its own, and ran sign-off's power, ir, frozen, grid, drc, routing and slack checks.

.. list-table:: Worst static drop (% of 0.7 V, estimates), sign-off's ir check
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - VDD
     - VSS
     - where
   * - r14, release 1.2, 1.0 GHz
     - 0.471%
     - 0.493%
     - macro pins
   * - r17, release 2.0, 1.0 GHz
     - 0.863%
     - 0.729%
     - M1 rail ends
   * - r17, release 2.0, 1.2 GHz
     - 1.029%
     - 0.867%
     - M1 rail ends
   * - r21, 3.24 um M5 pitch, 1.0 GHz
     - 0.463%
     - 0.491%
     - macro pins
   * - r21, 3.24 um M5 pitch, 1.2 GHz
     - 0.476%
     - 0.504%
     - macro pins

In r21 the worst standard-cell node read 0.31% at 1.2 GHz, and the stub at x = 169.83 um
still carried four clock buffers (25 uW) but dropped only 1.9 mV. Power was unchanged
(34.80 mW at 1.2 GHz). Setup at 1.2 GHz read +36.5 ps in r21 against +53.1 ps in r17.
That rebuild ran at four threads, which places the cells differently from the eight of
the release flow, so the loss was not split between the grid and the new placement
there. The layout of release 2.1 (run r22) carries the same grid with the spare cells
and gives the figures of its own record.

Not done: the r21 layout was not taken through the whole sign-off, since it lacks the
spare cells and serves only this comparison.
