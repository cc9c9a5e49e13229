=====================================
r09: clock tree and hold recovery
=====================================

Release 1.0 (run r08) carried 560 hold cells. This run measured where they came from on
the 1.0 layout, changed the tree and the way hold is mended, and kept the RTL (1d2941f),
the outline and the testbench as they were. Flow figures come from ``make final`` and
``make hold-report`` at 8 threads. Sign-off figures come from ``signoff run --only
slack,clocks,power,ir,electrical`` on the same layout, which passed all five groups, and
from the record run r10 on the commit that closes this run.

Baseline
--------

On the 1.0 layout, before and after repair (``make hold-report``; endpoint slack and
skew are means in ps at FF, skew without the 8 ps uncertainty)::

  hold endpoints below the -0.1 ps margin before repair: 246
  class input port                  188      188      -13.9          -
  class macro input                  22       22       -9.8       16.9
  class scan shift                   36       36       -8.1       25.5
  branches scan shift               gate to other gate       19       -4.3       37.1
  branches slow: 6396 registers, mean arrival 301.1 ps, 273 free (offset 3.2 ps), 127 gates with
    offsets -11.6 to 8.9 ps and leaves spread by up to 12.4 ps
  branches fast: 6396 registers, mean arrival 164.8 ps, 273 free (offset -2.0 ps), 127 gates with
    offsets -8.6 to 6.6 ps and leaves spread by up to 8.4 ps

