=====================
mds integration notes
=====================

Release 3.1 of ``mds`` is one flat ASAP7 hard macro of 247.05 x 49.41 um, and the
correlator chip places 18 of them, one per detector region. Release 4.0 adds the same
slice in a 2:1 outline of 157.518 x 77.49 um for a chip that does not stack the slices as
strips (The 2:1 outline, at the end). Each slice takes its
region's clusters and linked muons, subtracts the muons' minimum-ionizing deposits from
the nearest clusters and sends the surviving clusters on as neutral candidates. The
slices share no state, only clocks, resets and the AHB fabric. Ports, word formats and
registers are in *mds interface*, and the design behind them is in *mds specification*.

One layout serves two speed grades, a 1.0 GHz bin and a 1.2 GHz bin, which differ only
in the period of ``clk``. The layout is built at 1.2 GHz (833 ps) and signed off once for
each bin. Either bin drops into the chip's slots of release 1.2, with the same die, the
same pins and the same M9 supply straps. Release 3.0 laid the slice out anew, with the
function of release 2.2 and more of its registers behind clock gates, so that it draws
less power, and the chip times the slices with its views. Release 3.1 is a change on the
routed 3.0 layout: each output that 3.0 drove from a hold cell (``cluster_ready``,
``candidate_valid`` and the 72 bits of ``candidate_data``) now has a BUFx2 of its own
next to its pin, with the hold cell ahead of it. No other cell moves, so every arc of the
views that the change does not touch stays within 10 ps of 3.0's (see At the top).

Every figure below carries the run that measured it, in the form "r35", so that a later
run can replace it. The record runs r35 (1.2 GHz) and r36 (1.0 GHz) signed off release
3.1's layout, and r31 (1.2 GHz) and r32 (1.0 GHz) release 3.0's at commit 3200458.
Figures marked "r31" hold for 3.1 too where the change leaves them (the clock tree, the
supply, the scan chains and everything inside the slice but the output drivers), and
figures marked "r35" that sign-off does not report come from ``make handoff`` and the own
checks on the changed layout. Release 2.2's figures are kept where a comparison helps,
marked with its record runs (r26), its hand-off (r25) or its power baseline (r28), and a
figure that later releases leave unchanged keeps the run that first measured it (r17,
r22). Figures that rest on the register-file macro's typical-only view (paths through the
macros, power and IR drop) are estimates and are marked so.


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
* **Counter writes (changed in release 1.2).** A write to a counter (0x08C, 0x090,
  0x094) subtracts its data [15:0] instead of clearing it. Software that reads a counter
  and writes back the value it read keeps the counts that arrived in between, and
  writing 0xFFFF still clears it (*mds interface*, Counters and status). Software
  written for release 1.1 that clears with another value, 0 for one, must write
  0xFFFF or the value it read.
* **Candidate rate.** A full event (256 clusters, 16 muons) every 300 ``clk`` cycles
  (300 ns in the 1.0 GHz bin, 250 ns in the 1.2 GHz bin) needs a consumer that takes up
  to 256 words an event. If the consumer holds ``candidate_ready`` low, the four event
  buffers fill and ``cluster_ready`` falls until it resumes.

The AHB fabric gives the slice a 4 KB region (``haddr[11:0]``). Only word accesses to
0x000 to 0x094 complete with OKAY.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pin
     - requirement
   * - ``clk``
     - compute clock, 1.0 GHz (1,000 ps) or 1.2 GHz (833 ps) by bin
   * - ``hclk``
     - 400 MHz fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - compute reset, active low, asynchronous at the pin
   * - ``hresetn``
     - fabric reset, active low, asynchronous at the pin

Both bins run ``hclk`` at 400 MHz and shift mode at 10 ns. Sign-off timed the 1.0 GHz bin
with ``clk`` at 1,000 ps and the 1.2 GHz bin at 833 ps, and ran each bin's testbench and
power workload at its own period. The 1.2 GHz testbench runs ``clk`` at 834 ps, because it
builds the clock of two equal halves at 1 ps, and sign-off takes that as within 1% of
833 ps. Inside the slice, every path between ``clk`` and ``hclk`` is bounded by one
compute period of the bin (1,000 or 833 ps), without clock latency.

Both clocks must run while either reset is low. Outside reset, ``hclk`` may stop while
no AHB transfer is in flight, and the datapath runs on. Each reset must stay low for at
least 16 ``hclk`` cycles (40 ns), and either may fall or rise at any time relative to the
clocks and to the other reset, because the slice synchronizes both. Inside, each
reset leaves its domain on the second edge of that domain's clock after the pin rises.
The derivation of the length is in *mds specification*, Resets.

The clock trees of the slice start at the pins, and the timing views give their
insertion delay to the chip's clock tree. These figures are from the views of release
3.0 (r31), at the smallest input slew, and hold for both bins. The latest ``clk``
registers are the 265 that launch into the macro pins, whose clock comes one buffer later
on purpose (*mds specification*, Clocks, clock gating and scan).

.. list-table:: Insertion delay inside the slice, from the clock pin to the registers
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - SS
     - FF
     - TT
     - pin (west edge, y)
   * - ``clk``
     - 194 to 312 ps
     - 119 to 181 ps
     - 146 to 226 ps
     - 27.37 um
   * - ``hclk``
     - 61 to 76 ps
     - 37 to 48 ps
     - 46 to 58 ps
     - 13.84 um

The new ``clk`` tree reaches the registers at about the same mean time as release
2.2's. Sign-off reads the mean arrival of ``clk`` as 257.6 ps at SS and 148.3 ps at FF
(r31), against 250.4 and 148.6 ps in release 2.2 (r26), and that of ``hclk`` as 97.1 ps
at SS against 86.3 ps. The spread is wider than release 2.2's, whose ``clk`` tree took
193 to 299 ps at SS and 123 to 175 ps at FF (r25), and the paths at the ports have
changed more than the tree (see At the top).

``rst_n`` sits at y = 32.84 um and ``hresetn`` at 39.37 um on the west edge, the places
of release 1.2 (r25, and unchanged in r31).


Outline, pins and blockage
==========================

The die is 247.05 x 49.41 um with the long edges north and south, and the core inside
it is 244.89 x 47.25 um, 1.08 um from each edge. The abstract (``mds.lef``) has its
origin at the lower left corner of the die. Every pin is a 24 x 84 nm shape on the edge,
on M5 along the north and south edges and on M4 along the west edge. The east edge has
no pin.

