=====================
mds integration notes
=====================

``mds`` is one flat ASAP7 hard macro of about 282 x 56 um (a planning figure, the LEF
gives the final outline), and the correlator chip places 18 of them, one per detector
region. Each slice takes its region's clusters and linked muons, subtracts the muons'
minimum-ionizing deposits from the nearest clusters and sends the surviving clusters
on as neutral candidates. The slices share no state, only clocks, resets and the AHB
fabric. Ports, word formats and registers are in *mds interface*, and the design
behind them is in *mds specification*.


What the slice needs from its neighbours
========================================

* **One event sequence.** The cluster producer and the muon producer must send the
  same sequence of events, each ending with a word that has ``last`` set, even when it
  carries no object. The slice pairs the two streams by order alone.
* **Restart at an event boundary.** The two producers and the candidate consumer must
  share the slice's compute reset. After ``rst_n`` the first words offered on each
  input stream must be the first words of a new event, and the consumer must drop any
  event that it had received only in part. Candidate event numbers start again at 0.
  A slice whose compute domain is reset without its producers pairs the wrong clusters
  and muons from then on.
* **Configuration while idle.** Software should change the table, window and
  threshold only while the slice is idle (*mds interface*, Requests that meet), or the
  point at which a new value takes effect depends on timing. A compute reset clears
  the configuration, and software can see it from bit 16 of the status register.
* **Clocks during reset.** ``clk`` and ``hclk`` must run while either reset is low.
* **Reset length.** Each reset must stay low for at least 16 ``hclk`` cycles (40 ns).
  Either reset may fall or rise at any time relative to the clocks and to the other
  reset, because the slice synchronizes both.
* **Scan enable.** ``scan_en`` must be held at 0 in functional mode. In shift mode it
  is 1, both clocks run at 10 ns and both resets are held high.
* **Candidate rate.** A full event (256 clusters, 16 muons) every 300 cycles needs a
  consumer that takes up to 256 words an event. If the consumer holds
  ``candidate_ready`` low, the four event buffers fill and ``cluster_ready`` falls
  until it resumes.

The port budgets that the chip's timing must meet are given in *mds interface*, Ports.
The AHB fabric gives the slice a 4 KB region (``haddr[11:0]``). Only word accesses to
0x000 to 0x094 complete with OKAY.


Pins and supply
===============

.. list-table::
   :header-rows: 1
   :widths: 12 56 32

   * - edge
     - ports
     - faces
   * - south
     - ``cluster_*``, ``muon_*``
     - the clustering block
   * - north
     - ``candidate_*``
     - the particle-flow block
   * - west
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, ``scan_en``, ``scan_in``,
       ``scan_out``
     - the fabric, clock and test distribution
   * - east
     - none
     -

The stream pins sit in the middle of their edges. The exact pin positions and layers
are in the LEF. Signals use M1 to M7 inside the block, and the supply pins (``VDD`` and
``VSS``) are straps on M9 along the length of the block, where the chip grid connects.

Scan has eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on
``hclk`` (``scan_in[8]`` to ``scan_out[8]``). The ASAP7 scan flop has only a QN
output, so each flop inverts and a chain's length sets its parity. In the routed netlist of
run r03 the ``clk`` chains hold 799 or 800 flops and the ``hclk`` chain 86, so chains 3, 7
and 8 shift out true and the other six inverted. The reset
synchronizers and the SRAM macros are not on the chains.


Hand-off views
==============

``make handoff`` writes these views from the final layout into ``build/flow/handoff/``.
The abstract, timing views and parasitics come from the router, in one session for each
corner, and the netlist and GDS are copies of the final ones.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - view
     - file
     - corner
     - how it is made
   * - LEF
     - ``mds.lef``
     - none
     - abstract of the final database, with the outline (247.05 x 49.41 um), the signal pins on
       M4 and M5 at the edges, the supply pins on M9 and every layer up to M9 blocked over the die
   * - Liberty
     - ``mds_SS.lib``
     - SS
     - timing model of the block with the SS libraries and the parasitics of ``mds_SS.spef``
   * - Liberty
     - ``mds_FF.lib``
     - FF
     - timing model of the block with the FF libraries and the parasitics of ``mds_FF.spef``
   * - SPEF
     - ``mds_SS.spef``
     - SS
     - extraction of the routed wires with the kit's rules, in the SS session
   * - SPEF
     - ``mds_FF.spef``
     - FF
     - extraction of the routed wires with the kit's rules, in the FF session
   * - netlist
     - ``mds.v``
     - none
     - copy of the final Verilog netlist, with scan inserted and without taps and fillers
   * - GDS
     - ``mds.gds``
     - none
     - copy of the merged GDS, with the standard cells and empty macro cells
   * - SDC
     - ``mds.sdc``
     - SS
     - the constraints as the SS session read them, with propagated clocks and the port delays
       taken from the registers' mean clock arrival

The views are timed with ``scan_en`` free, so the timing views hold the functional and the
scan paths at the functional clocks (``clk`` at 1 GHz, ``hclk`` at 400 MHz). They are written
without the drivers that the constraints put on the inputs, because a timing model can
count the clock port's driver into every arc. The chip's own drivers then take their place.
The kit has one set of extraction rules, so the two SPEF files hold the same wires, and
each net's total capacitance is the same in both.

The macro's timing view is typical-only (0.7 V, 25 C), so the block is timed at SS and
FF with a 10% derate on the macro, and the Liberty view carries that estimate. The
sign-off state of each view is in the run records.


Power and IR drop
=================

These figures are estimates that rest on the macro's typical-only view, and the
sign-off power and IR checks on the routed block (run r04) read 33.8 mW on the workload
and 0.50% of static drop on each rail.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - figure
     - estimate
   * - power on the full workload
     - about 55 mW
   * - each macro, with the specification's 3 mW allowance
     - about 3.8 mW
   * - power density
     - about 3.5 W/mm²
   * - supply current at 0.7 V
     - about 80 mA
   * - static IR drop inside the block
     - at most 3% per rail, from the M9 pins

The slice's 3% is measured from its M9 pins. The chip grid's drop down to those
pins adds to it, so the chip's share of the supply budget has to cover that part.
