=================
mds release notes
=================

After release 5.0
=================

Main holds one mend after release 5.0. The AHB slave's record of an address phase taken
in reset is now cleared by ``hresetn`` while the pin is low and masked by the pin at the
outputs, so a power-on reset held from power-up shows ``hreadyout`` high and OKAY
throughout, and no ERROR follows for a transfer that was never taken (*mds interface*,
Resets). The flop that marked a record taken while the pin was low is gone. Both
outlines take the new netlist as a change of the layouts of 9f77ee0 (run r91), and the
record leaves the ``hclk`` scan chain, which now holds 85 flops and inverts. For the
chip, the AHB ports' arcs move by up to 47 ps against release 5.0's views (*mds
integration notes*, Arcs against the last release), and the ``hclk`` chain's scan
patterns must be made again. The record runs r92 to r95 signed off all four
configurations, and a run of commit d250384 from a clean clone passed the release bars
in all four and the own checks (r99, ``runs/r91-power-on-reset.rst``). The locked
testbench's fabric-reset write is now shown as ``hresetn`` rises, as AHB-Lite asks.

Release 5.0
===========

Release 5.0 lays out both outlines again with one flow. The port stage, the hold
procedure with its SS pass, the clock tree stage and the netlist step of the equivalence
check are the flow's own, and each outline is a level of settings (``flow/strip/``,
``flow/2to1/``). The AHB slave is mended under ``hresetn``: a fall of the pin drops a
recorded address phase at once, and a write cut by the fabric reset is performed in full or
not at all (*mds interface*, Resets). Both outlines' layouts of commit 9f77ee0 take that
netlist as a change of eight cells, and every other cell, wire and scan chain stays. The
limits and the locked testbench are unchanged. Both products keep what the chip's floorplan relies on: the strip release
1.2's die, pins, pin order and M8 and M9 straps, the 2:1 outline release 4.0's, each held
by sign-off's frozen table against that release's layout rebuilt from its commit.

For the chip, both outlines are new layouts in their old slots. Every port has a buffer of
its own next to its pin, so the ports' arcs move (*mds integration notes*, Both outlines
laid out again), and the chip times each outline again with the 5.0 views and makes its
scan patterns again for the new chains. The mean clock arrival at the port registers
stays within 10 ps of each outline's last release at SS and FF, and the IR drop inside the
slice within each outline's share, so the chip's clock trees and grid need no change.

Changes since release 4.0
-------------------------

* One flow: ``flow/ports.tcl``, the shared ``place_near``, ``buffer_port`` and hold
  procedures in ``flow/common.tcl``, the macro row and pin table read from the level. The
  2:1 layout on the moved flow gave release 4.0's DEF bit for bit (r49).
* Main builds release 5.0 only. Release 3.1's change stage, its arc check against 3.0
  and the strip's stage-sum check left with the move (commit d5a209b).
* Port stage on the strip: buffers placed before registers, row pieces ranked by their
  own distance from the pin, hold buffers on the data bits only, the handshake inputs'
  hold cells on their branches, and ``scan_en``'s flow bound into the fabric domain with
  both clocks' latency (r50 to r54).
* Tree stage: input capture registers behind a delay buffer where it lands them at or after
  the mean and within 10 ps of the registers they drive (r55), and a BUFx12f root buffer
  for the strip's fabric clock (r57, r64).
* Repair: left hold endpoints go to the repair command with a margin under 0 (r56), power
  recovery at global routing (r60), a full global route again where the incremental
  update leaves overflow (r64), and scan stitching that counts gates, not buffers, when it
  keeps a chain from ending on a synchronizer (r63, r65).
* The AHB slave: the outputs read the record of an address phase taken during reset only
  while ``hresetn`` is high, or when a second flop marks it as taken while the pin was low,
  and the enables of the held-register gates leave the reset out (r74). The reset pins'
  bound now also covers the path from ``hresetn`` to ``hreadyout`` and ``hresp``. A
  testbench top of its own runs the cases in CI, and fails on the RTL before the mend.
* The netlist change: ``make base-layouts`` rebuilds the layouts of commit 9f77ee0, and
  ``flow/netlist_change.tcl`` lays the current netlist on their routed databases (r83).
  A layout of the new netlist from the floorplan put the strip over the slice's own energy
  goal at 1.2 GHz (r77).
* Own checks: ``check-insertion`` (clock arrival at the port registers against release
  4.0's layouts), ``check-ir-share`` (each rail against the outline's share), the output
  driver check on both outlines, ``port-arcs`` for the integration notes, and the hold
  report's capture register and port hold buffer lines, each with its bad input where it
  judges.

The figures below come from the record runs r84 to r87 on the changed layouts of commit
34f917a (``runs/r73-fabric-reset.rst``). Release 5.0 is signed off at commit 4f9a09c: its
release run r90 from a clean clone rebuilt every layout bit for bit, ended in SIGNOFF PASS
with the release bars for all four configurations, and passed the own checks, 59 of 59.