Every pin has the layer, place and size that it has in release 1.2. The floorplan places
every port pin from ``flow/strip/pin_table.txt``, which was written from release 1.2's final
DEF, so a new netlist cannot move them. Sign-off's frozen check compares the ports, the
pin shapes, the pin order, the outline and the M9 layer with release 1.2's layout,
rebuilt from that release's commit. It passed for both bins on the layouts of release
2.0 (r17) and 2.1 (r22), and on the new layout of release 3.0 it found 0 changes in all
five items (r31, r32). Release 2.2's sign-off held its pins, outline and M9 straps to the
2.1 layout instead (r26). The same check failed, as it must, on a copy of the layout
whose M9 straps had been moved 1 um east (``make check-dropin-fail``, in the own checks
of r17 and of r22), so a moved supply strap is caught as well as a moved pin. That
bad-input run has not been repeated on release 3.0's layout. Note that the frozen check
holds the shapes only, and says nothing about the timing at the pins, which release 3.0
does change.

.. list-table:: Pins by edge (as in release 1.2, r31)
   :header-rows: 1
   :widths: 10 46 8 8 28

   * - edge
     - ports
     - pins
     - layer
     - span along the edge
   * - south
     - ``cluster_*``, ``muon_*``
     - 132
     - M5
     - x 86.88 to 160.44 um
   * - north
     - ``candidate_*``
     - 74
     - M5
     - x 111.46 to 151.80 um
   * - west
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 109
     - M4
     - y 2.02 to 47.26 um
   * - east
     - none
     - 0
     -
     -

The stream pins face the clustering block (south) and the particle-flow block
(north), and the west pins face the fabric, clock and test distribution. The exact
positions are in the abstract.

The abstract blocks every layer from M1 to M9 over the whole die, apart from the pin
shapes, so the chip's router cannot touch anything inside the slice. Chip signals
therefore route around a slice, and only the Pad layer may cross it.


Supply
======

``VDD`` and ``VSS`` are pins on M9. Each net has 23 straps, 1.6 um wide, that run
north to south from y = 1.071 to 48.339 um at a pitch of 10.8 um. The first ``VSS``
strap starts at x = 2.28 um and the first ``VDD`` strap at 5.48 um, so a ``VSS`` and a
``VDD`` strap stand in pairs 3.2 um apart. The straps are those of release 1.2, and the
frozen check found no change in M9 (r31, r32). Below them the slice has its own mesh,
which release 3.0 keeps.

.. list-table:: Power grid inside the slice
   :header-rows: 1
   :widths: 16 20 20 44

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - 0.018
     - 0.27 (rows)
     - rails along the rows
   * - M5
     - 0.12
     - 3.24 (5.4 before release 2.1)
     - straps down to the rails, and four of each net over each macro to its M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - east-west straps
   * - M7
     - 0.544
     - 10.8
     - joins M6 to M8 under the M9 straps
   * - M8
     - 1.6
     - 10.8
     - east-west straps
   * - M9
     - 1.6
     - 10.8
     - the supply pins

The chip's grid connects from above. M9 is the slice's top layer and the abstract
blocks it, so the chip runs straps on the Pad layer (east to west) across the slice
and drops V9 vias where they cross the M9 pins of their net. Each Pad strap that spans
the slice crosses all 23 straps of its net. The chip's own M8 and M9 must stop at the
slice's edge.


Power and IR drop
=================

All figures here are estimates, because the macro has a typical-only view and sign-off
adds the specification's allowance of 3 mW a macro on top of it. Each bin ran the
sustained workload (full events back to back) at its own period.

.. list-table::
   :header-rows: 1
   :widths: 48 18 18 16

   * - figure
     - 1.0 GHz bin
     - 1.2 GHz bin
     - run
   * - power on the sustained workload
     - 32.5 mW
     - 33.7 mW
     - r36, r35
   * - of which the clock network
     - 1.0 mW
     - 1.2 mW
     - r36, r35
   * - of which the eight macros, including the 24 mW allowance
     - 29.5 mW
     - 30.2 mW
     - r36, r35
   * - supply current at 0.7 V
     - 46 mA
     - 48 mA
     - r36, r35
   * - power density over the die
     - 2.7 W/mm²
     - 2.8 W/mm²
     - r36, r35
   * - static IR drop inside the slice, each rail
     - 0.49% (3.43 mV)
     - 0.50% (3.51 mV)
     - r36, r35
   * - 18 slices on the workload
     - 0.58 W, 0.84 A
     - 0.61 W, 0.87 A
     - r36, r35
   * - power on the typical-occupancy case
     - not measured
     - 28.0 mW
     - r31 layout (3.0), power check alone

Release 3.0 draws 1.15 mW less than release 2.2 in the 1.2 GHz bin, where 2.2 drew
34.854 mW (r26, r28), and 0.97 mW less in the 1.0 GHz bin (33.439 mW). The whole saving
is in the logic. At 1.2 GHz the clock network fell from 1.97 to 1.16 mW and the
registers from 1.79 to 1.42 mW, while the macros' group stayed at 30.2 mW, because their
openings were already at the function's need (r28). Cycles per event are unchanged (259
at 1.2 GHz, 260 at 1.0 GHz), so the energy of an event falls with the power. The
typical-occupancy case (24 events of 56 to 72 clusters and 4 muons, one every 300
cycles) was run only at 1.2 GHz, with sign-off's power check alone on the layout of r31.
It read 27.97 mW, against 28.933 mW for release 2.2 (r28). Release 3.1's 74 output
buffers add 0.013 mW at 1.2 GHz and 0.011 mW at 1.0 GHz (r35, r36).

The IR figure takes every M9 strap of the slice as an ideal supply. The specification
allows 3% per rail (21 mV at 0.7 V) from the chip's supply to the cells, and the drops of
the slice and of the chip grid add. With 0.50% taken inside the slice in the 1.2 GHz bin
(r31, and r35 for 3.1), the chip's grid may drop at most 2.50% (17.5 mV) per rail on its way to the
slice's M9 straps, at their worst point, while all 18 slices run the workload. Release
3.1 reads the same drop (r35, r36).


Scan
====

The slice has nine scan chains, stitched by location in the layout. In shift mode
``scan_en`` is 1, both clocks run at 10 ns (100 MHz) in either bin, the reset pins are
held high and data shifts on the rising edge of the chain's clock. Every scan port has
40% of the shift period (4 ns) outside the slice. The ASAP7 scan flop has only a QN
output, and each flop's QN drives the next flop's scan input, so every flop inverts and
a chain with an odd number of flops shifts out the complement of what went in.