The gate lines leave out the nine bank port gates whose launch registers are clocked
later on purpose (+27 to +54 ps at SS). In 1.0 the hold report did not yet tell hops
into those registers apart, so its 37.1 ps for scan hops between gates holds them too. Sign-off's power groups on the workload were:
clock network 1.655 mW, registers 1.497, combinational 0.890, macros 29.692 (of which
24.0 is the specification's 3 mW a macro), 33.734 mW in all.

Causes
------

*Where the cells went.* The 1.0 hold repair gave about two cells to each endpoint it
mended, and at global route it added 92 cells for endpoints that were short by a few
ps. On the first layout of this run it gave 195 cells to 63 endpoints that were short
by 2.1 ps on average (``RSZ-0032 Inserted 195 hold buffers``). The count of cells
followed the repair command more than the skew.

*The tree's depth.* The tree was built of RVT buffers, 321 to 361 ps deep at SS. The 5%
derates act on that depth below the point where two branches part, so two leaves of
different clock gates see about 15 ps of on-chip variation at FF before any skew. A
scan hop from QN to SI has 20 to 35 ps to spare against it.

*Input ports.* A stream input register sits behind a clock gate and one or two leaf
buffers, so it is clocked up to 30 ps after the mean arrival from which the port's
minimum delay of 0 counts. Example before repair, FF: the reference register at
191.5 ps, ``clusters.input_buffer.spare_data[3]`` clocked at 219.7 ps.

Fixes
-----

* The tree is built of LVT buffers (``clock_tree_buffers`` in the layout settings).
  Latency at SS falls to 250 to 281 ps, and the tree has 620 buffers on ``clk`` where it
  had 547. The later clock of the macros' 264 launch registers stays.
* Hold is mended by hand behind the tree and at global route, as the ECO stage already
  did: one HB1 in front of each endpoint that is short at FF, round by round. The loads of
  an input port's buffer share one HB4 behind it. An endpoint with less than 60 ps of
  setup slack at SS goes to the repair command, which weighs both checks.
* The ECO stage mends to 3.6 ps on extracted parasitics in place of 2. At 2 ps sign-off
  read +1.5 ps at FF, short of release 1.0's +1.9.
* The walks of clock branches and of the macros' fan-in are one procedure each in
  ``flow/common.tcl``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 (r08)
     - this run
   * - hold cells: scan shift, register to register
     - 212, 103
     - 53, 53
   * - hold cells: macro inputs, input ports, mixed
     - 134, 110, 1
     - 16, 136, none
   * - hold cells in all
     - 560
     - 258
   * - ``clk`` tree buffers, latency at SS (tree builder)
     - 547 and 14 launch buffers, 321 to 361 ps
     - 620 and 14 launch buffers, 250 to 281 ps
   * - gate offsets from the mean at FF, leaves' spread
     - -8.6 to +6.6 ps, up to 8.4 ps
     - -6.6 to +5.2 ps, up to 9.5 ps
   * - gate offsets from the mean at SS, leaves' spread
     - -11.6 to +8.9 ps, up to 12.4 ps
     - -13.4 to +8.6 ps, up to 13.4 ps
   * - clock latency, clock skew, port skew (sign-off, SS)
     - 304 ps, 66.0 ps, 8.3 ps
     - 237 ps, 71.8 ps, 14.1 ps
   * - setup, func SS / shift SS (sign-off)
     - +58.9 / +107.7 ps
     - +52.1 / +122.7 ps
   * - hold at FF (sign-off)
     - +1.9 ps
     - +2.6 ps
   * - cells placed, standard cell area
     - 23,639, 4,124.5 um²
     - 23,423, 4,087.6 um²
   * - power on the workload (sign-off, estimate): clock network, registers,
       combinational, all
     - 1.655, 1.497, 0.890, 33.734 mW
     - 1.599, 1.492, 0.875, 33.657 mW
   * - IR drop (estimate)
     - 0.54%
     - 0.50%

Tried and dropped
-----------------

Each try ran the tree stage on the 1.0 placement, or the whole flow where noted.

* *Macro clocks early in place of the later launch.* A latency of -60 ps on the 16
  macro clock pins, built by the tree builder as skew, put the macros 23 to 31 ps ahead
  at FF. The builder makes such skew by delaying every other leaf (mean arrival at FF
  179 -> 205 ps), so the tree grew from 567 to 803 buffers and the hold cells from 466 to
  693 at the tree stage. Dropped, and the launch registers keep their later clock.
* *Input port registers early.* Adding -20 ps on the 206 registers behind the data
  inputs cut the tree stage's hold cells to 328, but the tree grew to 908 buffers, for
  the same reason. Dropped.
* *Hold cells as port buffers.* HB2 and HB3 in place of the data inputs' port buffers
  left as many input cells as before (96 and 92), since the registers are clocked up to
  30 ps late, and HB3 and HB4 left one track of overflow at the south edge at global
  route. Dropped.
* *Every endpoint by hand.* One HB1 in front of each short input register as well put
  196 cells at the south edge and left one track of overflow there. The loads of a port's
  buffer now share one cell.
* *By hand without a setup guard.* An HB4 behind a port's gate output drove three loads
  with 195 ps of slew and cost 10.8 ps of setup at global route. The 60 ps guard and
  the port-buffer test followed.
* *A skew bound of 30 ps* on the LVT tree (whole flow): 577 tree buffers and 22.5 ps of
  skew at SS, but the latency rose to 284 to 306 ps and the hold cells to 356, of them
  105 at the macro inputs, 57 register to register and 58 scan shift. Dropped.
* *Leaf clusters of 32 sinks* in place of 64 (whole flow, sign-off's five groups): 268
  hold cells, of them 48 register to register and 49 scan shift, setup +57.4 ps and
  clock power 1.516 mW. But the gates' offsets at FF spread to -10.1 to +14.3 ps, hold
  at FF fell to +2.0 ps and the IR drop rose to 0.73% against 1.0's 0.54%, which the
  recovery must hold. Dropped.

Open
----

* Between gated branches at hold endpoints the target was 10 ps (1.0: 16 to 37 ps). The
  gates' mean arrivals lie within -6.6 to +5.2 ps of the mean at FF. At the endpoints
  short before repair, hops between two gates read 10.1 ps at the macro inputs (11
  endpoints) and 25.9 ps in the scan chains (4); after routing, 3 such endpoints below
  3.6 ps read 10.6 ps. The 11 scan hops into the launch registers read 43.0 ps, which is
  their later clock on purpose. Listed open with these figures, after the three tries of
  the tree above (LVT buffers, a 30 ps bound, leaf clusters of 32).
* Scan shift and register-to-register hold cells: the target was 100, and the kept
  layout has 106 (53 and 53, from 315). Of the tries, only leaf clusters of 32 reached
  97, at the cost of the IR drop. Listed open.
* Input ports take 136 hold cells where 1.0 took 110. Their cause is the later clock of
  registers behind clock gates, and no fix within the port skew bound kept the tree's
  size (tries above). The shared HB4 is placed round by round, so a port whose
  registers need more than one cell's delay takes two.

The hold report of this layout (``make hold-report``), endpoints short before repair::

  hold endpoints below the 0 ps margin before repair: 215
  class input port                  178      178      -10.9          -
  class macro input                  12       12       -3.8       10.1
  class scan shift                   25       25       -6.1       24.6
  branches macro input              gate to other gate       11       -3.9       10.1
  branches scan shift               gate to other gate        4       -2.0       25.9
  branches scan shift               into later launch        11       -4.3       43.0
  branches fast: 6396 registers, mean arrival 139.7 ps, 273 free (offset -1.7 ps), 127 gates
    with offsets -6.6 to 5.2 ps and leaves spread by up to 9.5 ps

The record run r10 then ran the whole sign-off on this layout: SIGNOFF PASS, 28
passed, with the figures above.
