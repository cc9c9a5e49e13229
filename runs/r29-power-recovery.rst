=====================================================
r29 to r32: power recovery on a new layout (3.0)
=====================================================

Release 3.0 lays out release 2.2's function anew to draw less power, with the same die,
pins and M9 straps. The split of the 2.2 layout (``runs/r28-power-baseline.rst``) set the
causes: the macros' openings were already at the function's need, so every saving had to
come from the 4.63 mW of logic, two thirds of whose clock network toggled in every cycle.
We judged each change first with the layout tool's power estimate on the ports of the
workload run (``make power-estimate``, SS, placement or extracted parasitics), which read
3.93 mW of logic on a layout where sign-off read 3.945 mW.

Changes, in order
-----------------

.. list-table:: Logic power, flow estimate at SS (mW)
   :header-rows: 1
   :widths: 52 16 16 16

   * - step (commit)
     - tree stage
     - final
     - sign-off
   * - 2.1 and 2.2 layout (c8eefa5)
     - 4.56
     - not run
     - 4.628 (r28)
   * - gates for registers that loaded without new data (68c8e56)
     - 3.90
     - 3.93
     - 3.945
   * - DC clock gates barred (e795b9f)
     - 3.63
     - 3.63
     - 3.575 (r29)
   * - every clock gate at ICGx1 (b8608bd)
     - 3.61
     - 3.53
     - 3.469 (r30)

1. Registers (68c8e56). The occupancy bits of each event buffer had one gate over 256
   flops, opened for each cluster write; each bank's 64 bits now have their own. The
   window, threshold and its floor, the three counters, the event number, each buffer's
   copy of it and the readout's event number were free-running flops with hold
   multiplexers; they now sit behind gates that open on their writes, counts or reset.
   The 32 table entry gates hang on one gate of the table. Free-running flops fell from
   316 to 171 by the split's count (spare flops apart), and the bench passed bit-exact in
   the four-state simulator and equivalence held.
2. Clock gates (e795b9f, b8608bd). Sizing had made 121 of the 154 gates DC gates,
   whose clock pin loads the ungated trunk with 5.75 fF against 2.13 fF. With them
   barred the tree took 561 buffers instead of 692 and the clock network's estimate fell
   from 1.51 to 1.20 mW. With every gate at ICGx1 it fell to 1.05 mW at the final stage.
3. Tree stage hold step (e795b9f). The first full flow put an HB4 (166 ps at SS on 6.9
   fF) behind ``muon_data[63]``'s input buffer with 60 ps of setup reserve and left
   three paths at -106.3 ps for global route to mend. A hold cell behind a port buffer
   now needs 170 ps of setup slack, and the tree stage ends at +16.2 ps.
4. Spare groups (b8608bd). On the new placement the median x and median y of a share of
   the search's registers lay 12 um from every search register, so the spare check
   failed. A group now takes the place of the register nearest that point.
5. ECO hold (54b1ddf). See r29 and r30 below.

Tried and not taken, each judged at the tree stage on the same placement (4 threads):
the tree's slew aim at 45 and 52 ps instead of the libraries' 37.5 ps (fewer buffers, but
1.57 mW against 1.50, and -21 ps of setup at 52 ps); a skew limit of 60 ps (1.57 mW, -105
ps of setup); sink clusters of 40 (1.50 mW); a buffer list without BUFx12 and larger (1.63
mW); placement that prices the workload's power (1.53 mW, -80 ps at the tree stage); and
the readout's slot gates and the distance units' gates hung on their row and stage gates
(1.49 mW against 1.50 and 341 more repair cells, since the tree balanced the deeper
branches with delay). Placement at a density of 0.60 left one track of overflow after
the global route's repair, and was not taken.

r29: first whole sign-off
-------------------------