.. list-table:: Scan chains (release 3.0, r31)
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - chain
     - in, out
     - clock
     - flops
     - out, relative to in
   * - 0, 1, 3, 4, 6
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 799
     - inverted
   * - 2, 5, 7
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 800
     - true
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 85
     - inverted

Chain 1 is again 799 flops long and inverting, as in releases 2.0 and 2.1, because the
spare flop that release 2.2 put on it is gone and the threshold floor is now an ordinary
scan flop of ``config_regs``. Chains 2, 5 and 7 hold 800 flops. The chains are stitched on
a new placement, so the chip's scan patterns for the slice must be made again from
release 3.0's netlist. No chain crosses a clock, and no chain ends on a synchronizer's
first stage. Chain 8 holds 85 flops and inverts, because the AHB slave's record of an
address phase taken in reset now has an asynchronous reset and left it. The flops with an
asynchronous reset, which ASAP7 has no scan flop for, are not on the chains: the four reset
synchronizer flops and that record. Neither are the eight macros. ``scan_en`` must be held
at 0 in functional mode.


Spare cells
===========

From release 2.1 the slice carries 39 groups of spare cells (500 cells, 461 of them
usable and 39 tie cells), so that a fix after the masks are cut can be made in metal
only. They are ordinary placed cells of the GDS and the netlist, counted in the cell
total, with every input tied low through the group's tie cell and every output open.
The gates draw only leakage, and the 39 spare flops add 39 sinks to the ungated clock
trees. All 500 spares drew 0.057 mW on the workload, nearly all of it at the flops'
clock pins (r31). A spare flop is on no scan chain until a change takes it. Names
follow ``spare_<region>_<group>_<kind>``, and *mds specification*, Spare cells and
metal-only changes, gives the cells of a group and the rules for a change. The hand-off
folder lists every group with its place (``mds_spares.txt``).

.. list-table:: Spare groups by region (release 3.0, r31)
   :header-rows: 1
   :widths: 24 12 16 48

   * - region
     - groups
     - flop clock
     - place
   * - search
     - 7
     - ``clk``
     - search gap and east side gap, and one group north of pair 3, x 110 to 217 um
   * - cluster_writer
     - 6
     - ``clk``
     - search gap, x 90 to 132 um
   * - readout
     - 4
     - ``clk``
     - search gap and east side gap, x 133 to 195 um
   * - muon_propagator
     - 4
     - ``clk``
     - north and south of pair 1 and the search gap, x 67 to 130 um
   * - config_regs
     - 4
     - ``clk``
     - west side gap, x 33 to 44 um
   * - energy_update
     - 2
     - ``clk``
     - search gap, x 123 to 133 um
   * - event_control
     - 2
     - ``clk``
     - search gap, x 139 to 150 um
   * - ahb_bridge
     - 2
     - ``hclk``
     - west end, south of pair 0, x 8 to 9 um
   * - bank_port_0 to bank_port_3
     - 2 each
     - ``clk``
     - each pair's channel, one group above the middle and one below, with four
       more delay cells each

The places are those of release 3.0's layout (``mds_spares.txt`` gives each group's
centre). Each group sits at the register of its unit that lies nearest the middle of the
group's share of the unit's registers, so the groups moved with the new placement and
most of them lie elsewhere than in release 2.2. A metal-only change keeps every cell
where it is, so the abstract, the pins and the timing views of the ports change only
where the change touches them, and the chip sees a new GDS and new views with the same
footprint.

Release 3.0 takes no spare. Release 2.2 took 20 spares of five groups for the
zero-residual rule (run record *r24 to r26: the zero-residual change in metal*), and
release 3.0 holds that rule in the RTL, so the whole reserve is free again. The spare
check of release 3.0 found 39 groups of 500 cells with none taken (r31).

.. list-table:: Usable spares by release (ties not counted)
   :header-rows: 1
   :widths: 28 24 24 24

   * - region
     - 2.1
     - 2.2
     - 3.0
   * - config_regs
     - 44
     - 30
     - 44
   * - ahb_bridge
     - 22
     - 16
     - 22
   * - every other region
     - 395
     - 395
     - 395
   * - total
     - 461
     - 441
     - 461


Hand-off views
==============

``make handoff`` writes these views from release 3.1's layout into
``build/drivers/handoff/`` and checks them (see Checks of the views). ``make signoff``
builds the 3.0 layout from a clean checkout, holds it to 3.0's digest, makes the change
on it, signs off both bins of the change and runs the own checks. The views of an older
release come from ``make handoff`` in a checkout of its own commit (3.0 at b7cdfdf, 2.2 at
c8eefa5, 2.1 at c9b5207). The router
writes the abstract, the timing views, the parasitics and the constraints in sessions of
one corner each. The netlist and the GDS are copies of the final ones. Both bins use the
same views, apart from the constraints, of which there is one file for each mode and bin.

.. list-table::
   :header-rows: 1
   :widths: 10 15 7 36 32

   * - view
     - file
     - corner
     - how it is made
     - state at sign-off
   * - LEF
     - ``mds.lef``
     - none
     - abstract of the final database, with the outline, the pins and every layer up to
       M9 blocked over the die
     - not read by sign-off, which checks the layout itself
   * - Liberty
     - ``mds_SS.lib``
     - SS
     - timing model of the flat slice with the SS libraries and ``mds_SS.spef``, in the
       flow's mode at 833 ps
     - not read by sign-off
   * - Liberty
     - ``mds_FF.lib``
     - FF
     - the same with the FF libraries and ``mds_FF.spef``
     - not read by sign-off
   * - Liberty
     - ``mds_TT.lib``
     - TT
     - the same with the TT libraries and ``mds_TT.spef``, for the chip's power at TT
     - not read by sign-off
   * - SPEF
     - ``mds_SS.spef``, ``mds_FF.spef``, ``mds_TT.spef``
     - SS, FF, TT
     - the final stage's extraction with the kit's rules and via resistances, made as
       sign-off makes its own
     - equal to sign-off's extraction in r36 (and in r31 for 3.0), apart from the date line
   * - SDC
     - ``mds_func_1000mhz.sdc``, ``mds_shift_1000mhz.sdc``, ``mds_func_1200mhz.sdc``,
       ``mds_shift_1200mhz.sdc``
     - SS
     - the constraints of each sign-off mode in each bin, as sign-off reads them,
       written out whole
     - the constraints of runs r36 and r35, for each bin
   * - netlist
     - ``mds.v``
     - none
     - the final Verilog netlist, with scan stitched, without taps, fillers and supply pins
     - the netlist of the layout of r35 and r36
   * - GDS
     - ``mds.gds``
     - none
     - the merged GDS, with the standard cells and empty macro cells
     - the GDS that passed DRC and LVS in r36, byte for byte
   * - spare list
     - ``mds_spares.txt``
     - none
     - the spare groups of the final layout by region, with each group's centre and the
       count of its spares that a metal-only change took (none in release 3.1), written
       by the spare check
     - the groups that the spare check passed

