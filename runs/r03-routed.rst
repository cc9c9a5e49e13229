=====================
r03: routed to GDS
=====================

Commit 8a16d37, ``make final`` from the floorplan in 87 s at 8 threads: clock tree,
setup repair at SS and hold repair at FF with both corners loaded, global route,
detailed route, fill, final netlist and the GDS merge.

.. image:: r03-final.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - stage (flow timer)
     - setup WNS clk (ps)
     - hold WNS clk (ps)
     - hold WNS hclk (ps)
   * - after the tree
     - -53.0 (11 endpoints)
     - -33.1 (542 endpoints)
     - -8.0 (40 endpoints)
   * - after repair
     - +3.5
     - +7.5
     - +15.4
   * - global route
     - +21.1
     - +4.8
     - +11.2
   * - detailed route
     - +87.9
     - +11.7
     - +14.8

Global route had 0 overflow before and after its incremental repair, and detailed
routing ended with 0 violations. The clk tree has about 660 buffers for 6,412 sinks
and 330 to 374 ps of latency at SS; hclk has 17 buffers at the west end and scan_en
a tree of 283 buffers. Repair added 3,387 hold cells (13% of the cells), 895 of them
in the pair channels. They come from the 50 ps hold at every macro input and the
flow's hold margin. The layout ends at 26,402 cells and 57.1% utilization.

The worst setup path in the flow's report is the reset pin to the compute reset
synchronizer, bounded by its 500 ps maximum delay. It passes with 161 ps through a
string of 14 slew buffers, because the synchronizer is placed away from the west
edge. It meets, but it is the first place to look if the reset bound is tightened.

The scripted ECO stage had nothing to repair on this layout. In a forced trial it
added 148 hold buffers and routed clean, so it is exercised but not needed yet.
