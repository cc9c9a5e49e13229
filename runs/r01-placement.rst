=========================
r01: first placed netlist
=========================

Commit 2d57152, the full RTL at DISTANCE_UNITS = 8, synthesized at SS with LVT, RVT
and SLVT cells, then floorplan, scan swap, global placement, chain stitching by
location and detailed placement (``make place``, 45 s at 8 threads).

Synthesis gave 21,028 cells (6,484 registers, 154 clock gates) and 5,530.8 um2
with the eight macros (2,201.5 um2). That is far below the planned 50,000 cells,
and DISTANCE_UNITS is already at its largest legal value. The specification
explains the gap. The core came out at 244.9 x 47.3 um (5.0:1) at 52.3%
utilization, with 2.5% SLVT cells.

.. image:: r01-placed.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - clock
     - WNS placed (ps)
     - WNS after global route (ps)
     - TNS (ps)
   * - clk
     - +83.6
     - +29.9
     - 0
   * - hclk
     - +652
     - +651
     - 0

The worst clk path was the cluster writer's C1 occupancy update: bin decode, a
fanout of 15 to 21 through buffers, then about ten gate levels. It meets, so the
RTL was left alone.

Global route gave 0 to 2 tracks of overflow from one netlist edit to the next,
always on M6 over the two macros beside the middle gap, where 500 to 770 nets cross
each macro column. Three causes were read from the congestion report and its flagged
nets and fixed in this run: the bank-port registers had wandered up to 90 um from
their macro pins and are now fenced into the pair channels, the stream pins now sit
over the middle gap, and M6 over the macros got a smaller routing reserve. The
margin stayed thin, which r02 showed.

Not checked here: clock tree, hold, FF corner, routing, IR drop.