The kit has one set of extraction rules, so the three SPEF files hold the same wires with
the same capacitance. The macro's view is typical-only (0.7 V, 25 C), so the slice is
timed at every corner with a 10% derate on the macros, and the timing views carry that
estimate in every arc through a macro. One Liberty file per corner serves both bins,
because the arcs of a timing model do not depend on the clock period.

Constraints
-----------

Each SDC stands alone. It sources no file and names no path, and OpenSTA reads it
with the netlist and the kit's libraries of either corner. The two modes of a bin differ
in the clocks, in ``scan_en`` and in the port budgets. The two bins differ only in the
period of ``clk`` in mode func, in the budgets of the scan ports on ``clk``, which are 40%
of its period, and in the crossing bound, which is one compute period of the bin in both
modes. The stream budgets do not scale with the period, so the 1.2 GHz bin leaves the
slice 167 ps less of each stream port's cycle (*mds specification*, Sizes and margins).

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 9 11 34

   * - file
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - crossing bound
     - port budgets
   * - ``mds_func_1000mhz.sdc``
     - 1,000 ps
     - 2,500 ps
     - 0
     - 1,000 ps
     - streams 400 ps in and 450 ps out, AHB 1,375 ps, scan on ``clk`` 400 ps
   * - ``mds_shift_1000mhz.sdc``
     - 10,000 ps
     - 10,000 ps
     - 1
     - 1,000 ps
     - 4,000 ps on every port
   * - ``mds_func_1200mhz.sdc``
     - 833 ps
     - 2,500 ps
     - 0
     - 833 ps
     - streams 400 ps in and 450 ps out, AHB 1,375 ps, scan on ``clk`` 333.2 ps
   * - ``mds_shift_1200mhz.sdc``
     - 10,000 ps
     - 10,000 ps
     - 1
     - 833 ps
     - 4,000 ps on every port

The port budgets count from the mean clock arrival at the slice's registers, as at
sign-off, and the budgets in mode func are those of *mds interface*, Ports. The written
files take that arrival from one register, the one nearest the mean at SS, through
``-reference_pin``, so they serve the slice with its own netlist and SPEF. Timed that
way with release 3.0's hand-off SPEF (r31), the slice reads setup +53.5 ps at SS in mode
func of the 1.2 GHz bin and +220.5 ps in the 1.0 GHz bin, and hold +0.7 ps at FF in
both bins. Sign-off read the same hold, and setup 0.7 ps better, +54.2 ps (r31) and
+221.2 ps (r32). It takes another register near the mean as its reference, and the worst
setup path at SS starts at an input (``muon_valid``), so the choice of register moves it.
From release 2.1 the hand-off SPEF is the final stage's OpenROAD extraction, the same
file as sign-off's, and one SPEF serves every corner.

Timing views and modes
----------------------

The three timing views were made from the flow's mode of the constraints, with both
functional clocks (``clk`` at 833 ps), the functional budgets and ``scan_en`` free, and
without the ``set_driving_cell`` lines, since a model would count the clock pin's driver
into every arc. Those constraints are written out beside the views as
``work/mds_views_SS.sdc``, ``work/mds_views_FF.sdc`` and ``work/mds_views_TT.sdc``.

We hand over one view per corner for both modes. The arcs of a timing model do not
depend on the clock periods, and case analysis only removes paths, so the flow's
mode holds the arcs of both sign-off modes. ``make handoff`` also writes a model in
each sign-off mode, which only the hand-off check reads, and compares it with the
view. On release 3.1's views (r35 layout), as on 3.0's (r31), each mode's model held no arc that the view lacks,
its 1,582 arcs matched the view's within 0.00 ps in mode func and within 0.19 ps (SS),
0.11 ps (FF) and 0.20 ps (TT) in mode shift, and the view's only extra arcs were the
eight of ``scan_en``, which both modes hold constant. The chip
therefore reads the same view in both modes and both bins, and sets ``scan_en`` as the
mode requires. Arcs of inputs that shift mode leaves unused (the stream inputs, for
example) stay in the view, where they are only pessimistic and have 10 ns to meet.

At the top
----------

The chip times the slices at SS with ``mds_SS.lib`` and at FF with ``mds_FF.lib``, and
reads their power at TT with ``mds_TT.lib``, each with the same corner's kit libraries.
It clocks a slice at the period of its bin, and the views are the same for both. The
port budgets of *mds interface*, Ports, are what the slice assumed of its neighbours,
and at the top the chip times the real paths through the views instead. The slice's own
SDC files are not for the top. They re-time the slice alone from ``mds.v`` and its SPEF.

Release 3.1 drops into timing that was closed with release 3.0's views, apart from the
74 outputs that it buffered. Against 3.0's views every clock arc of the other 237 stream,
candidate, AHB and scan pins stays within 10 ps at SS and FF, most of them equal (``make
drivers-check-port-arcs``, r35). A changed output must only improve what the chip relies
on, from the specification's 10 fF up: its late arcs at SS no later than 3.0's, its early
arcs at FF no more than 10 ps earlier than the earlier of 3.0's and 2.2's, and a drive
slope at SS of at most 2.6 ps/fF, 2.2's BUFx2. ``cluster_ready`` and ``candidate_valid``
meet all three. The 72 ``candidate_data`` bits meet the late and slope rules but not the
early one, because 3.0 and 2.2 both drove them from a hold cell, whose delay grows about
three times as fast with the load as the new buffer's.

