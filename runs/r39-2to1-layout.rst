=================================================
r39 to r47: the 2:1 layout, its hold and its tree
=================================================

The 2:1 layout is release 3.1's netlist (synthesis md5 2bb42f96..., equal to the strip's)
on the floorplan that r38 chose, with the port stage of its own level. Every run here is
at 8 threads unless it says otherwise, and figures marked "flow" come from the flow's own
timer on sign-off's extraction.

r39 and r40: the first layout
-----------------------------

The first layout (commit b1bbef7) routed with 0 router violations and 0 checker markers,
setup +50.2 ps at 833 ps and hold +2.0 ps at FF (flow). Its first sign-off at 1.2 GHz
(r39) passed every check but the record, since ``runs/signoff.csv`` had no row for the
configuration yet, and its 1.0 GHz record run (r40) ended in SIGNOFF PASS::

    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mds_2to1_1200mhz: run once with --record, and commit it
    figures: ... power_mw=33.705 ... setup_slack_ns=0.050299 hold_slack_ns=0.002042 ... die_aspect=2.0328
             logic_energy_nj=22.376 slice_energy_nj=61.944 cycles_per_event_of_2_2=259

The output driver rule held on the placed and final layouts (118 outputs, each on its
own BUFx2 next to the pin), and the pin table check passed on the final DEF and LEF.
The layout met the energy goals, but ``make derivative-hold-report`` read the hold
targets of release 1.1 as far off as on the strip: 294 hold cells, 137 of them behind
input ports (target 55) and 155 on scan hops and register paths (target 100). The
capture registers of the inputs stood within 10 ps of the port registers' mean arrival
(the cluster skid buffer's gates 4.3 and 3.2 ps ahead of it at SS), so a late clock was
not the cause.

r41 to r45: five tries at the hold cells and the tree
-----------------------------------------------------

Each try changed the level's settings or hold procedure, ran the flow to the final
layout and the hold report, and estimated the workload power on the final database with
the ports' activity of the workload (``make power-estimate``, SS, a relative figure
only). The tries ran in a worktree of their own at 4 to 6 threads, r41 and r42 from
commit b1bbef7 and r44 from 22777cc, with the changes that each item names.

* r41: a hold cell sized by the endpoint's need (HB2 to HB4 above 20, 28 and 40 ps), and
  RVT input buffers for about 3 ps more at FF. The sizing took a larger cell for three
  endpoints only, since every endpoint is short by a few ps in each round. The slower
  input buffers left all 137 input ports short of hold (worst -16.6 against -19.0 ps), so
  the cause is not a few ps. The scan and register cells fell to 89 because the tree
  came out differently, with 69 cells at macro inputs instead, which is no cure.
* r42: the stream inputs' buffer as an HB4xp67, which carries about 20 ps more at FF. A
  first version put it on every input, and ``scan_en``'s path to the ``hclk`` registers,
  bound to one compute period, then missed setup by 61 ps at global routing; the
  stream inputs alone (433 ps of budget at 833 ps) take it now. A second version took
  no effect, because its list of ports had the name of a variable of the constraints,
  which reading them overwrote, and the list got a name of its own. At the tree stage that
  cut the hold cells from 259 to 100, 45 of them behind input ports. Global routing
  then stopped the run: ``global route: not ready for detailed routing: hold slack
  -2.3 ps``, a scan enable path into a register of the later macro launch, short at SS
  alone, which the shared hold procedure does not mend.
* r43: r42 with the outline's hold procedure mending SS as well as FF. The layout
  routed with 170 hold cells (45 behind input ports, 105 on scan hops and register
  paths, 20 on scan enables at SS), setup +29.9 ps, hold +0.9 ps (flow), and the
  logic's power estimate fell from 3.608 to 3.456 mW. It was committed (22777cc), and
  its record run at 1.2 GHz was stopped after 8 minutes for r45.
* r44: r43 with a skew target of 15 ps for the tree builder instead of 40, for the
  branch target. The gates' offsets spread as before (-11.4 to 15.7 ps against -13.4
  to 14.4 ps), the branches at hold endpoints read 22.7 ps on scan hops and 29.4 ps at
  macro inputs, 44 hold cells went to macro inputs, and the clock's power estimate rose
  from 1.123 to 1.217 mW. Not taken, since the energy goals rank above the tree target.
* r45: r43 with the later clock of the macro launch registers from an LVT BUFx4 instead
  of an RVT one. No macro input was short of hold before repair in r43, while the paths
  and scan hops into those registers needed up to 65 ps, so the launch can be a few ps
  earlier. Taken (8017d4c).

