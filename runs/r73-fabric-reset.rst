==================================================================
r73 to r88: the AHB slave under hresetn, and both layouts changed
==================================================================

Two faults of the AHB slave around ``hresetn`` were mended in the RTL of the laid-out slice.
The record of an address phase taken during reset was never cleared by ``hresetn``, so a stale
record held ``hreadyout`` low from the fall of the pin (on a bus whose ``hready`` is the slave's
own ``hreadyout``, through the whole reset, with an ERROR after it for no transfer), and a
record taken at the first edge after a release survived a second fall. And the synchronized
fabric reset reached the request flop and the enables of the held-register gates through
different cones, so a write cut by the reset could be performed with the previous write's
data, and a read behind a write could repeat that write. Runs r73 and r74 are on the
synthesized netlist; r75 on are layouts, at 7 threads in the working tree unless named.

r73: three mends that were not taken
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mend
     - outcome
   * - the outputs read the record only while the fabric synchronizer's first stage is high
     - crossings fails: ``stage 1 of 2 (fabric_reset_sync.first_stage) must feed one
       flip-flop of its own clock and nothing else, and feeds bridge.reset_transfer,
       fabric_reset_sync.rst_n_out, hreadyout and 1 more``
   * - an asynchronous clear of the record from ``hresetn``
     - crossings passes with the flop listed (scheme other), the bench fails:
       ``BENCH FAIL fabric_reset: write taken during a fabric reset answered OKAY``
       (``+test=fabric_reset +seed=2``), since a flop held clear cannot record while the
       pin is low
   * - a second flop, held clear while the pin is high, marks a record taken while the pin
       is low, and the state machine, request and both gates take a registered copy of the
       synchronized reset
     - crossings 11 of 11 and the bench 16 of 16 pass, and the 2:1 layout of it passed
       sign-off at 1.2 GHz (33.622 mW, the slice's own 61.416 nJ). The fabric reset top's
       ``cut_write_cleared`` then failed on it: a write cut anywhere in its data cycle was
       performed at the next edge with the ``hwdata`` that the reset master drove there
       (threshold 0x0000 where 0x2222 or 0x0005 was expected)

r74: the mend
-------------

The outputs read the record while the pin is high, or when the second flop of r73's third try
marks it as taken while the pin was low, so a fall drops every record taken before it with no
clock edge, and a record taken while the pin is low still gets its ERROR after the reset. The
enables of both held-register gates leave the reset out (the data gate loads in every
WRITE_DATA cycle, the address gate at every address phase that the state machine would take),
so the held registers have loaded whenever the request can rise. On the synthesized netlist
the crossings check passes 11 of 11, the bench 16 of 16 and the design check 14 of 14. The
fabric reset top (``make sim-fabric-reset``) passes its 24 runs, and on the RTL of 1376432
the first four of its tests fail in all 22 runs with their own messages
(``make sim-fabric-reset-fail``)::

    du8,test=cut_write,seed=1    fails   55 ms
        BENCH FAIL: cut_write: threshold reads 00001111 after a write of 00002222 to the
        threshold cut by hresetn 10 ps before its edge, expected 00002222 (performed) or
        00000000 (not performed)

A fall of ``hresetn`` now reaches ``hreadyout`` and ``hresp`` through logic alone. Under the
reset pins' general bound of 500 ps the outputs' budget of 1,375 ps left that path at
-983.8 ps; the constraints now give it the pins' bound on top of the budget, and it met that
with 300.6 ps to spare (commit 9715dfc).

r75 to r80: the mended netlist laid out afresh
----------------------------------------------

Both outlines were laid out from the floorplan on commit 9715dfc (r75). The flow's final
timing of the strip was setup +5.4 ps and hold +1.5 ps with 367 hold cells (24,153 cells,
4,124.3 um²), the 2:1 layout's +13.5 and +0.6 ps with 266 (24,207 cells, 4,106.2 um²).

.. list-table:: Sign-off on the layouts of r75
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - r76, 2:1, 1.2 GHz
     - r77, strip, 1.2 GHz
     - r78, strip, 1.0 GHz
     - r79, 2:1, 1.0 GHz
   * - verdict
     - PASS
     - FAIL (goals)
     - PASS
     - PASS
   * - setup / hold at FF (ps)
     - +20.3 / +0.6
     - +17.1 / +1.5
     - +172.8 / +1.5
     - +187.3 / +0.6
   * - power (mW)
     - 33.501
     - 33.883
     - 32.619
     - 32.295
   * - logic / slice's own energy (nJ)
     - 21.082 / 60.639
     - 23.282 / 63.077
     - 23.056 / 63.918
     - 20.890 / 61.513
   * - IR drop (mV)
     - 5.187
     - 3.510
     - 3.427
     - 5.067

r77 failed the goals at 1.2 GHz::

    FAIL  goals        4 of 6 items passed, 0 s
            fail ir_drop_share_mv: 3.51 (at most 3.51)
            fail slice_energy_nj: 63.077 (at most 62.35)

The IR figure is 3.5100000000000002 mV, the VSS rail's 0.5014%. The strip of 9f77ee0 was
built again at 7 threads in a worktree (DEF af29867b..., as r64) and read 33.734 mW in
sign-off's power check alone, as r67 did, so the two power splits (``make power-split``)
compare like with like:

.. list-table:: Logic power of the strip at 1.2 GHz (mW)
   :header-rows: 1

   * - part
     - r64 layout
     - r75 layout
   * - clock tree
     - 1.129 (678 buffers)
     - 1.249 (693)
   * - ungated trunk of ``clk``
     - 0.728 (92 buffers)
     - 0.832 (140)
   * - hold cells
     - 0.003 (114)
     - 0.020 (367)
   * - logic in all
     - 3.505
     - 3.648

On r75's placement the tree builder made the trunk one level deeper (29 BUFx2 that each drive
one buffer, at depth 6), and its tree read 44.6 ps of skew against its limit of 40. Its top
level also hung two leaf buffers at x = 142 um on a buffer at x = 195 um, whose net global
routing read late: ``clkbuf_2_2__f_clk`` took 67.4 ps at FF against 41.5 ps for its
neighbour, and before repair at global routing 151 endpoints missed hold by up to 23.4 ps
(r64's layout: one, by 1.0 ps), which took 227 hold cells there. The hold report gave 310
cells on scan hops and register paths against the target of 100 (the 2:1 layout 217), where
r64 and r65 had 59 and 80.

r80 tried the tree's skew limit at 51 ps, which the tree builder's own message named as the
limit that leaves its reserve room. The tree read 63.0 ps with 703 buffers, the layout
125 hold cells and setup +19.7 ps, and sign-off's power check alone 33.851 mW, the slice's
own 62.877 nJ: still over the goal, so it was not taken.

r81 to r83: the mended netlist as a change of the layouts of 9f77ee0
--------------------------------------------------------------------

The mend touches six inputs of registers and ports, so the routed layouts of r64 and r65
take it instead (r81, commit 9e9823f). ``make base-layouts`` rebuilds them from commit 9f77ee0 and
holds their final DEFs to af29867b... and 7e45e5aa.... The change stage writes the base
layout's scan cells and chains, builds the target netlist from the synthesized one with those
scan cells and chains, and has the base layout's routed database before fill take it on; the
flow's hold repair, fill and final stages follow as before. On both outlines::

    change: 6481 scan flops in the chains of the base layout
    Of 27764 inputs of registers, blocks and output ports 6 get another signal. 4 gates of the
    new netlist come ... The solver proved 1506 nets equal and gave up on 0.
    Registers ... pair by name: 1 come, 0 go, 0 change their kind
    25603 of 25617 cells keep their places, 24207 of 24250 nets their wires (strip)
    change: cells 8 more than the base layout's
    change: 0 routing violations
    eco: nothing to repair

The strip's sign-off at 1.2 GHz on r81 (r82) passed every check but one, and met the goals
(the slice's own 62.132 nJ, IR 3.506 mV)::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: hready, hsel, htrans[1]

The change had paired the inputs of its new gates with the ports' own nets. The stage now
moves such loads behind the port's buffer before detailed routing (six on each outline),
and with that (r83, commit 34f917a) electrical, equivalence, crossings and structure passed
on the strip. The flow's final timing is the base layout's: the strip +15.4 ps setup and +0.7 ps hold with
114 hold cells (23,331 cells, 4,072.7 um²), the 2:1 layout +27.5 and +0.8 ps with 334
(23,939 cells, 4,096.5 um²). The hold report's figures are those of r64 and r65, since the
change adds no hold cell and moves no register: on the strip 45 hold cells behind input ports
and 59 on scan hops and register paths, on the 2:1 layout 82 and 80. The scan chains keep
their flops, 799 to 800 on ``clk`` and 86 on ``hclk``, since the new flop that marks a
record taken while ``hresetn`` is low has an asynchronous clear and stays off the chains.

The routed pictures of the changed layouts are ``r83-strip-final.png`` and
``r83-2to1-final.png``, made by ``make picture`` and ``make derivative-picture`` and scaled
down.

r84 to r89: record runs on the changed layouts
----------------------------------------------

The record runs signed off the layouts of r83 (commit 34f917a) with ``--record``, one at a
time: r84 the strip at 1.2 GHz, r85 the 2:1 layout at 1.2 GHz, r86 the strip at 1.0 GHz
and r87 the 2:1 layout at 1.0 GHz, all SIGNOFF PASS with 29 checks. r89 is sign-off's power
check alone on the typical-occupancy workload of each (``make power-typical``, ``make
derivative-power-typical``).

.. list-table:: Record runs on the changed layouts (sign-off's figures), against r67 to r70
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - r84, strip, 1.2 GHz
     - r85, 2:1, 1.2 GHz
     - r86, strip, 1.0 GHz
     - r87, 2:1, 1.0 GHz
   * - setup on ``clk``, func (ps)
     - +20.3 (r67: +21.5)
     - +28.6 (+28.6)
     - +187.3 (+188.5)
     - +195.6 (+195.6)
   * - worst setup of mode shift (ps)
     - +177.1, the bound from ``hresetn`` to ``hreadyout``
     - +223.4, the same
     - +177.1
     - +223.4
   * - setup on ``hclk``, func (ps)
     - +470.8
     - +485.9
     - +470.8
     - +485.9
   * - hold at FF / SS (ps)
     - +0.66 / +20.3
     - +0.79 / +13.0
     - +0.66 / +20.3
     - +0.79 / +13.0
   * - power (mW)
     - 33.735 (33.734)
     - 33.756 (33.755)
     - 32.494 (32.493)
     - 32.509 (32.508)
   * - logic / slice's own energy (nJ)
     - 22.372 / 62.132
     - 22.697 / 62.267
     - 22.163 / 62.990
     - 22.464 / 63.100
   * - IR drop (mV)
     - 3.506
     - 5.189
     - 3.424
     - 5.068
   * - port skew at SS, ``clk`` / ``hclk`` (ps)
     - 18.0 / 44.0
     - 13.2 / 39.6
     - 18.0 / 44.0
     - 13.2 / 39.6

The ``hclk`` port skew is that of the new flop that marks a record taken while ``hresetn``
is low, which the change hung nearer the tree's root (59.0 ps at SS against a mean of
103.0 ps, 125 ps allowed). The IR shares read per rail (``make check-ir-share``) are those
of r67 to r70: strip VDD 0.475% and VSS 0.501%, 2:1 VDD 0.741% and VSS 0.557% at 1.2 GHz.
Typical-occupancy power (r89) is 28.03 mW on the strip and 28.146 mW on the 2:1 layout, as
in r71.

r88: own checks in the working tree
-----------------------------------

On the changed layouts, before the release run: the digest, spare cell, output driver,
SLVT, clock arrival and IR share checks of both outlines pass, with the digests written
anew from the changed layouts (``flow/strip/base_layers.digest``,
``flow/2to1/base_layers.digest``; a few rows around the bridge differ from r64's and r65's).
The clock arrival at the port registers reads, at SS / FF::

    strip  clk  250.60 / 142.59 ps  (3.1: 252.22 / 144.56)   hclk 103.21 / 58.15 ps  (3.1: 97.06 / 54.45)
    2:1    clk  246.03 / 147.51 ps  (4.0: 246.63 / 140.09)   hclk 102.03 / 56.84 ps  (4.0: 103.91 / 57.51)

The ``hclk`` means now count 84 and 85 port registers, the new flop among them. The latency
check reads 17 cycles at DISTANCE_UNITS = 8 and 18 at 4. CI from a clean clone with an empty
HOME passed on commit 4f9a09c, 24 of 24 in 416 s.

r90: the release run
--------------------

Commit 4f9a09c was cloned into a clean folder beside a copy of the specification's lock and
built with ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4`` and then ``make handoff``,
with only ``PATH`` and an empty ``HOME`` in the environment. It took 2,954 s. The layouts
of 9f77ee0 came out as r64's and r65's (``build/base_layouts/src/build/flow/final/mds.def:
OK``, ``.../2to1/final/mds.def: OK``), and both changed layouts as those of r83 in the working
tree, bit for bit (DEFs 049e50e1... and 6f22a647..., built at 8 threads against 7 there).
Release 1.2's and release 4.0's layouts were rebuilt and held to their sums. Every sign-off
figure equals its record run's::

    SIGNOFF PASS mds_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mds: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mds_2to1_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mds_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    sim-fabric-reset     PASS     2s
    sim-fabric-reset-fail PASS     2s
    59 passed, 0 failed

The hand-off views hold the new combinational arcs from ``hresetn`` to ``hreadyout`` and
``hresp``. ``make port-arcs`` on them moves only the ``hclk`` groups against r64 and r65:
the low end of ``hclk``'s insertion delay is the new flop (38.0 ps at SS on the strip, 44.2
ps on the 2:1 layout, against 72.5 and 81.2), and the AHB outputs' latest clock to output
grows by up to 15 ps (``hreadyout``, 465.7 to 480.5 ps at SS on the strip).