.. list-table:: Clock-to-output arcs of the changed outputs, at 0 ps clock slew
   :header-rows: 1
   :widths: 31 23 23 23

   * - port, arc, load
     - release 2.2 (r25)
     - release 3.0 (r31)
     - release 3.1 (r35)
   * - ``cluster_ready``, late at SS, 10 fF
     - 434.6 ps
     - 509.8 ps
     - 502.0 ps
   * - ``cluster_ready``, late at SS, 92 fF
     - 606.0 ps
     - 1,043.2 ps
     - 677.0 ps
   * - ``cluster_ready``, early at FF, 10 fF and 92 fF
     - 224.0, 306.4 ps
     - 223.5, 459.4 ps
     - 218.4, 301.4 ps
   * - ``candidate_valid``, late at SS, 10 fF and 92 fF
     - 422.0, 598.1 ps
     - 480.7, 1,012.6 ps
     - 467.3, 638.1 ps
   * - ``candidate_valid``, early at FF, 10 fF and 92 fF
     - 208.5, 292.1 ps
     - 232.2, 466.8 ps
     - 223.4, 305.6 ps
   * - ``candidate_data``, late at SS, 10 fF
     - 397.0 to 442.0 ps
     - 401.4 to 459.3 ps
     - 378.1 to 433.6 ps
   * - ``candidate_data``, late at SS, 92 fF
     - 615.0 to 1,065.0 ps
     - 933.3 to 1,086.8 ps
     - 558.9 to 614.4 ps
   * - ``candidate_data``, early at FF, 10 fF
     - 212.0 to 228.3 ps
     - 209.1 to 229.4 ps
     - 200.9 to 222.4 ps
   * - ``candidate_data``, early at FF, 92 fF
     - 299.2 to 478.0 ps
     - 443.6 to 480.5 ps
     - 282.4 to 303.6 ps

The 3.0 views' tables of these pins end at 23.04 fF, so their 92 fF values are the
tables' own linear extrapolation, as a timer reads them. The chip takes release 3.1 in
three steps:

1. Replace the views of every slice with release 3.1's and keep the clock tree balanced
   as for 3.0. No clock arc moved and no input or untouched output arc moved by more
   than 10 ps.
2. ``cluster_ready`` and ``candidate_valid`` only gain setup at their receivers (8 and 13
   ps at 10 fF, 366 and 374 ps at 92 fF), and their early arcs stay within 10 ps of the
   earlier of 3.0's and 2.2's, so a receiver's hold that met with either release meets.