.. list-table:: Release 5.0, both outlines at both grades (record runs)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - r84, strip, 1.2 GHz
     - r85, 2:1, 1.2 GHz
     - r86, strip, 1.0 GHz
     - r87, 2:1, 1.0 GHz
   * - setup on ``clk``, func (ps)
     - +20.3
     - +28.6
     - +187.3
     - +195.6
   * - worst setup of mode shift (ps)
     - +177.1
     - +223.4
     - +177.1
     - +223.4
   * - hold at FF / SS (ps)
     - +0.7 / +20.3
     - +0.8 / +13.0
     - +0.7 / +20.3
     - +0.8 / +13.0
   * - port skew, ``clk`` / ``hclk`` (ps)
     - 18.0 / 44.0
     - 13.2 / 39.6
     - 18.0 / 44.0
     - 13.2 / 39.6
   * - power on the workload (mW)
     - 33.735
     - 33.756
     - 32.494
     - 32.509
   * - logic energy (nJ)
     - 22.372
     - 22.697
     - 22.163
     - 22.464
   * - slice's own energy (nJ)
     - 62.132
     - 62.267
     - 62.990
     - 63.100
   * - cycles per event
     - 259
     - 259
     - 260
     - 260
   * - IR drop, worse rail (mV); VDD, VSS (%)
     - 3.506; 0.475, 0.501
     - 5.189; 0.741, 0.557
     - 3.424; 0.463, 0.489
     - 5.068; 0.724, 0.543
   * - cell area (um²)
     - 4,072.7
     - 4,096.5
     - 4,072.7
     - 4,096.5
   * - signal wire (um)
     - 212,858
     - 188,261
     - 212,858
     - 188,261
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

What is open is listed in ``signoff/pending``: the input capture registers of both outlines
(review row W2), the gated branches of both, and the 2:1 layout's hold cells behind its
input ports (82 against 55).

Release 4.0
===========

Release 4.0 adds the slice in a 2:1 outline beside the strip. The 2:1 layout is release
3.1's netlist (the same synthesis at ``DISTANCE_UNITS`` = 8, no RTL change) on a die of
157.518 x 77.49 um, the strip's area, with the long edges north and south and the same
clocks, modes, port budgets and pin edges. Release 3.1 stays the strip's product, built
from the same commit as before by every stage script it had, which ``make
check-strip-inputs`` holds to release 3.1's commit.

For the chip the 2:1 outline is a new slot with views of its own: LEF, GDS, netlist,
Liberty at SS, TT and FF, SPEF at the three corners and constraints for each mode and
grade (``make derivative-handoff``, ``build/2to1/handoff/``). Its pins follow a table of
their own, bus by bus in bit order at one pitch, and every port has a buffer of its own
next to its pin (*mds integration notes*, The 2:1 outline). Its scan chains are nine, as
in the strip, but stitched on its own placement, so its patterns are its own.

The release is built from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``,
which builds the strip as release 3.1 does, then the 2:1 layout, signs off all four
configurations and runs the own checks of both, and its views with ``make handoff``.

Release 4.0 is commit 1eca543. Its release run r48 rebuilt the strip's 3.0 layout and
3.1 change and the 2:1 layout bit for bit from a clean clone and ended in SIGNOFF PASS
for all four configurations with the release bars. The own checks passed 55 of 56, and
the one that fails is the strip's arc check that release 3.1 listed
(``runs/r48-release.rst``). The figures below come from the record runs r46 and r47 on commit
8017d4c (``runs/r39-2to1-layout.rst``).

.. list-table:: Release 3.1, the strip (r35, r36), and release 4.0, the 2:1 layout (r46, r47)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - strip, 1.2 GHz
     - 2:1, 1.2 GHz
     - strip, 1.0 GHz
     - 2:1, 1.0 GHz
   * - setup on ``clk`` (ps)
     - +54.2
     - +39.6 ps (func), +456.4 ps (shift)
     - +221.2
     - +206.6 / +623.4 ps
   * - hold (ps)
     - +0.7
     - +0.6
     - +0.7
     - +0.6
   * - power on the workload (mW)
     - 33.719
     - 33.627 mW
     - 32.484
     - 32.406 mW
   * - logic energy (nJ, goal 25.107 at 1.2 GHz)
     - 22.227
     - 21.886 nJ
     - 22.047
     - 21.707 nJ
   * - slice's own energy (nJ, goal 62.350 at 1.2 GHz)
     - 62.033
     - 61.448 nJ
     - 62.920
     - 62.336 nJ
   * - cell area (um²)
     - 4,142.3
     - 4,115.5
     - 4,142.3
     - 4,115.5
   * - signal wire (um)
     - 212,806
     - 191,840
     - 212,806
     - 191,840
   * - hold cells (flow's report)
     - 263 (3.0, r31)
     - 132
     - as at 1.2 GHz
     - as at 1.2 GHz

What is open for the 2:1 layout is its clock branch target (25.8 ps against 10 ps), listed in
``signoff/pending`` with the strip's four rows.

Release 3.1
===========

Release 3.1 is release 3.0's routed layout with a buffer next to the pin of every output
that 3.0 drove from a hold cell. Those were ``cluster_ready``, ``candidate_valid`` and the
72 bits of ``candidate_data``, each on an HB1xp67, and each now has an SLVT BUFx2 of its
own within 5.3 um of its pin, with the hold cell ahead of it. The function, the
registers, the clock tree, the scan chains, the spare reserve and every other cell are
3.0's, and so are the die, pins, pin order and M8 and M9 straps, which are release 1.2's.

The chip sees a new GDS, LEF, netlist, SPEF and timing views. Every arc of the views
that the change does not touch stays within 10 ps of 3.0's, so timing closed with 3.0's
views holds, apart from the 74 changed outputs. ``cluster_ready`` and ``candidate_valid``
reach their pins earlier at SS than in 3.0 (by 8 and 13 ps at 10 fF, 366 and 374 ps at
92 fF), and their early arcs at FF stay within 10 ps of the earlier of 3.0's and 2.2's.
The early arcs of ``candidate_data`` at FF are earlier than both releases' (up to 13 ps
at 10 fF, up to 208 ps at 92 fF), so the chip must time hold again at the particle-flow
block's candidate inputs (*mds integration notes*, At the top). The scan chains and
patterns are 3.0's.

