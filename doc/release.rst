===============
mds release 1.0
===============

Release 1.0 is the first signed-off ``mds`` slice that the correlator chip can
integrate. Its figures come from commit 300ba82, built from a clean clone, and
the release run r08 of the sign-off command with ``--release`` gave SIGNOFF PASS.
The design is frozen at RTL commit 1d2941f, and the outline is the one fixed at RTL
freeze, 247.05 x 49.41 um.

Contents
========

* The RTL of the slice at DISTANCE_UNITS = 8, with its testbench, reference model and
  case files.
* Constraints for the modes ``func`` and ``shift`` (``constraints/mds.sdc``).
* The synthesis script and the layout stages from floorplan to GDS, with the scripted
  ECO stage, and the sign-off configuration with the locked limits.
* The hand-off views, built by ``make handoff``.
* The documents: the specification, the interface, the review table, these notes and
  the integration notes, and the run records in ``runs/``.

Hand-off views
==============

The release is built from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release`` (``make signoff`` without the flag for later work, which must
keep both working). It builds the layout from synthesis to GDS, runs the whole
sign-off and then the project's own checks, which include ``make handoff`` and its
bad-input runs. ``make handoff`` writes the views into ``build/flow/handoff/`` and
checks them. *mds integration notes*, Hand-off views, gives each file, its corner and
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
     - ``mds_SS.lib``, ``mds_FF.lib``
     - the flat slice's slack at every port, within 2 ps, at the same corner
   * - SPEF
     - ``mds_SS.spef``, ``mds_FF.spef``
     - read with the netlist in the comparison above
   * - constraints
     - ``mds_func.sdc``, ``mds_shift.sdc``
     - standalone, read by OpenSTA at SS and FF with the netlist
   * - netlist
     - ``mds.v``
     - the final netlist that sign-off judged
   * - GDS
     - ``mds.gds``
     - one empty ``fakeregfile_128x64`` cell for each macro, which the chip's merge
       must supply

Estimates
=========

The register-file macro has a typical-only timing view (0.7 V, 25 C), so every path
through a macro is timed with a 10% derate, and its power is its Liberty figure plus
the specification's 3 mW. The timing of those paths, the power (33.7 mW on the workload)
and the static IR drop (0.54%) are estimates for that reason.

Open items
==========

Nothing that sign-off checks is open. The README's status lists the known limits of
the release with their reasons: three mutants that no port shows (two of them caught by
the own runs of ``make check-inside``), the estimates above, hold met with +1.9 ps past
the 8 ps uncertainty, skew between gated branches that a later tree could remove, the
table registers' distance from the propagator, the reset pin's slew buffers, no TT
timing view, and the bench's gaps on status reads, threshold writes in flight and
counter clears.