3. Time hold again at the particle-flow block's ``candidate_data`` inputs. There the
   early arcs at FF are up to 13 ps earlier than 3.0's at 10 fF and up to 208 ps earlier
   at 92 fF (at the tables' largest clock slew). The slice still meets its own output
   hold (minimum delay 0 from the mean clock arrival) at every load, with +37.2 ps at
   least at 10 fF (r35).

Against release 2.2's views, release 3.0 kept only 62 of the 292 stream, candidate and
AHB pins within 10 ps (``make check-port-arcs-2.2``, r31), because its new placement
brought new input buffers, hold cells and output drivers at the ports. The table gives
the range of each group's arcs in 2.2 and 3.0.

.. list-table:: Clock arcs at the ports at SS, at 0 ps slews and 10 fF
   :header-rows: 1
   :widths: 46 27 27

   * - ports, arc
     - release 2.2 (r25)
     - release 3.0 (r31)
   * - stream inputs, setup to ``clk``
     - -70.3 to 78.6 ps
     - -92.8 to 91.6 ps
   * - stream inputs, hold to ``clk``
     - 64.1 to 170.9 ps
     - 104.2 to 174.1 ps
   * - ``cluster_ready``, ``muon_ready``, ``clk`` to output (late)
     - 424.5 to 476.6 ps
     - 439.7 to 509.8 ps
   * - ``candidate_ready``, setup and hold to ``clk``
     - 50.4 to 83.6 ps, 161.6 to 171.3 ps
     - 14.2 to 19.3 ps, 170.2 to 185.0 ps
   * - candidate outputs, ``clk`` to output (late)
     - 382.7 to 442.0 ps
     - 385.8 to 480.7 ps
   * - AHB inputs, setup to ``hclk``
     - 4.6 to 524.0 ps
     - -3.8 to 381.2 ps
   * - AHB inputs, hold to ``hclk``
     - -149.9 to 36.9 ps
     - -117.4 to 42.3 ps
   * - AHB outputs, ``hclk`` to output (late)
     - 166.5 to 442.3 ps
     - 193.1 to 468.8 ps

``python3 scripts/port_arcs.py --summary`` prints the same ranges at FF.

* **Derates.** The setup and hold arcs of the views already hold the slice's 5% OCV
  (10% on the macros). The clock-to-output arcs hold none, and the chip's own 5%
  derate on cell delays (``set_timing_derate -early 0.95 -late 1.05``) applies to them
  once, as in the slice's own timing. The chip must not derate the checks of the slice
  (``-cell_check``).
* **Clock tree.** The chip balances its tree to the slice's clock pins with the
  insertion delays of release 3.0's views (Clocks and resets), which release 3.1 keeps.
* **Hold inside the slice.** Sign-off met hold at FF with +0.7 ps in both bins past the
  specification's 8 ps uncertainty (r31, r32), and the slice keeps no margin beyond
  that. A flat timing of the chip that reads ``mds.v`` and its SPEF must apply the same
  8 ps, and may read hold inside a slice a few ps worse than the slice alone, for
  its own extraction and clock arrival. Such a miss is mended by an ECO of the slice,
  as a further round of the layout's ECO stage (``flow/eco.tcl``) with a larger hold
  allowance than its 0.6 ps (``eco_hold_margin`` in ``flow/settings.tcl``).
* **Crossings.** The bounds between ``clk`` and ``hclk`` inside the slice
  (``set_max_delay -ignore_clock_latency`` of one compute period, 1,000 ps in the
  1.0 GHz files and 833 ps in the 1.2 GHz files, with hold cut) hold only paths
  from register to register inside it, and sign-off met them. A timing model has no
  inner paths, so the chip needs nothing for them.
* **scan_en.** This is the one port whose paths cross clocks. It is timed against
  ``clk``, but it also reaches the ``hclk`` chain and clock gates, and the views give it
  setup and hold arcs to ``hclk`` as well. In mode func the chip holds it at 0, so these
  arcs are idle. In mode shift the chip times them as ordinary arcs of ``hclk``. If its
  shift clocks are asynchronous, it cuts their hold and bounds their setup, and it must
  then leave out ``-ignore_clock_latency`` or lower the bound by the ``hclk`` insertion
  delay (up to 76 ps at SS, r31), because the view's arc already subtracts that
  delay.
* **Resets.** The views give ``rst_n`` and ``hresetn`` a recovery arc to their clock
  and no hold arc. ``hresetn`` also has a combinational arc to ``hreadyout`` and
  ``hresp``, since the pin clears and masks the AHB slave's record of an address phase
  taken in reset, and a fall drops that record with no clock edge. The record's clear is
  released with the pin, so the chip must release ``hresetn`` after an ``hclk`` edge, as
  AHB-Lite asks, within the recovery arc. Inside, the
  slice bounds each reset wire from its pin to the synchronizer at 500 ps, and the path
  from ``hresetn`` to the two outputs at 500 ps on top of their budget, and sign-off met
  both. The chip treats both pins as
  asynchronous inputs and bounds its own reset nets up to them. A bound with
  ``-ignore_clock_latency`` through the view's arc would be optimistic by the insertion
  delay, for the same reason as for ``scan_en``.

Checks of the views
-------------------

``make handoff`` ends with three checks, and ``make check-handoff-fail`` shows each of
them failing on a copy of a view with one fault: a pin on the wrong layer, a strip of
M3 left open, a constraints file that sources another file, and a setup arc 20 ps too
long. ``make drivers-check-handoff-fail`` ran them on release 3.1's views (r35 layout),
and each fault failed as it must.

.. list-table:: Results on release 3.1's views (r35 layout)
   :header-rows: 1
   :widths: 22 52 26

   * - check
     - what it holds
     - result
   * - abstract and GDS
     - outline equal to the die, each pin on the edge and layer that *mds interface*
       gives, supply pins on M9, M1 to M9 covered, the GDS's top cell and its empty cells
     - pass, south 132, north 74, west 109 pins
   * - constraints
     - no path of a machine, no file read, the clocks of the mode and bin and ``scan_en``,
       and a clean read by OpenSTA with the netlist and SPEF at SS, FF and TT
     - pass, all four files
   * - timing views
     - slack of every port with a budget, for setup and hold and each capturing clock,
       from the view in a wrapper against the flat slice with its SPEF, both in OpenSTA
       with the same budgets; and each mode's own model against the view
     - 548 port checks at each corner, largest difference 0.73 ps at SS
       (``candidate_data[52]`` setup), 0.35 ps at FF (``candidate_valid`` setup) and 0.43 ps
       at TT (``scan_out[1]`` setup); on 3.0's views (r31) 0.85, 0.47 and 0.45 ps

The tolerance is 2 ps per port. The largest differences, under a picosecond, are at the
outputs, whose delays the view looks up between the points of its load tables while
the flat timing computes them at the 10 fF load itself. Two picoseconds is a quarter of
the specification's 8 ps hold uncertainty, so an error that passes the check stays well
inside that margin. In the comparison both sides count the budgets from the clock edge
at the slice's clock pin, because the view has no register to refer to, and this moves
both slacks alike. Paths that only a ``set_max_delay`` bounds (the resets, and
``scan_en`` into ``hclk``) are listed and not compared, for the reasons given in At the
top. Of the 315 port bits, 37 have no path on either side: the 36 reserved bits of the
cluster and muon words and ``htrans[0]``.


The macros in the GDS
=====================

The kit has no layout for the register-file macro, so ``mds.gds`` holds an empty cell
named ``fakeregfile_128x64``, placed eight times. The chip's GDS merge must supply the
layout of that cell under exactly that name, or the macros stay empty on the chip.

Sign-off checked the slice without that layout. Its LVS (7 of 7 items in runs r17, r22,
r26, r31 and r32) takes a macro without a GDS as a black box given by the pins of its
LEF. The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the pins of
every cell and macro, supplies included, and extracts no devices. Its reports of those
runs note both. DRC (0 violations in the same runs) also takes the macro as a black box.
Once the macro's layout is merged, the chip's own DRC and LVS have to cover the macro and
the slice's wires at its pins, which no check of the slice could see.


The 2:1 outline (release 4.0)
=============================

Release 4.0 adds the same slice in a 2:1 outline for a chip floorplan that does not
stack the slices as strips. It is the netlist of release 3.1 from the same synthesis, with
the same ports, word formats, registers, clocks, modes, port budgets and pin edges, and it
is signed off at both speed grades on one layout (record runs r46 at 1.2 GHz and r47 at
1.0 GHz, configurations ``mds_2to1_1200mhz`` and ``mds_2to1``). Everything in the
sections above holds for it unless this section says otherwise. Its views are written
by ``make derivative-handoff`` into ``build/2to1/handoff/`` under the same names as the
strip's (``mds.lef``, ``mds.gds``, ``mds.v``, ``mds_SS.lib``, ``mds_FF.lib``,
``mds_TT.lib``, ``mds_SS.spef``, ``mds_FF.spef``, ``mds_TT.spef``, the four mode files
``mds_func_1000mhz.sdc`` to ``mds_shift_1200mhz.sdc`` and ``mds_spares.txt``), and the
hand-off check of those views against the layout's own block timing passed (r46). The
module is ``mds`` in both products, so a chip that uses both outlines must rename one of
them when it reads both netlists.

Outline and pins
----------------