The layout of 68c8e56 with the DC gates barred (the settings of e795b9f without its hold
reserve) ended in SIGNOFF FAIL at 1.2 GHz: 28 checks passed, hold at FF missed at two
skid buffer input registers, and the record check failed on the figures of release 2.2::

    fail hold/func/FF: -0.001905 ns (at least 0), cluster_data[22] to
        clusters.input_buffer.spare_data[22]$_DFF_P_/D; 2 of 13957 endpoints miss
    fail power_mw: 33.815, recorded as 34.854 (within 0.697)

Power read 33.815 mW, logic 3.575 mW (22.82 nJ) and the slice's own energy 62.65 nJ,
9.6% below release 2.2, short of the 10% target. Mutants 90% (control 95%), with
the survivors of release 2.2 (11, 19, 29) and none in the new gates.

The flow had read that endpoint at +0.7 ps. Sign-off times each corner in a session of
its own, and the constraints count the input budgets from the register nearest the mean
clock arrival, which sign-off finds at FF itself. With the slow and fast corners loaded
together, the flow's reference is the register nearest the mean at both at once, and at
FF it lay some ps later, so input paths read better in the flow. (A first comparison of
the flow's hold with r29's, ``make hold-correlation``, was void: make had rebuilt the
layout at four threads after the settings changed, and it compared that with r29.)

r30: checks of the next two layouts
-----------------------------------

The layout of b8608bd (ICGx1 gates, spare fix, the tree's hold reserve) met setup in
the flow at +38.1 ps. Sign-off's slack and power checks on it: hold at FF -0.65 ps at
``clusters.input_buffer.spare_data[53]`` and ``bridge.request_write``, both input
paths; power 33.705 mW, logic 3.469 mW, logic energy 22.14 nJ and the slice's own 61.95
nJ. An OpenROAD session of the fast corner alone, with the flow's extraction, read the
same two endpoints at -7.7 and -1.4 ps, and those of r29 too.

The ECO stage now lists the endpoints that such a session reads below its margin
(``flow/hold_endpoints.tcl``) and gives each a hold cell in front (54b1ddf). On the same
detail-routed layout (DEF identical up to ``8_detail_route``) it listed 22 and added 22
cells and 4 more on the flow's own timing; sign-off's slack check then passed 42 of 42.

r31 and r32: the record runs
----------------------------

Both grades were signed off on that layout at commit 3200458, which adds the energy
goals to the configurations, with ``--record``.

.. list-table:: Release 2.2 (r26, r28) against release 3.0 (r31, r32)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - 2.2, 1.2 GHz
     - 3.0, 1.2 GHz
     - 2.2, 1.0 GHz
     - 3.0, 1.0 GHz
   * - verdict
     - PASS (29)
     - PASS (29)
     - PASS (29)
     - PASS (29)
   * - power (mW)
     - 34.854
     - 33.706
     - 33.439
     - 32.473
   * - clock network / registers / combinational (mW)
     - 1.966 / 1.792 / 0.870
     - 1.165 / 1.418 / 0.887
     - 1.657 / 1.529 / 0.750
     - 0.984 / 1.213 / 0.765
   * - logic energy on the workload (nJ)
     - 29.538
     - 22.145 (-25.0%, goal 25.107)
     - 29.192
     - 21.965 (-24.8%)
   * - slice's own energy (nJ)
     - 69.278
     - 61.952 (-10.6%, goal 62.350)
     - 69.998
     - 62.838 (-10.2%)
   * - cycles per event
     - 259
     - 259
     - 260
     - 260
   * - setup at SS, func / shift
     - +46.0 / +177.4 ps
     - +54.2 / +357.5 ps
     - +177.4 / +177.4 ps
     - +221.2 / +357.5 ps
   * - hold at FF / SS
     - +0.8 / +13.2 ps
     - +0.7 / +14.1 ps
     - +0.8 / +13.2 ps
     - +0.7 / +14.1 ps
   * - port skew, clock slew at TT
     - 15.5 ps, 54.3 ps
     - 18.1 ps, 56.7 ps
     - 15.5 ps, 54.3 ps
     - 18.1 ps, 56.7 ps
   * - mean clock arrival SS / FF
     - 250.4 / 148.6 ps
     - 257.6 / 148.3 ps
     - 250.4 / 148.6 ps
     - as 1.2 GHz
   * - IR drop
     - 0.50%
     - 0.50%
     - 0.49%
     - 0.49%
   * - cells placed, cell area
     - 24,086, 4,183.9 um²
     - 24,498, 4,136.9 um²
     - as 1.2 GHz
     - as 1.2 GHz
   * - coverage lines / branches, mutants (control)
     - 99.6 / 98.9%, 90% (100%)
     - 99.6 / 99.4%, 90% (100%)
     - 99.6 / 98.9%, 90% (95%)
     - 99.6 / 99.4%, 90% (95%)

Beside the record run at 1.0 GHz, sign-off's power check alone ran the
typical-occupancy workload on this layout at 1.2 GHz (``make power-typical``): 27.969 mW
against release 2.2's 28.933 mW, with the logic at 1.760 mW against 2.726 mW (clock
network 0.857, registers 0.604, combinational 0.299 mW), 7,742.9 ns and 216.56 nJ, and
the macro openings at the need.