The release is built from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``,
which builds the 3.0 layout, holds it to 3.0's digest and makes the change on it, and its
views with ``make handoff``. Release 3.0 is rebuilt from its own commit (b7cdfdf).

Release 3.1 is commit e577cea. Its release run r37 rebuilt the 3.0 layout and the change
bit for bit from a clean clone, matched 3.0's digest, and ended in SIGNOFF PASS for both
grades with the release bars. The own checks passed 33 of 34: the comparison of the
views' clock arcs with 3.0's fails on the ``candidate_data`` bits, as listed below
(``runs/r37-release.rst``). The figures below come from the record runs r35 and r36 on commit
a5c98ba (``runs/r34-output-drivers.rst``).

.. list-table:: Release 3.0 (r31, r32) and release 3.1 (r35, r36)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 3.0, 1.0 GHz
     - 3.0, 1.2 GHz
     - 3.1, 1.0 GHz
     - 3.1, 1.2 GHz
   * - power on the workload (estimates)
     - 32.473 mW
     - 33.706 mW
     - 32.484 mW
     - 33.719 mW
   * - logic energy, slice's own energy
     - 21.965, 62.838 nJ
     - 22.145, 61.952 nJ
     - 22.047, 62.920 nJ
     - 22.227, 62.033 nJ
   * - setup at SS, func / shift
     - +221.2 / +357.5 ps
     - +54.2 / +357.5 ps
     - +221.2 / +357.5 ps
     - +54.2 / +357.5 ps
   * - hold at FF / SS
     - +0.7 / +14.1 ps
     - +0.7 / +14.1 ps
     - +0.7 / +14.1 ps
     - +0.7 / +14.1 ps
   * - cells placed, SLVT share
     - 24,498, 11.0%
     - 24,498, 11.0%
     - 24,572, 11.3%
     - 24,572, 11.3%
   * - cells added, resized, moved against 3.0
     - none
     - none
     - 74, 1, 0
     - 74, 1, 0

Changes since release 3.0
-------------------------

* Output drivers. ``scripts/output_drivers.py`` lists each output with its driving
  cell and fails one that a hold or delay cell, a logic gate, a flop or a buffer below
  BUFx2 drives, or whose driver stands more than 10 um beyond the row nearest its pin
  (``make check-output-drivers``, with its bad inputs in ``check-output-drivers-fail``).
  ``flow/output_drivers.tcl`` mends the outputs that it lists on the routed 3.0 layout.
  ``cluster_ready``'s hold cell takes the LVT flavour in place, so that its early arc at
  FF stays within 10 ps of 2.2's.
* Sign-off. ``signoff/mds_drivers_1200mhz.toml`` and ``signoff/mds_drivers.toml`` hold
  the change to the 3.0 layout's ports, pins, pin order, outline, clock tree, logic and
  M8 and M9 layers, with goals of 74 cells added, one resized, none moved or removed, and
  3.0's energy goals. Sign-off's figures count no fill cell: the change removed 210 fill
  cells and added 38, and every row stays filled.
* Drop-in. The arc check compares the views with 3.0's (``flow/port_arcs_3.0.txt``),
  with the rules for changed outputs, and the comparison with 2.2's stays as ``make
  check-port-arcs-2.2``. A new base-layer digest (``flow/base_layers_3.1.digest``) serves
  the next metal-only change.
* Clock gates. ``make check-inside`` holds each clock gate of release 3.0 to the enable
  that the specification's table gives it, in every cycle, at eight and four distance
  units, and ``make check-gates-fail`` plants nine gate faults that it must catch.

Open items
----------