The die is 157.518 x 77.49 um (12,206.1 um², the strip's area, width over height 2.03)
with the long edges north and south, and the core is 155.358 x 75.33 um, 1.08 um from
each edge. The eight macros stand in one row from y = 29.568 to 63.168 um. The pins
are 24 x 84 nm shapes on the edges, on M5 north and south and on M4 west, as in the
strip, but in an order of their own: bus by bus in bit order at one pitch within each
bus (``flow/2to1/pin_table.txt``, held by ``make check-pins-2to1`` against the final DEF
and the abstract). The strip's pin order binds nothing here.

.. list-table:: Pins of the 2:1 outline
   :header-rows: 1
   :widths: 10 52 8 8 22

   * - edge
     - ports, from the west end or the south end
     - pins
     - layer
     - span and pitch
   * - south
     - ``cluster_data[0]`` to ``[63]``, ``cluster_valid``, ``cluster_ready``;
       ``muon_data[0]`` to ``[63]``, ``muon_valid``, ``muon_ready``
     - 132
     - M5
     - x 3.516 to 75.276 and 82.236 to 153.996 um, 1.104 um
   * - north
     - ``candidate_data[0]`` to ``[71]``, ``candidate_valid``, ``candidate_ready``
     - 74
     - M5
     - x 38.460 to 119.052 um, 1.104 um
   * - west
     - ``hwdata``, ``haddr``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``hrdata``, ``hreadyout``, ``hresp``,
       ``scan_en``, ``scan_in``, ``scan_out``, each bus from bit 0
     - 109
     - M4
     - y 2.460 to 75.036 um, 0.672 um
   * - east
     - none
     - 0
     -
     -

``clk`` enters at y = 37.404 um, near the middle of the west edge. The abstract blocks
M1 to M9 over the whole die apart from the pin shapes, as the strip's does.

Supply and power
----------------

The grid has the strip's layers and pitches over the new outline: M1 and M2 rails, M5
straps every 3.24 um with four of each net over each macro, M6 and M7 straps, and M8
and M9 straps every 10.8 um, with the supply pins on M9 across the whole die. Static IR
drop is 0.74% on VDD, 0.56% on VSS (r46, with 3 mW per macro, an estimate). The slice draws 33.627 mW
on the locked workload at 1.2 GHz and 32.406 mW at 1.0 GHz (r46, r47, estimates), against
the strip's 33.719 and 32.484 mW (r35, r36).

Timing at the ports
-------------------

The chip times each outline with its own views, so the 2:1 outline's clock arcs are not
bound to the strip's. At the tables' first point the insertion delay of ``clk`` is 197.6
to 306.7 ps at SS and 119.4 to 181.5 ps at FF (strip 193.6 to 312.3 and 118.8 to 180.8
ps), and of ``hclk`` 83.5 to 91.6 ps at SS and 46.7 to 53.7 ps at FF (strip 60.6 to 76.5
and 37.4 to 47.6 ps), from the r46 layout's views. The port registers lie within
25.5 ps at SS (limit 41.7 ps) of their mean arrival (sign-off's port skew, r46), so the arcs of one bus
differ by no more than that.

Every port but the clocks has a buffer of its own next to its pin. Every output is
driven by an LVT BUFx2 whose input comes from its register or logic, with any hold cell
ahead of it (``make check-output-drivers-2to1``, 118 of 118 outputs). The stream inputs
(``cluster_valid``, ``cluster_data``, ``muon_valid``, ``muon_data``, ``candidate_ready``)
enter through an HB4xp67 that carries their hold delay, with a pin capacitance of about
0.80 fF at SS (strip 0.64 to 0.70 fF), and the AHB, reset and scan inputs through a
BUFx2. The budgets are the strip's and are met at both grades, with the output minimum
delay of 0 and the input minimum delay of 0 from the mean clock arrival.

Spare cells and changes
-----------------------

The layout carries the same spare reserve (39 groups, 500 cells, ``mds_spares.txt``)
and a base-layer digest of its own (``flow/2to1/base_layers.digest``, 185,488
instances, of the r46 layout), so a metal-only change on the 2:1 layout starts from a
rebuild that ``make derivative-check-digest`` holds to it.


Both outlines laid out again (release 5.0)
==========================================

Release 5.0 lays out the strip and the 2:1 outline again from the same netlist, with one
flow for both: a buffer of its own next to every pin but the clocks, every output on a
BUFx2 with any hold delay ahead of it, the port registers beside their buffers, and the
hold and tree rules of *mds specification*, One flow for both outlines. The ports, word
formats, registers, clocks, modes and port budgets are unchanged. The AHB slave's mend
under ``hresetn`` (*mds interface*, Resets) came after both layouts had been made, and both
take it as a change of their routed layouts, which keeps their placement, clock trees and
scan chains. After release 5.0 the record's clear by ``hresetn`` came as a second change of
the same layouts (run r91), five cells more than the base on the strip and three on the
2:1 layout. The record left the ``hclk`` scan chain with it.

What stays
----------

For each outline the chip keeps its slot. The strip keeps release 1.2's die, pins, pin
positions and order and M8 and M9 straps, which sign-off's frozen table compares with
release 1.2's layout rebuilt from its commit (``signoff/mds.layout.toml``). The 2:1
outline keeps release 4.0's die, pins, pin order and M8 and M9 straps, compared with
release 4.0's layout rebuilt from its commit (``signoff/mds_2to1.layout.toml``). The mean
clock arrival at the port registers, to which the chip balances its trees, stays within
10 ps of each outline's last release at SS and FF (``make check-insertion`` and ``make
derivative-check-insertion`` on the changed layouts of run r91, against release 4.0's layouts
rebuilt from its commit):

.. list-table:: Mean clock arrival at the port registers (ps, SS / FF)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - clock
     - strip, release 3.1
     - strip, main
     - 2:1, release 4.0
     - 2:1, main
   * - ``clk``
     - 252.2 / 144.6
     - 250.6 / 142.6
     - 246.6 / 140.1
     - 246.0 / 147.5
   * - ``hclk``
     - 97.1 / 54.5
     - 103.3 / 58.2
     - 103.9 / 57.5
     - 102.3 / 57.0

Each outline's static IR drop inside the slice stays within the share that its notes gave
it, so the chip's grid needs no change (strip 0.50% per rail, 2:1 0.74% on VDD and
0.56% on VSS, in both bins).

What the chip must redo
-----------------------

The ports' arcs move by design, because every port buffer and output driver is new, so
the chip times each outline again with the 5.0 views (``make handoff`` writes both
products' views, ``build/flow/handoff/`` and ``build/2to1/handoff/``). The scan chains
are stitched again on the new placements, nine as before, so the chip's scan patterns
must be made again for each outline. After release 5.0 the AHB ports' arcs move again by
up to 47 ps, and chain 8 is one flop shorter, so the chip takes main's views and makes the
patterns of chain 8 again.

Arcs against the last release
-----------------------------

The tables give each port group's range of arcs in the SS and FF views, read at the
specification's 10 fF and at 0 ps of clock and data slew (``make port-arcs`` and ``make
derivative-port-arcs``, from the views that ``make handoff`` writes and those of release
4.0's layouts rebuilt from its commit). The insertion delays here are the views' own at
their first table point, from the clock pin to each register, which differ from the mean
arrival above by the driving cell that the constraints put on the clock pins. The views
also hold the combinational arcs from ``hresetn`` to ``hreadyout`` and ``hresp``, which
release 4.0's did not have (197.7 ps to ``hreadyout`` at SS on the strip, 139.2 ps on the
2:1 layout). The flop that set the low end of ``hclk``'s insertion delay in release 5.0,
which marked a record taken while ``hresetn`` was low, is gone, so that low end is again
that of the layouts of 9f77ee0 (72.5 ps at SS on the strip, 81.2 ps on the 2:1 layout).