.. list-table:: Hold cells and figures of the tries (flow, final layouts)
   :header-rows: 1
   :widths: 14 12 12 14 12 12 12 12

   * - run
     - hold cells
     - behind inputs (55)
     - scan and register (100)
     - macro inputs
     - setup at 833 ps
     - hold at FF
     - logic power estimate
   * - r39
     - 294
     - 137
     - 155 (62, 93)
     - 2
     - +50.2 ps
     - +2.0 ps
     - 3.608 mW
   * - r41
     - 295
     - 137
     - 89 (49, 40)
     - 69
     - +40.3 ps
     - +0.7 ps
     - 3.516 mW
   * - r42
     - 100 at the tree stage
     - 45
     - 55 (35, 20)
     - 0
     - stopped at global routing
     -
     -
   * - r43
     - 170
     - 45
     - 105 (59, 46)
     - 0, 20 on scan enables
     - +29.9 ps
     - +0.9 ps
     - 3.456 mW
   * - r44
     - 158
     - 45
     - 69 (40, 29)
     - 44
     - +32.5 ps
     - +0.6 ps
     - 3.519 mW
   * - r45
     - 132
     - 45
     - 86 (54, 32)
     - 1
     - +38.0 ps
     - +0.7 ps
     - 3.467 mW

Behind the inputs the target is met with the delay in the stream inputs' own buffers:
45 ports take a hold cell behind their buffer, and the 131 stream input buffers are HB4xp67
cells. Counted with those buffers as hold cells, the inputs would hold 176. Between the
gated branches at hold endpoints before repair, r45 reads 25.8 ps on scan hops (gate to
other gate) and 21.0 ps (free to gated), against 24.9 and 25.6 ps in r39 and the
target of 10 ps, and no macro input is short before repair. That target stays open in
``signoff/pending``.

r46 and r47: record runs of the chosen layout
---------------------------------------------

The layout of r45 was signed off at commit 8017d4c with ``--record`` at both grades,
one run at a time at 8 threads: r46 at 1.2 GHz and r47 at 1.0 GHz. Both ended in
SIGNOFF PASS (28 items, the record check not applicable on a recording run)::

    SIGNOFF PASS mds_2to1_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS | 0.039598 ns (at least 0), muon_valid to muons.ready_held$_SDFF_PP0_/D
    slack hold/func/FF | 0.00064 ns (at least 0), clusters.input_buffer.out_data[34]$_DFF_P_/QN to muons.rows_2[65]$_DFF_P_/SI
    clocks port_skew/func/SS/clk | 0.025485 ns (at most 0.04165), ... 0 of 247 port registers over
    ir drop/VDD | 0.74114 % (at most 3), 5.19 mV at bank[3].port.slot[1].macro.macro (151.384, 46.512)
    mutants all | 90 % (at least 85), 27 of 30 caught
    SIGNOFF PASS mds_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The strip (release 3.1, r35 and r36) and the 2:1 layout (r46 and r47)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - strip, 1.2 GHz
     - 2:1, 1.2 GHz
     - strip, 1.0 GHz
     - 2:1, 1.0 GHz
   * - setup, func (ps)
     - +54.2
     - +39.6
     - +221.2
     - +206.6 / +623.4 ps
   * - hold at FF / SS (ps)
     - +0.7 / +14.1
     - +0.6 / +8.8
     - +0.7 / +14.1
     - +0.6 / +8.8
   * - port skew on ``clk`` at SS (ps)
     - 18.1
     - 25.5
     - 18.1
     - 25.5
   * - power on the workload (mW)
     - 33.719
     - 33.627
     - 32.484
     - 32.406 mW
   * - logic energy (nJ)
     - 22.227
     - 21.886
     - 22.047
     - 21.707 nJ
   * - slice's own energy (nJ)
     - 62.033
     - 61.448
     - 62.920
     - 62.336 nJ
   * - IR drop, VDD (estimate)
     - 0.50%
     - 0.74%
     - 0.49%
     - 0.72%
   * - cell area (um²), signal wire (um)
     - 4,142.3, 212,806
     - 4,115.5, 191,840
     - as at 1.2 GHz
     - as at 1.2 GHz
   * - hold cells (flow's report), SLVT share
     - 263, 11.3%
     - 132, 8.1%
     - as at 1.2 GHz
     - as at 1.2 GHz

The 2:1 layout draws 0.09 mW less than the strip on the workload at 1.2 GHz, with 10%
less signal wire and half the hold cells, and its energies stay inside release 3.0's
goals (25.107 and 62.350 nJ). Its IR drop is higher (0.74% against 0.50%, worst at a pair 3
macro by the east end), well inside 3%. The M9 straps run north and south every 10.8 um,
so the narrower die has 14 supply pins of each net where the strip has 23 for a similar
current, which fits the higher figure, though we have not traced it further. The port
skew is larger (25.5 against 18.1 ps), inside the 41.7 ps of 5% at 833 ps.

The own checks of the 2:1 layout passed on it: floorplan, pins, output drivers, scan
flush, SLVT share, four-state netlist run, spares, digest, equivalence of the placed
netlist, hand-off views, and each with its bad input. The power split
(``make derivative-power-split``) reads r46's instance table.

.. image:: r46-2to1-units.png
   :width: 480

The placed cells of the r46 layout by unit, coloured as in the README: the configuration
and AHB slave (yellow) at the west end of the south band, the update (red) and the muon
propagator (purple) in the middle of it, the cluster writer (blue) to the east, the search
(teal) across the north band and into the south band's middle, and the readout (green)
in the gap between pairs 1 and 2. ``r46-2to1-final.png`` shows the routed layout, drawn
by ``make derivative-build/2to1/reports/final.png`` and reduced to 60% with 64 colours by
ImageMagick's ``convert``.
