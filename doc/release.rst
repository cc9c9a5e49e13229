=================
mds release notes
=================

Release 1.2
===========

Release 1.2 changes one rule that software sees: a write to a counter (dropped clusters
0x08C, unmatched muons 0x090, events 0x094) now subtracts its data [15:0] from the
counter, saturating at 0, and a count in the write's ``clk`` cycle is added after the
subtraction. Software that reads a counter and writes back the value it read loses no
count while the counter stays below 0xFFFF, and writing 0xFFFF still clears it. In
release 1.1 a write cleared the counter, and the counts between the read and the write
were lost (*mds interface*, Counters and status).

The change is an ECO on the routed database of release 1.1. The RTL, testbench, cases,
model and layout scripts of 1.1 stay as they were, and ``make final`` still rebuilds the
1.1 layout with release run r11's DEF and netlist (``make check-base``). The RTL, model
and testbench changes are patches in ``eco/``, which ``make eco`` applies to a copy
under ``build/eco/src``. The ECO stages replace the three counters' next-state logic in
the 1.1 database, 201 cells out and 399 in, with no start cell moved, the clock tree
and the pins unchanged and 860 nets routed again (``runs/r12-eco.rst``). Sign-off
judges the ECO's layout with its own configuration, ``signoff/mds_eco.toml``, which has
the locked limits, a ``[frozen]`` table against the 1.1 layout and the ECO's goals.

Release 1.2 is commit d7389c4. Its release run r14 rebuilt both layouts from a clean
clone and ended in SIGNOFF PASS for ``mds`` and ``mds_eco`` with the release bars, and
the own checks passed (``runs/r14-release.rst``). Release 1.1 is rebuilt from commit
67275a0 and release 1.0 from commit 300ba82, each with ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``.

Changes since release 1.1
-------------------------

* ``config_regs``: the counters' next state follows the new write rule. No flop and no
  port is added, and no other register changes.
* The testbench follows the new rule where it cleared the counters and adds
  read-and-write-back draining under traffic with exact totals, writes timed to meet a
  count, writes at 0xFFFF under counts, counter writes cut by a compute reset, and a
  check bound into ``config_regs`` for the own runs (*mds specification*,
  Verification).
* ``make signoff`` signs off both the 1.1 layout (``signoff/mds.toml``) and the ECO's
  (``signoff/mds_eco.toml``), and runs the own checks on the ECO's layout and the
  patched copy. ``make handoff`` writes the views of the ECO's layout into
  ``build/eco/handoff/``.

.. list-table:: Figures of release 1.1 (r10, r11) and 1.2 (r13, r14)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.1
     - 1.2
   * - setup at SS, func / shift
     - +52.1 / +122.7 ps
     - +57.0 / +121.4 ps
   * - hold at FF
     - +2.6 ps
     - +2.6 ps
   * - cells placed
     - 23,423
     - 23,621 (399 added, 201 removed, 0 moved)
   * - SLVT share
     - 2.9%
     - 3.5%
   * - port skew, clock skew (SS)
     - 14.1 ps, 71.8 ps
     - 14.0 ps, 71.7 ps
   * - power on the workload, of which the clock network (estimates)
     - 33.657 mW, 1.599 mW
     - 33.378 mW, 1.580 mW
   * - static IR drop (estimate)
     - 0.50%
     - 0.49%
   * - cycles per event, muon to write-back
     - 260, 17
     - 260, 17
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.6%, 98.9%, 90%, 95%
     - 99.6%, 98.9%, 90%, 100%

Open items
----------

Nothing that either sign-off configuration checks is open. The ECO's own targets are met
in r13 and r14: no start cell moved, 399 cells added against at most 400, and only the 201
cells of the counters' old next-state logic removed. The limits of release 1.1 stay as
its notes below give them, and the ECO adds these:

* The 399 cells need 11 buffers from the repair before routing and one sizing round
  after it. Without buffers the counters' setup reached +8.8 ps, and each 10 ps more
  margin before routing cost about 25 cells (``runs/r12-eco.rst``).
* The ECO's timing stage reads hold 1.2 ps better and setup up to 18 ps worse than
  sign-off on the same paths, although it extracts as sign-off does. The clock pin's
  delay and the cells' delays differ, not the wires.
* A count added before the subtraction, and a write that beats the first cycle of a
  compute reset, show only in the check bound into ``config_regs``, which the own runs
  of ``make check-inside`` make and sign-off's bench cannot.
* The events counter reaches 0xFFFF only in ``make sim-long``. In sign-off's runs only
  the dropped and unmatched counters are saturated under counts.

Release 1.1
===========

Release 1.1 is the second signed-off ``mds`` slice. It keeps the RTL (commit 1d2941f),
the testbench, the outline, the pins and the power grid of release 1.0, and changes the
clock tree and the way hold is mended, so that the layout carries 258 hold cells where
1.0 carried 560. Its figures come from the record run r10 and the release run r11 of
the sign-off command with ``--release`` at commit 67275a0, which gave SIGNOFF PASS from
a clean clone. The hand-off gains a TT timing view, since the chip reads power at TT.