.. list-table:: Clock arcs of the strip's ports, release 3.1 (layout of r35) and main (layout of r64 with the netlist change of r91)
   :header-rows: 1
   :widths: 46 27 27

   * - arc (ps, at 10 fF and 0 ps slews)
     - release 3.1
     - main
   * - SS clk insertion delay (rise)
     - 193.6 to 312.3
     - 213.4 to 309.6
   * - SS hclk insertion delay (rise)
     - 60.6 to 76.5
     - 72.5 to 91.5
   * - FF clk insertion delay (rise)
     - 118.8 to 180.8
     - 125.0 to 177.7
   * - FF hclk insertion delay (rise)
     - 37.4 to 47.6
     - 43.3 to 54.0
   * - SS stream inputs, hold
     - 104.2 to 174.1
     - 138.3 to 180.6
   * - SS stream inputs, setup
     - -92.8 to 91.6
     - -110.6 to 117.0
   * - SS stream outputs, clock to output (early)
     - 384.8 to 406.2
     - 346.3 to 386.0
   * - SS stream outputs, clock to output (late)
     - 439.7 to 502.0
     - 437.6 to 493.2
   * - SS candidate input, hold
     - 170.1 to 185.0
     - 170.0 to 172.8
   * - SS candidate input, setup
     - 14.2 to 19.3
     - 50.9 to 67.4
   * - SS candidate outputs, clock to output (early)
     - 351.7 to 413.3
     - 355.5 to 428.3
   * - SS candidate outputs, clock to output (late)
     - 373.0 to 467.3
     - 378.0 to 459.9
   * - SS AHB inputs, hold
     - -117.4 to 42.3
     - -99.9 to 31.0
   * - SS AHB inputs, setup
     - -3.8 to 381.2
     - 51.6 to 478.5
   * - SS AHB outputs, clock to output (early)
     - 184.6 to 262.8
     - 190.1 to 336.9
   * - SS AHB outputs, clock to output (late)
     - 193.1 to 468.8
     - 197.3 to 461.6
   * - FF stream inputs, hold
     - 79.9 to 111.1
     - 84.0 to 113.7
   * - FF stream inputs, setup
     - -66.1 to 47.7
     - -73.2 to 49.6
   * - FF stream outputs, clock to output (early)
     - 216.7 to 219.0
     - 199.7 to 217.4
   * - FF stream outputs, clock to output (late)
     - 253.8 to 290.1
     - 251.9 to 272.1
   * - FF candidate input, hold
     - 101.0 to 110.2
     - 103.2 to 106.5
   * - FF candidate input, setup
     - -0.8 to 2.9
     - 12.9 to 20.5
   * - FF candidate outputs, clock to output (early)
     - 200.9 to 224.4
     - 195.7 to 224.5
   * - FF candidate outputs, clock to output (late)
     - 211.1 to 272.6
     - 206.1 to 263.6
   * - FF AHB inputs, hold
     - -42.8 to 30.4
     - -35.3 to 25.1
   * - FF AHB inputs, setup
     - -7.9 to 167.5
     - 18.8 to 213.2
   * - FF AHB outputs, clock to output (early)
     - 100.8 to 134.1
     - 106.8 to 169.5
   * - FF AHB outputs, clock to output (late)
     - 104.8 to 231.2
     - 110.5 to 227.8

.. list-table:: Clock arcs of the 2:1 outline's ports, release 4.0 (layout of r46) and main (layout of r65 with the netlist change of r91)
   :header-rows: 1
   :widths: 46 27 27

   * - arc (ps, at 10 fF and 0 ps slews)
     - release 4.0
     - main
   * - SS clk insertion delay (rise)
     - 197.6 to 306.6
     - 195.0 to 276.2
   * - SS hclk insertion delay (rise)
     - 83.5 to 91.6
     - 81.2 to 89.5
   * - FF clk insertion delay (rise)
     - 119.4 to 181.5
     - 117.8 to 167.9
   * - FF hclk insertion delay (rise)
     - 46.7 to 53.6
     - 45.3 to 53.5
   * - SS stream inputs, hold
     - 91.8 to 170.6
     - 63.9 to 154.6
   * - SS stream inputs, setup
     - -106.0 to 98.5
     - -73.2 to 122.0
   * - SS stream outputs, clock to output (early)
     - 360.9 to 366.6
     - 365.1 to 388.5
   * - SS stream outputs, clock to output (late)
     - 449.4 to 481.1
     - 439.9 to 476.7
   * - SS candidate input, hold
     - 83.5 to 116.2
     - 95.3 to 107.3
   * - SS candidate input, setup
     - 59.9 to 88.5
     - 83.9 to 123.0
   * - SS candidate outputs, clock to output (early)
     - 361.5 to 416.8
     - 348.5 to 414.9
   * - SS candidate outputs, clock to output (late)
     - 383.8 to 438.1
     - 369.0 to 453.7
   * - SS AHB inputs, hold
     - -91.3 to 21.1
     - -87.8 to 38.2
   * - SS AHB inputs, setup
     - 47.4 to 463.5
     - 49.2 to 462.1
   * - SS AHB outputs, clock to output (early)
     - 215.5 to 312.7
     - 192.1 to 330.9
   * - SS AHB outputs, clock to output (late)
     - 223.2 to 421.9
     - 200.0 to 439.1
   * - FF stream inputs, hold
     - 66.1 to 109.6
     - 65.4 to 110.1
   * - FF stream inputs, setup
     - -71.2 to 47.8
     - -62.9 to 53.1
   * - FF stream outputs, clock to output (early)
     - 201.7 to 205.9
     - 211.4 to 221.7
   * - FF stream outputs, clock to output (late)
     - 255.8 to 271.4
     - 240.5 to 271.1
   * - FF candidate input, hold
     - 70.2 to 81.8
     - 73.8 to 75.6
   * - FF candidate input, setup
     - 22.9 to 32.2
     - 31.2 to 42.3
   * - FF candidate outputs, clock to output (early)
     - 196.4 to 220.0
     - 195.6 to 223.6
   * - FF candidate outputs, clock to output (late)
     - 205.7 to 249.4
     - 205.0 to 258.8
   * - FF AHB inputs, hold
     - -35.5 to 16.3
     - -30.9 to 26.1
   * - FF AHB inputs, setup
     - 16.9 to 209.1
     - 17.2 to 209.1
   * - FF AHB outputs, clock to output (early)
     - 113.9 to 156.8
     - 106.6 to 165.2
   * - FF AHB outputs, clock to output (late)
     - 117.3 to 206.2
     - 110.1 to 217.9

The largest moves are those of the ports whose cells are new. On the strip the data
inputs enter through an HB4xp67 that carries their hold delay, so their hold arcs rise at
SS (104.2 to 174.1 ps before, 138.3 to 180.7 ps now). The AHB inputs' setup arcs rise
and their largest hold arc falls (42.3 to 10.6 ps at SS), since their port registers now
stand beside their buffers at the west edge.
