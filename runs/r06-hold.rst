=================================
r06: hold repair by class
=================================

Run r03 added 3,387 hold cells, 13% of the routed cells, and r05 signed that layout off.
We classed every endpoint that hold repair had to mend, found four causes, and put a fix
for each into the flow. The layout now carries 560 hold cells. Flow figures come from
``make final`` at 8 threads (commit 7933bc4), sign-off figures from ``signoff run --only
slack,clocks,power,ir,electrical`` on the same layout, which passed all five groups. The table and class lines come
from ``make hold-report`` (``scripts/hold_classes.tcl``), which builds the tree again on
the placed database and times it at FF before any repair, then counts the hold cells of
each stage by the pins that they drive.

Endpoints before repair
-----------------------

Before the change (the r05 layout, flow margin 15 ps). Slack and skew are means in ps at
FF on placement estimates. Skew is capture less launch clock arrival after reconvergence
pessimism, without the 8 ps uncertainty.

::

  hold endpoints below the 15 ps margin before repair: 2433
  class input port                  193      185      -11.7          -
  class macro input                 545      289       -2.0        8.6
  class register to register        234       23       10.1       22.2
  class scan shift                 1461       85        9.0       16.1
  branches macro input              gate to other gate      533       -2.1        8.6
  branches register to register     gate to other gate      233       10.1       22.2
  branches scan shift               gate to other gate     1330        9.3       16.0

(columns: endpoints, below 0 ps, mean slack, mean skew). No endpoint was a crossing,
since hold between ``clk`` and ``hclk`` is cut, and no failing scan hop stayed inside one
gated branch. The hold cells of the r05 layout, by the pins that they drive:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - r05 after tree
     - r05 final
     - r06 after tree
     - r06 final
   * - scan shift (SI pins, ``scan_en`` free)
     - 1,371
     - 1,827
     - 167
     - 212
   * - macro inputs (50 ps hold)
     - 588
     - 808
     - 108
     - 134
   * - register to register
     - 192
     - 493
     - 82
     - 103
   * - scan shift and register to register together
     - 94
     - 112
     - 1
     - 1
   * - input ports
     - 136
     - 142
     - 108
     - 110
   * - scan enable
     - 2
     - 5
     -
     -
   * - all
     - 2,383
     - 3,387
     - 466
     - 560

Causes and fixes
----------------

*Scan hops between gated branches.* The chains were stitched by location alone, so a
chain changed clock branch 3,960 times. The tree leaves 30 to 40 ps between the
branches of different clock gates, and a QN to SI hop has no logic to absorb it, while a
hop inside one branch needed no cell at all. The stitch now takes each half band in
20 um slices, with the flops of one clock gate together inside a slice, and runs every
other branch backwards. Hops fell to 1,544 and the chains' wire grew from 10.0 to
18.9 mm, which global routing took without overflow.

*The macros' 50 ps hold.* A port register and the inverter in front of a macro pin give
about 50 ps at FF, just short of the macro's hold, so nearly every macro input took a
cell. The 264 registers that launch into the macro pins now get their clock one BUFx4
later, behind 14 buffers on their leaf nets. Setup into the macros is a short hop across
the channel and can spare it. The four launch registers that are the first or last flop
of a scan chain keep their clock, because registers at ports must stay within 50 ps of
the mean arrival (a first try without that read 52.4 ps of port skew at SS).

*Margins stacked on the specification's uncertainty.* The 8 ps hold uncertainty is in
the constraints, and the flow added 15 ps on top at the tree and again at global route.
The repair also pads endpoints that meet narrowly, which sign-off does not ask for. The
estimates are now repaired to the limit, with a margin a hair under zero that ends the
padding, and the ECO stage gives one hold cell to each endpoint that is below 2 ps on
extracted parasitics (2 endpoints, both AHB inputs). The 2 ps covers the 1.7 ps by which
sign-off read hold worse than the flow in r05. A first try that left the ECO to the
repair command at 2 ps added 474 cells for those same two endpoints.

*Padding at global route.* The repair at global route found no hold violation and still
added about 550 hold cells, which its log gave as padding for 504 endpoints that met
narrowly. The margin a hair under zero ends that too. The setup repair there, which ran
with setup met, resized about 1,100 cells (672 of them to a faster threshold) on paths
that met. It now runs only when setup slack is below its margin. An earlier reading
blamed the hold cells on this resizing, but a run without it still added 545, so the
padding was the cause.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r05 (commit e602f2f)
     - r06 (this layout)
   * - hold cells
     - 3,387
     - 560
   * - cells, standard cell area
     - 26,402, 4,297.5 um²
     - 23,639, 4,124.5 um²
   * - ``clk`` tree buffers, latency at SS (tree builder)
     - 614, 322 to 354 ps
     - 547, 321 to 361 ps
   * - clock skew at SS (sign-off)
     - 31 ps
     - 66 ps, of which the launch registers' later clock is on purpose
   * - port skew at SS (sign-off, at most 50 ps)
     - 17 ps
     - 8.3 ps
   * - setup slack at SS, func (sign-off)
     - +94.0 ps
     - +58.9 ps
   * - hold slack at FF (sign-off)
     - +10.0 ps
     - +1.9 ps
   * - power on the workload (sign-off, estimate)
     - 33.8 mW, IR drop 0.50%
     - 33.7 mW, IR drop 0.54%

Setup came down because the flow no longer over-repairs. In r05 the tree stage left
+3.5 ps and the repair at global route then upsized the distance units' adders far past
its margin. Here the tree stage ends at +43.6 ps and global route reads +19.1 ps, above
its 10 ps margin, so the adders stay as they are. The reset pin's bounded path lost margin too (105 ps of 500 in
the flow, 161 in r03), because its slew buffers now run past different cells.

Tried and dropped
-----------------

Two settings of the tree were tried at the tree stage and dropped. A skew bound of 20 ps
in place of 40 gave 806 tree buffers in place of 547 and still 37.7 ps of skew, with
1,672 hold cells against 1,702. Evening the tree out by skew alone after it was built
left 39.9 ps and 1,021 repair cells against 1,022, and cost 14 ps of setup. The skew
between gated branches (16 to 37 ps at the remaining failing endpoints) is the tree
builder's, and a tree that balances the leaves of each clock gate against the others is
a structural change that waits for a recovery job after release 1.0. It would remove
most of the 315 scan and register hold cells that are left.

Hold at FF is now +1.9 ps past the 8 ps uncertainty, where r05 had +10.0. That is what
sign-off asks for, and no more. The worst endpoints are AHB inputs from ``hwdata`` into
the bridge, whose budget counts from the mean clock arrival.

Not checked here: the groups of sign-off other than the five above, which run r07
makes on the same flow.