.. list-table:: Split by cell class at 1.2 GHz, r28 (2.2) against r31 (3.0), mW
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - class
     - 2.2 cells
     - 2.2
     - 3.0 cells
     - 3.0
   * - clock tree buffers: ungated trunk
     - 149
     - 1.279
     - 52
     - 0.620
   * - clock tree buffers under gates
     - 461
     - 0.457
     - 612
     - 0.397
   * - clock gates
     - 154
     - 0.230
     - 178
     - 0.148
   * - flops behind gates
     - 6,168
     - 1.295
     - 6,314
     - 1.136
   * - free-running flops, spare flops apart
     - 316
     - 0.440
     - 171
     - 0.225
   * - spares (39 flops among them)
     - 500
     - 0.057
     - 500
     - 0.057
   * - hold cells and port buffers
     - 398
     - 0.078
     - 918
     - 0.083
   * - datapath
     - 15,940
     - 0.792
     - 15,753
     - 0.804
   * - macros' own Liberty power
     - 8
     - 6.226
     - 8
     - 6.237

The clock network fell from 1.97 to 1.16 mW: the ungated trunk from 1.28 to 0.60 mW
(149 to 47 buffers), the gates from 0.23 to 0.15 mW, and the free-running flops from
0.50 to 0.28 mW with the spare flops. The registers behind gates fell from 1.30 to 1.14
mW, mostly the occupancy bits. The macros' group stayed at 30.24 mW, since their
openings were already at the need.

What still misses
-----------------

The own checks of the layout (``make hold-report``, ``make check-port-arcs``) show the
targets that 3.0 does not meet:

* Hold cells: 108 behind input ports (2.1 had 110, the target is at most 55), and 111 on
  scan hops and between registers (92 and 19, the target is at most 100). The skid
  buffer's registers and the bridge's input registers still sit behind their gates some
  10 to 20 ps after the mean arrival, and the plan's cure (W2) was not made.
* Clock branches at hold endpoints: up to 20.3 ps at macro inputs and 29.1 ps on scan
  hops between gated branches (2.1: 10.6 and 19.5 ps, target 10 ps), because the ICGx1
  gates now drive a buffer of their own and their branches differ more.
* The views' clock arcs against release 2.2's: 62 of 292 pins within 10 ps. The mean
  arrival is kept within 7.3 ps at SS and 0.3 ps at FF, but the ports' own paths (input
  buffers, hold cells, output drivers) of a new placement differ by up to about 145 ps at
  SS on the AHB inputs and 124 ps on the cluster inputs.

Glitch power is not counted and the macro figures rest on its typical-only view, so
the power figures are estimates.
