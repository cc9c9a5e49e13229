======================================
r38: two floorplans of the 2:1 outline
======================================

Release 4.0 puts the slice in a 2:1 outline (157.518 x 77.49 um). The eight macros stay
in one row of four bank pairs, and the plan left two places for that row open: at
mid-height, or moved towards one edge so that the band facing the macros' data pins is
the deeper one. Both were built from the same netlist (release 3.1's synthesis, md5
2bb42f96..., equal to the strip's) through the port stage, global and detailed placement
and the placement check with its global route, at 4 threads (mid-height) and 8 threads
(moved north), with the flow of commit 7a87627 (the mid-height run came before a change to the hold procedure, which no placement stage calls), with ``MACRO_ROW`` naming the arrangement. The
figures come from ``scripts/arrangement_report.tcl`` on each placed database (SS, 833 ps,
ideal clocks, placement parasitics) and from the placement check's log.

In both the macros stand FN and N with the data pins facing south, so moving the row north
makes the south band 27.41 um deep and the north band 12.16 um (45 rows), against 19.8 um
each at mid-height.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - row at mid-height
     - row moved north
   * - macro read to the capture registers, worst slack (ps)
     - 490.1
     - 496.5
   * - macro inputs (address, write data, enables), worst slack (ps)
     - 91.5 (``bank[3]`` read enable)
     - 115.5 (``bank[3]`` write enable)
   * - update unit's endpoints, worst slack (ps)
     - 150.3 (a scan enable pin)
     - 47.4 (``update.result_energy[9]``)
   * - muon propagator to the distance units, worst slack (ps)
     - 586.3
     - 559.6
   * - ``clk`` worst slack placed, and after the check's global route (ps)
     - 43.0, 19.9
     - 42.3, 16.6
   * - global routing overflow (tracks)
     - 0
     - 0
   * - density of the south band, north band and macro row
     - 56.2%, 55.1%, 21.5%
     - 57.1%, 53.2%, 21.1%

The worst ``clk`` path is the same in both (the propagator's ``ready_held``), and the
routed estimates differ by 3 ps. The moved row gains 24 ps on the macro inputs, which
carry the update's write-back to the chosen bank, the path the plan names as the risk
of a one-row floorplan. The update's 47.4 ps in the moved row is its 16-bit subtract
loop on small RVT cells (fan-outs of 1 to 9, loads under 10 fF), a sizing matter that
the repair behind the tree takes up. The unit pictures (``r38-middle.png``,
``r38-north.png``, colours as in the README) show why we keep the moved row: at
mid-height the placer put the cluster writer (blue) in the north band, away from its
pins on the south edge, and the readout (green) by the macro row, while with the row
moved north the cluster writer, the propagator (purple) and the update (red) are in the
south band, the readout is in the north band by the candidate pins, and the
configuration (yellow) stands at the west end. The search (teal) spreads over the middle
gap and the north band in the moved row, and its read data still meet with 496 ps to
spare.

.. image:: r38-north.png
   :width: 480

The moved row went on to routing (r39). The mid-height arrangement was not routed.