* The early arcs of ``candidate_data`` at FF (above), in ``signoff/pending``.
* Hold cells: 108 behind input ports (target 55) and 111 on scan hops and register
  paths (target 100), and clock branches at hold endpoints 20.3 and 29.1 ps (target
  10 ps), as in 3.0, in ``signoff/pending``.
* The hold repair of the layout flow may still end an output on a hold cell; the rule
  goes into the next new layout.
* The 1.2 GHz bench runs at 834 ps, and paths through the macros, power and IR drop
  are estimates.

Release 3.0
===========

Release 3.0 is a new layout of release 2.2's function that draws less power. The die,
pins, pin order and M9 straps are release 1.2's, as in every release since 2.0, and the
function, the registers and the port timing rules are release 2.2's. On the locked
workload at 1.2 GHz the slice draws 33.706 mW against 34.854 mW, with the clock network
at 1.165 mW against 1.966 mW, and on the typical-occupancy workload (events of about 64
clusters and 4 muons, 300 cycles apart) 27.969 mW against 28.933 mW.

The chip sees a new GDS, LEF, netlist, SPEF and timing views. The footprint is the same,
but the views' port timing is not: the mean clock arrival at the registers is kept
within 7.3 ps, while the clock arcs of 230 of the 292 stream, candidate and AHB port pins
differ from release 2.2's by more than 10 ps, so the chip must be timed again with the
3.0 views. The scan chains are stitched anew, so the slice's scan patterns must be made
again. The spare reserve is whole (500 cells, none taken), with a new digest of the base
layers for the next metal-only change.

The release is built from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``
and its views with ``make handoff``. Releases 2.1 and 2.2 are rebuilt from their own
commits (c9b5207, c8eefa5).

Release 3.0 is commit b7cdfdf. Its release run r33 rebuilt the layout of the record
runs bit for bit from a clean clone, matched the committed digest of its base layers,
and ended in SIGNOFF PASS for both grades with the release bars. The own checks passed
26 of 27: the comparison of the views' clock arcs with release 2.2's fails, as listed
below (``runs/r33-release.rst``). The figures below come from the record runs r31 and
r32 on commit 3200458 (``runs/r29-power-recovery.rst``).

.. list-table:: Release 2.2 (r26, r28) and release 3.0 (r31, r32)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 2.2, 1.0 GHz
     - 2.2, 1.2 GHz
     - 3.0, 1.0 GHz
     - 3.0, 1.2 GHz
   * - power on the workload (estimates)
     - 33.439 mW
     - 34.854 mW
     - 32.473 mW
     - 33.706 mW
   * - clock network / registers / combinational
     - 1.657 / 1.529 / 0.750 mW
     - 1.966 / 1.792 / 0.870 mW
     - 0.984 / 1.213 / 0.765 mW
     - 1.165 / 1.418 / 0.887 mW
   * - logic energy, slice's own energy
     - 29.192, 69.998 nJ
     - 29.538, 69.278 nJ
     - 21.965, 62.838 nJ
     - 22.145, 61.952 nJ
   * - cycles per event
     - 260
     - 259
     - 260
     - 259
   * - setup at SS, func / shift
     - +177.4 / +177.4 ps
     - +46.0 / +177.4 ps
     - +221.2 / +357.5 ps
     - +54.2 / +357.5 ps
   * - hold at FF / SS
     - +0.8 / +13.2 ps
     - +0.8 / +13.2 ps
     - +0.7 / +14.1 ps
     - +0.7 / +14.1 ps
   * - cells placed, SLVT share, hold cells
     - 24,086, 8.4%, 196
     - 24,086, 8.4%, 196
     - 24,498, 11.0%, 263
     - 24,498, 11.0%, 263
   * - static IR drop (estimate)
     - 0.49%
     - 0.50%
     - 0.49%
     - 0.50%

Changes since release 2.2
-------------------------

* Sources. Release 2.2's patches are folded into the RTL, model, case generator and
  testbench, so the project equals the specification's locked testbench and cases. The
  threshold's bit 0 floor stays a register (``registers.threshold_floor``).
* Clock gates. The occupancy bits have a gate for each bank of each event buffer instead
  of one for the buffer. The window, threshold, counters, event number and the buffers'
  and readout's copies of it load behind gates, and the table entries' gates hang on a
  gate of the whole table. The layout bars the DC clock gates and keeps every gate at
  ICGx1, since a gate's clock pin toggles in every cycle.
* Flow. The tree stage's hold step keeps a setup reserve of 170 ps, the delay of the
  largest cell it puts behind a port, which ends the tree-stage miss behind
  ``muon_data[63]``. The ECO stage also gives a hold cell to every endpoint that a
  session of the fast corner alone reads below 0.6 ps. Spare groups take the place of a
  register of their unit.