Release 1.0 stays buildable: check out commit 300ba82 and run the same targets (``make
signoff SIGNOFF_FLAGS=--release``, ``make handoff``).

Changes since release 1.0
-------------------------

* The clock tree is built of LVT buffers. Its insertion delay at SS falls from 321 to
  361 ps to 250 to 281 ps, and so does the on-chip variation that hold sees between the
  branches of different clock gates.
* Hold is mended by hand behind the tree and at global route, one hold cell in front of
  each short endpoint per round, as the ECO stage already did. The repair command had
  given two or three cells to endpoints that were short by a few ps. The loads of an
  input port's buffer share one slower cell, and endpoints with little setup slack are
  left to the repair command.
* The ECO stage mends hold to 3.6 ps on the router's extraction, which keeps sign-off's
  hold at FF above release 1.0's +1.9 ps.
* ``make handoff`` writes and checks ``mds_TT.lib`` and ``mds_TT.spef``.
* The layout scripts share one walk of the clock branches and one of the macros'
  fan-in, and ``make hold-report`` also gives the arrival of each clock gate's leaves.

.. list-table:: Figures of release 1.0 (r08) and 1.1 (r11)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.0
     - 1.1
   * - hold cells: scan shift, register to register, macro inputs, input ports
     - 212, 103, 134, 110 (560 with 1 mixed)
     - 53, 53, 16, 136 (258)
   * - cells placed
     - 23,639
     - 23,423
   * - ``clk`` latency at SS (tree builder), clock gates' offsets from the mean at FF
     - 321 to 361 ps, -8.6 to +6.6 ps
     - 250 to 281 ps, -6.6 to +5.2 ps
   * - setup at SS, func / shift
     - +58.9 / +107.7 ps
     - +52.1 / +122.7 ps
   * - hold at FF
     - +1.9 ps
     - +2.6 ps
   * - clock skew, port skew (SS)
     - 66.0 ps, 8.3 ps
     - 71.8 ps, 14.1 ps
   * - power on the workload, of which the clock network (estimates)
     - 33.734 mW, 1.655 mW
     - 33.657 mW, 1.599 mW
   * - static IR drop (estimate)
     - 0.54%
     - 0.50%

Contents
--------

* The RTL of the slice at DISTANCE_UNITS = 8, with its testbench, reference model and
  case files.
* Constraints for the modes ``func`` and ``shift`` (``constraints/mds.sdc``).
* The synthesis script and the layout stages from floorplan to GDS, with the scripted
  ECO stage, and the sign-off configuration with the locked limits.
* The hand-off views, built by ``make handoff``.
* The documents: the specification, the interface, the review table, these notes and
  the integration notes, and the run records in ``runs/``.

Hand-off views
--------------

The release is built from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release`` (``make signoff`` without the flag for later work, which must
keep both working). It builds the layout from synthesis to GDS, runs the whole
sign-off and then the project's own checks, which include ``make handoff`` and its
bad-input runs. ``make handoff`` wrote the views into ``build/flow/handoff/`` and
checked them (``make handoff-views`` from release 1.2 on). *mds integration notes*, Hand-off views, gives each file, its corner and
how it is made.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - file
     - checked against
   * - LEF abstract
     - ``mds.lef``
     - the die, the interface's pin edges and layers, M9 supply pins, obstructions on
       M1 to M9
   * - Liberty
     - ``mds_SS.lib``, ``mds_FF.lib``, ``mds_TT.lib``
     - the flat slice's slack at every port, within 2 ps, at the same corner
   * - SPEF
     - ``mds_SS.spef``, ``mds_FF.spef``, ``mds_TT.spef``
     - read with the netlist in the comparison above
   * - constraints
     - ``mds_func.sdc``, ``mds_shift.sdc``
     - standalone, read by OpenSTA at SS, FF and TT with the netlist
   * - netlist
     - ``mds.v``
     - the final netlist that sign-off judged
   * - GDS
     - ``mds.gds``
     - one empty ``fakeregfile_128x64`` cell for each macro, which the chip's merge
       must supply

Estimates
---------

The register-file macro has a typical-only timing view (0.7 V, 25 C), so every path
through a macro is timed with a 10% derate, and its power is its Liberty figure plus
the specification's 3 mW. The timing of those paths, the power (33.7 mW on the
workload) and the static IR drop (0.50%) are estimates for that reason.

Open items
----------

Nothing that sign-off checks is open. The README's status lists the known limits of
the release with their reasons: three mutants that no port shows (two of them caught by
the own runs of ``make check-inside``), the estimates above, hold met with a few ps past
the 8 ps uncertainty, two targets of the tree recovery that were missed (the skew
between gated branches at the remaining hold endpoints, and 106 scan and register hold
cells against 100), input ports that take more hold cells than in 1.0, the table
registers' distance from the propagator, the reset pin's slew buffers, and the bench's
gaps on status reads, threshold writes in flight and counter clears.