* Sign-off. Both configurations carry the energy goals (logic at most 25.107 nJ and the
  slice's own at most 62.350 nJ at 1.2 GHz, recorded at 1.0 GHz) and the cycles per event
  of release 2.2.
* Measures. The power split by unit and cell class (``make power-split``), the macro
  openings by kind against the need (``make macro-accesses``), the typical-occupancy
  workload (``make power-typical``), the layout tool's power estimate by stage (``make
  power-estimate``) and the views' clock arcs against release 2.2's (``make
  check-port-arcs``), each with its bad input where it is a check.

Open items
----------

* The views' clock arcs at the ports (62 of 292 pins within 10 ps of release 2.2's).
* Hold cells: 108 behind input ports (target 55) and 111 on scan hops and register
  paths (target 100), and clock branches at hold endpoints 20.3 and 29.1 ps (target
  10 ps), all in ``signoff/pending``.
* SLVT at 11.0% against 2.2's 8.4%, within the 32% limit.
* The 1.2 GHz bench runs at 834 ps, and paths through the macros, power and IR drop
  are estimates.


Release 2.2
===========

Release 2.2 changes one rule that the particle-flow block sees: a cluster whose residual
is 0 is never emitted, whatever the threshold. With a threshold of 1 or more nothing
changes. With a threshold of 0, clusters that a muon emptied and clusters that arrived
with energy 0 are dropped, and an event whose stored clusters all read 0 gives the one
empty last word. The threshold register still reads back what was written, and the
counters and event numbers do not change (*mds interface*, Window and threshold).

The change is made in metal only on the routed layout of release 2.1, with 20 of its 461
usable spare cells, and both speed grades are signed off again on the changed layout.
Every cell, fill cell and base layer, the pins, the outline, the clock tree and the M8
and M9 straps are release 2.1's, and with them the drop-in for release 1.2. The chip
sees a new GDS, netlist, SPEF and timing views with the same footprint, and chain 1 of
the scan chains is one flop longer (800, true), so the slice's scan patterns must be
made again.

The release is built from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``
and its views with ``make handoff``. ``make signoff`` rebuilds the 2.1 layout, checks
its digest, applies the change and signs off both change configurations and the own
checks on the changed layout. Release 2.1's own sign-off stays available as ``make
signoff-2.1`` and its views as ``make handoff-2.1``.

Release 2.2 is commit c8eefa5. Its release run r27 rebuilt the 2.1 layout bit for bit
from a clean clone, matched the committed digest of its base layers, made the change
with the DEF of the record runs r26, and ended in SIGNOFF PASS for both grades with the
release bars, and the own checks on the changed layout passed 21 of 21
(``runs/r27-release.rst``). The figures below come from the record runs r26 on commit 2be4040
(``runs/r24-zero-residual.rst``).

.. list-table:: Figures of release 2.1 (r22) and release 2.2 (r26)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 2.1, 1.0 GHz
     - 2.1, 1.2 GHz
     - 2.2, 1.0 GHz
     - 2.2, 1.2 GHz
   * - setup at SS, func / shift
     - +178.1 / +178.1 ps (clk +213.0)
     - +46.0 / +178.1 ps
     - +177.4 / +177.4 ps
     - +46.0 / +177.4 ps
   * - threshold bit 0 into the readout (flow's timer, sign-off's extraction)
     - +254.4 ps
     - +87.4 ps
     - +240.7 ps
     - +73.7 ps
   * - hold at FF
     - +0.8 ps
     - +0.8 ps
     - +0.8 ps
     - +0.8 ps
   * - cells placed (spares taken), cell area
     - 24,086 (none), 4,183.9 um²
     - 24,086 (none), 4,183.9 um²
     - 24,086 (20), 4,183.9 um²
     - 24,086 (20), 4,183.9 um²
   * - power on the workload, of which the clock network (estimates)
     - 33.439 mW, 1.657 mW
     - 34.854 mW, 1.966 mW
     - 33.439 mW, 1.657 mW
     - 34.854 mW, 1.966 mW
   * - static IR drop (estimate)
     - 0.49%
     - 0.50%
     - 0.49%
     - 0.50%

Changes since release 2.1
-------------------------

* Zero residuals. The readout compares each residual with the larger of the threshold
  and 1. Bit 0 of that value is a register of its own (``threshold_floor``), set in
  compute reset and loaded with the floor of the write data on a threshold write, so a
  write applies from the cycle after it as before. The combinational floor of the plan
  would have added 200 to 250 ps at SS in front of a path with 87.4 ps of slack at
  1.2 GHz (r24). The RTL, model, case generator and testbench changes are the patches in
  ``eco/``.
* The change in metal. ``flow/zero_residual.tcl`` finds the nets it needs by query,
  takes the nearest free spares, rewires them, routes the 47 touched nets again and
  proves that no cell moved. The flop joins chain 1 with its scan enable. Equivalence
  proves the changed netlist equal to the patched RTL (``make eco-equivalence``).
* Sign-off. One configuration per speed grade for the change, each with its locked
  limits and the same frozen table and goals. The drop-in table against release 1.2
  moved to the 2.1 configurations' own file, so that the change's configurations do not
  take it.
* Tests. ``extremes``, ``midconfig`` and ``compute_reset`` gain the cases of the rule at
  thresholds 0 to 3, threshold writes in traffic with read-backs, and a compute reset
  alone after a write of 2. The bench fails on the 2.1 RTL (threshold-0 events only)
  and on a copy with bit 0 tied high (``make eco-bench-fail``), and the spare check
  fails on a list without one spare taken (``make check-eco-spares-fail``).
* Integration notes. The clock insertion delays, pin places and per-mode arc figures
  are re-read from the 2.2 views (the ``hclk`` insertion is 54 to 65 ps at SS, where the
  notes still gave release 2.0's 91 ps), with the reserve left per region.

Open items
----------

* The branch skew target of release 1.1's tree recovery stays on the pending list
  (10.6 ps at macro inputs and 19.5 ps in scan hops against 10 ps, 2.1's tree).
* No drawn mutant falls on the new logic, which planted faults and probes cover instead.
* The 2.1 flow keeps the tree-stage hold cell behind ``muon_data[63]``'s input buffer
  that the global-route repair mends, and the paced bench tops depend on three
  internals of the locked bench. Both are listed in the README with their causes.
* The 1.2 GHz bench runs at 834 ps, and paths through the macros, power and IR drop
  are estimates, as in release 2.1.


Release 2.1
===========

Release 2.1 adds a reserve of spare cells to the layout, so that a fix after the masks
are cut can be made in metal only. It keeps the function, the ports, pins, pin order,
outline and M9 straps of release 2.0, and with them the drop-in for release 1.2, and it
is signed off again in both bins, 1.0 GHz and 1.2 GHz, on its one layout. *mds
specification*, Spare cells and metal-only changes, gives the groups and the rules for
a change, and *mds integration notes*, Spare cells, lists the groups by region.

The release is built from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``
and its views with ``make handoff``, as for release 2.0. The own checks now include the
spare check and the digest check of the base layers, each with its bad input.

Release 2.1 is commit c9b5207. Its release run r23 rebuilt the layout of the record runs
r22 bit for bit from a clean clone, matched the committed digest of its base layers,
and ended in SIGNOFF PASS for both bins with the release bars, and the own checks passed
22 of 22 (``runs/r23-release.rst``). The figures below come from the record runs r22 on
commit 1c72ff4 (``runs/r19-spares.rst``), which r23 repeated.

.. list-table:: Figures of release 2.0 (r17) and release 2.1 (r22)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 2.0, 1.0 GHz
     - 2.0, 1.2 GHz
     - 2.1, 1.0 GHz
     - 2.1, 1.2 GHz
   * - setup at SS, func / shift
     - +220.1 / +273.4 ps
     - +53.1 / +273.4 ps
     - +178.1 / +178.1 ps (clk +213.0)
     - +46.0 / +178.1 ps
   * - hold at FF
     - +1.5 ps
     - +1.5 ps
     - +0.8 ps
     - +0.8 ps
   * - port skew, clock skew (SS)
     - 18.6 ps, 69.8 ps
     - 18.6 ps, 69.8 ps
     - 15.5 ps, 71.4 ps
     - 15.5 ps, 71.4 ps
   * - cells placed (spares), cell area
     - 24,251 (none), 4,170.4 um²
     - 24,251 (none), 4,170.4 um²
     - 24,086 (500), 4,183.9 um²
     - 24,086 (500), 4,183.9 um²
   * - SLVT share (own check), hold cells (hold report)
     - 7.7%, 233
     - 7.7%, 233
     - 8.4%, 196
     - 8.4%, 196
   * - power on the workload, of which the clock network (estimates)
     - 33.280 mW, 1.552 mW
     - 34.665 mW, 1.839 mW
     - 33.439 mW, 1.657 mW
     - 34.854 mW, 1.966 mW
   * - static IR drop (estimate)
     - 0.86%
     - 1.03%
     - 0.49%
     - 0.50%

Changes since release 2.0
-------------------------

* Spare cells. ``flow/spares.tcl`` inserts 39 groups (500 cells, all LVT) after the
  repair at placement and before detailed placement, among each unit's registers, with
  every input tied low through the group's tie cell, open outputs and the spare flops on
  the ungated tree of their neighbours' clock. ``make check-spares`` holds a layout to
  the specification's tables, in CI on the placed layout and in the own checks on the
  final one, and ``make check-spares-fail`` sees it fail on one group removed and on one
  input untied. The hand-off folder lists the groups (``mds_spares.txt``).
* Base layers. ``scripts/base_digest.py`` writes the digest of the final layout's
  instances (``flow/base_layers.digest``, committed with the release), and ``make
  check-digest`` holds a rebuild to it, which ``make check-digest-fail`` sees fail on a
  copy with one cell moved. The tools notes give the release's tool versions.
* IR drop. The rise of release 2.0 came from clock buffers on M1 rail ends beside the
  macro halos, up to 5.3 um from the last via to M5 (``runs/r21-ir-drop.rst``). The M5
  straps now stand every 3.24 um, and the drop is back to release 1.2's level.
* Hold correlation. The routed stages take their parasitics from the same OpenROAD
  extraction as sign-off (``flow/extract.tcl``). The difference of about 1 ps came from
  the router's own extraction, not from a derate of early paths as the 2.0 notes said,
  and the ECO stage now mends hold to 0.6 ps in place of 2.5 ps.
* Periods. Each bin's compute period comes from its design description alone
  (``target_ns`` of ``clk``), which the constraints read through ``DESIGN_DESCRIPTION``.
  ``make check-design-bins`` holds the two descriptions to the same content but the
  compute clock.
* Tests. ``history_depth_8`` and ``history_depth_4`` put hits on one cluster exactly at
  the forwarding history's depth and one cycle beyond, on a bench top that takes each
  muon at the spacing its word gives, and each fails on a history one entry short.
  ``make check-inside`` binds the read holding register's check as well.

Open items
----------

* One target of release 1.1's tree recovery stays on the pending list: hops between
  gated branches at hold endpoints read 10.6 ps at macro inputs and 19.5 ps in the scan
  chains against 10 ps (r22 layout).
* The metal-only change script, and the runs of review findings P3 and P4, come with the
  first change that needs them.
* The 1.2 GHz bench and power workload run ``clk`` at 834 ps, 0.12% slower than the
  833 ps that the constraints time. Sign-off accepts up to 1%.
* Hold is met at FF with +0.8 ps past the 8 ps uncertainty in both bins. The timing of
  paths through the macros, the power and the IR drop are estimates, because the macro
  has a typical-only view.
* Mutants 11, 19 and 29 survive in both bins' draws, and 95 in the 1.0 GHz control draw, as in release 2.0. The setup of the 1.2 GHz bin is 7.1 ps below release 2.0's, and the worst figure at 1.0 GHz is now the compute reset pin's bounded path to its synchronizer; both are explained from their paths in ``runs/r19-spares.rst``.


Release 2.0
===========

Release 2.0 adds a 1.2 GHz speed grade of the slice that drops into the chip's slots of
release 1.2: the same die, ports, pins, pin order and M9 supply straps. Its function is
that of release 1.2, counter write rule included, and only the period of ``clk`` changes
(833 ps in place of 1,000 ps). The 1.0 GHz bin now comes from the same new layout, which
is built at 833 ps and signed off once at each period, so a chip may take either bin in
the same slot. The port budgets stay absolute (400 ps in and 450 ps out on the streams,
55% of ``hclk`` on the AHB), so the 1.2 GHz bin leaves the neighbours the same time
outside the slice as before. *mds integration notes* gives the views and figures of
each bin.

The release is built from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``.
It builds the layout from synthesis to GDS at 833 ps, rebuilds release 1.2's layout from
its commit for the drop-in check, signs off the 1.2 GHz bin (``signoff/mds_1200mhz.toml``)
and then the 1.0 GHz bin (``signoff/mds.toml``) on that one layout, and runs the own
checks, which include the hand-off views, their bad inputs and the drop-in check's bad
input. ``make handoff`` writes the views into ``build/flow/handoff/``, with one Liberty
per corner for both bins and one SDC for each mode and bin (``mds_func_1000mhz.sdc``,
``mds_shift_1000mhz.sdc``, ``mds_func_1200mhz.sdc``, ``mds_shift_1200mhz.sdc``).

Release 2.0 is commit 054d9a6. Its release run r18 rebuilt the layout of the record runs
r17 bit for bit from a clean clone and ended in SIGNOFF PASS for both bins with the
release bars, and the own checks passed 17 of 17 (``runs/r18-release.rst``). The figures below come
from the record runs r17, which signed off both bins on the same layout, and from the own
checks and hold report that followed them (``runs/r16-dropin.rst``).

.. list-table:: Figures of release 1.2 (r14) and of release 2.0 in each bin (r17)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.2 at 1.0 GHz (r14)
     - 2.0 at 1.0 GHz (r17)
     - 2.0 at 1.2 GHz (r17)
   * - setup at SS, func / shift
     - +57.0 / +121.4 ps
     - +220.1 / +273.4 ps
     - +53.1 / +273.4 ps
   * - hold at FF
     - +2.6 ps
     - +1.5 ps
     - +1.5 ps
   * - port skew, clock skew (SS)
     - 14.0 ps, 71.7 ps
     - 18.6 ps, 69.8 ps
     - 18.6 ps, 69.8 ps
   * - cells placed, cell area
     - 23,621, 4,109.1 um²
     - 24,251, 4,170.4 um²
     - 24,251, 4,170.4 um²
   * - SLVT share (own check), hold cells (hold report)
     - 3.5%, 258
     - 7.7%, 233
     - 7.7%, 233
   * - power on the workload, of which the clock network (estimates)
     - 33.378 mW, 1.580 mW
     - 33.280 mW, 1.552 mW
     - 34.665 mW, 1.839 mW
   * - static IR drop (estimate)
     - 0.49%
     - 0.86%
     - 1.03%
   * - cycles per event, muon to write-back
     - 260, 17
     - 260, 17
     - 259, 17
   * - coverage of lines and branches, mutants caught (all, control)
     - 99.6%, 98.9%, 90%, 100%
     - 99.6%, 98.9%, 90%, 95%
     - 99.6%, 98.9%, 90%, 100%

Changes since release 1.2
-------------------------

* The counter rule of release 1.2 is folded into the sources. ``config_regs``, the
  reference model and the testbench hold it, and the patches in ``eco/``, the 1.1 base
  layout, the functional ECO stages and their sign-off configuration have left the
  build, so ``make final`` lays out the folded RTL. The planted fault of the events
  counter matches the new counter text, and the bench on a patched copy has left CI.
* Speed grades. The constraints take the compute period of mode func, and the crossing
  bound with it, from ``CLK_PERIOD_PS`` (1000 or 833). Synthesis and the layout flow run
  at 833 ps. Each bin has its own sign-off configuration and design description
  (``signoff/mds.toml`` with ``design.json``, ``signoff/mds_1200mhz.toml`` with
  ``design_1200mhz.json``), so its bench and power workload run at its own period. CI's
  early check runs at 1.2 GHz and the bench group at both periods. The specification
  derives the budgets again at 833 ps.
* The port pins are placed from ``flow/pin_table.txt``, written from release 1.2's final
  DEF, and scan stitching no longer moves them. Sign-off's ``[frozen]`` check compares
  ports, pins, pin order, outline and the M9 layer with release 1.2's layout, which
  ``make release-1.2`` rebuilds from commit d7389c4, and ``make check-dropin-fail`` shows
  it failing on a copy with the M9 straps 1 um east.
* The routed stages time the layout on parasitics extracted with the kit's via
  resistances, as sign-off extracts them, and the ECO stage mends hold to 2.5 ps in place
  of the 3.6 ps of the 1.1 layout. Sign-off times an early path with wire capacitances 5%
  below the late path's, and on the same extraction it read the worst scan hop 1.75 ps
  worse than the flow (``runs/r16-dropin.rst``).
* The register-file model compares access times with ``$realtime``. With ``$time``, which
  rounds to whole ns, a read in the cycle after a write of the same word returned X at
  any period below 1 ns.
* The 1.2 GHz design description runs the bench at 0.834 ns. The bench makes its clock of
  two equal halves at 1 ps, so 0.833 ns gave an 834 ps clock against its own edge
  arithmetic at 833 ps, and the compute reset run failed. Sign-off takes 834 ps as within
  1% of the constraints' 833 ps.
* Five extra bench runs stand in ``tests/extra_runs.txt`` (``make sim-extra``, in CI and
  the own checks), each with a fault planted by ``make sim-bench-fail`` that it catches.
  ``far_candidates`` (eight and four distance units) kills a carry bit of a distance
  unit's squares at the ports, mutant 5 of a second draw. ``history_edge`` (four units)
  puts muons on one cluster 10 to 12 cycles apart, the case of review finding S7. The
  ``ahb`` and ``compute_reset`` runs bind a check into ``config_regs`` that catches a read
  holding register loaded on writes too (mutant 105 of the second draw), which no port
  shows.

Open items
----------

Both configurations ended in SIGNOFF PASS in r17, with the frozen check against release
1.2's layout passing in each, and the own checks passed 16 of 16. Nothing that sign-off
checks is open, and these limits remain:

* The 1.2 GHz bench and power workload run ``clk`` at 834 ps, 0.12% slower than the
  833 ps that the constraints time. Sign-off accepts up to 1%.
* Hold is met at FF with +1.5 ps past the 8 ps uncertainty in both bins. The flow reads
  the worst hold path about 1 ps better than sign-off, which the ECO stage's 2.5 ps
  allowance covers (``runs/r16-dropin.rst``).
* The timing of paths through the macros, the power and the IR drop are estimates,
  because the macro has a typical-only view. The IR drop of the 1.2 GHz bin, 1.03%,
  leaves the chip's grid 1.97% of the 3% per rail (*mds integration notes*, Power and IR
  drop).
* Mutants 11, 19 and 29 survive in both bins' draws, as in release 1.2. The control draw
  of the 1.0 GHz bin also left one survivor in ``readout`` (95 in its report), so it reads
  95% where the 1.2 GHz bin reads 100%.
* One target of release 1.1's tree recovery stays on the pending list, which sign-off
  does not judge: hops between gated branches at hold endpoints read 14.3 ps at macro
  inputs and 17.4 ps in the scan chains against 10 ps (r17 layout). The other, at most
  100 scan and register-to-register hold cells, is met with 81 and has left the list.

Older releases
--------------

Each older release is rebuilt from a checkout of its commit with ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``: release 1.2 from d7389c4, release 1.1
from 67275a0 and release 1.0 from 300ba82. A rebuild compares the project with the
limits and testbench of its own time, so sign-off's lock check of an older release
reads a difference against today's locked files.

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
