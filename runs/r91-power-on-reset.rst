==========================================================
r91 to r99: the record of the AHB slave cleared by hresetn
==========================================================

The mend of r74 dropped a record of an address phase at a fall of ``hresetn``, but not one
that no pin had ever set. With ``hresetn`` low from power-up, the record
(``bridge.reset_transfer``) and the flop that marked a record taken while the pin was low
(``bridge.taken_while_low``) had no reset that acted, and a start state with both at 1 held
``hreadyout`` low through the whole reset. On a bus where ``hready`` is the slave's own
``hreadyout`` neither flop ever reloaded, so the slave gave the two-cycle ERROR after the
release for a transfer that was never taken.

AHB-Lite has every master drive IDLE while ``hresetn`` is low, so the only address phase
that the record must hold ends after the pin has risen, while the synchronized reset is still
asserted. The record now has an asynchronous clear from ``hresetn`` and reaches the outputs
through an AND with the pin, and the marker flop is gone (commit a04e4c8). The locked
testbench now shows its fabric-reset write as ``hresetn`` rises, and its copy in the
repository was renewed. r73's second try was a clear of this kind, and the old locked bench
failed it because that bench asked ERROR for a write that its master drove while the pin was
low.

Tests
-----

The fabric reset top has a new test, ``power_on_held`` (commit 4b62f1c). Both pins are low
from time zero for 20 ``hclk`` cycles, the record starts at 1, and ``hready`` is the slave's
``hreadyout`` on an idle bus. ``make sim-fabric-reset`` passes its 28 runs, at
DISTANCE_UNITS 8 and 4. ``make sim-fabric-reset-fail`` runs the new test on the bridge of
446b3e4 with ``taken_while_low`` also set to 1, and each of its four runs fails with the
test's own message, as the 22 older runs on 1376432 still fail with theirs::

    du8,test=power_on_held,seed=1                    fails      65 ms
        BENCH FAIL: power_on_held: hreadyout 0 hresp 0 1 ps after power-on with hresetn held
        low, expected 1 and 0 (at 0.001 ns)

The simulator takes the pins' step to 0 at time zero as a fall, so the clear emptied the
record set at time zero, and the first version of the test passed on a bridge without the
mask too. The test now sets the start state again 5 ps after time zero, with no edge of the
pin after it (commit 21ad13b), and ``make sim-fabric-reset-fail`` runs it on a copy of the
bridge without the mask, where its four runs fail (commit ebfb34e)::

    du8,test=power_on_held,seed=1                    fails      79 ms
        BENCH FAIL: power_on_held: hreadyout 0 hresp 0 11 ps after power-on with hresetn held
        low, expected 1 and 0 (at 0.011 ns)

The 24 runs of the other tests pass on that copy. The runs of r96 and r99 used the first
version of the test.

r91: the change of both layouts
-------------------------------

Both outlines keep the layouts of commit 9f77ee0 and take the new netlist as a change, as in
r83 (commit 5cbc482, the strip at 8 threads, the 2:1 layout at 6). Synthesis gives the record
a new name and a DFFASRHQNx1, which no scan flop can replace. The change stage now lets such
a flop leave its chain, and hands its scan input to the next flop. On both outlines::

    change: 6481 scan flops in the chains of the base layout
    change: bridge.reset_transfer$_DFFE_PP_ leaves its chain as bridge.reset_transfer$_DFFE_PN0P_,
        with an asynchronous reset
    change: 6480 flops of the new netlist take their scan cells and chains
    Of 27760 inputs of registers, blocks and output ports 5 get another signal. 2 gates of the
    new netlist come ... The solver proved 1423 nets equal and gave up on 0.
    Registers, blocks and cells that pair by name: 0 come, 0 go, 1 change their kind ...
    25614 of 25617 cells keep their places, 24233 of 24250 nets their wires (strip)
    change: 3 loads of the change moved behind their port's buffer
    change: 0 routing violations
    eco: nothing to repair

The strip has 5 cells more than its base layout (23,328 cells, 4,072.2 um²), and the 2:1
layout 3 more (23,934, 4,095.8 um²). The flow's final timing is the base layouts': setup
+15.4 and +27.5 ps, hold +0.7 and +0.8 ps, with 114 and 334 hold cells. The final DEFs are
e71fe5b7... (strip) and 1ace80ca... (2:1). The digests of both layouts were written again
(``make base-digest``, ``make derivative-base-digest``). The routed pictures are
``r91-strip-final.png`` and ``r91-2to1-final.png``.

r92 to r95: record runs
-----------------------

Sign-off ran with ``--record``, one configuration at a time, on the layouts of r91: r92 the
strip at 1.2 GHz, r93 the 2:1 layout at 1.2 GHz, r94 the strip at 1.0 GHz and r95 the 2:1
layout at 1.0 GHz. All four ended in SIGNOFF PASS with 29 checks, equivalence to the mended
RTL among them. The crossings check takes the record on its entry of scheme other::

    PASS  crossings    9 of 9 items passed, 73 s
            note: listed with a reason, and not verified: other/hresetn
    SIGNOFF PASS mds_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Record runs (sign-off's figures), against r84 to r87
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - r92, strip, 1.2 GHz
     - r93, 2:1, 1.2 GHz
     - r94, strip, 1.0 GHz
     - r95, 2:1, 1.0 GHz
   * - setup on ``clk``, func (ps)
     - +21.5 (r84: +20.3)
     - +28.6 (+28.6)
     - +188.5 (+187.3)
     - +195.6 (+195.6)
   * - worst setup of mode shift (ps)
     - +197.3, the bound from ``hresetn`` to ``hreadyout`` (+177.1)
     - +252.9, the same (+223.4)
     - +197.3
     - +252.9
   * - setup on ``hclk``, func (ps)
     - +470.3 (+470.8)
     - +485.2 (+485.9)
     - +470.3
     - +485.2
   * - hold at FF / SS (ps)
     - +0.66 / +20.3
     - +0.79 / +13.0
     - +0.66 / +20.3
     - +0.79 / +13.0
   * - power (mW)
     - 33.734 (33.735)
     - 33.755 (33.756)
     - 32.493 (32.494)
     - 32.508 (32.509)
   * - logic / slice's own energy (nJ)
     - 22.367 / 62.127
     - 22.692 / 62.262
     - 22.157 / 62.984
     - 22.459 / 63.095
   * - IR drop (mV), VDD / VSS share
     - 3.506, 0.475% / 0.501%
     - 5.189, 0.741% / 0.557%
     - 3.424, 0.463% / 0.489%
     - 5.068, 0.724% / 0.543%
   * - port skew at SS, ``clk`` / ``hclk`` (ps)
     - 18.0 / 8.6 (18.0 / 44.0)
     - 13.2 / 1.8 (13.2 / 39.6)
     - 18.0 / 8.6
     - 13.2 / 1.8

The marker flop had set the ``hclk`` port skew of r84 to r87. With it gone, 83 and 84 port
registers count on ``hclk``, the record among them, and the skew is back to a few ps. The path from ``hresetn`` to ``hreadyout`` lost the
marker's gate and gained 20 to 30 ps. The path from ``hresetn`` to the record's clear meets
the reset pins' bound with 425.4 ps to spare on the strip.

r96 to r98: own checks, views and typical power
-----------------------------------------------

r96 is ``make signoff-checks`` in the working tree on the layouts of r91, with the digests
written from them: 59 passed, 0 failed. Among them::

    scan shift pass: 9 chains flush 864 bits, lengths 0:799i, 1:799i, 2:800, 3:799i, 4:799i,
        5:800, 6:799i, 7:800, 8:85i (i: inverted)
    insertion hclk SS: 103.31 ps on 83 port registers against 97.06 ps on 83 of the
        reference, 6.25 ps apart: pass
    latency 17 cycles at DISTANCE_UNITS = 8 (limit 20): pass

Both outlines' chains read the same, and the ``hclk`` chain lost the record. The clock
arrival at the port registers reads 250.6 / 142.6 ps on ``clk`` and 103.3 / 58.2 ps on
``hclk`` for the strip, 246.0 / 147.5 and 102.3 / 57.0 ps for the 2:1 layout (SS / FF).
SLVT stands at 4.2% (986 cells) and 5.8% (1,394). The IR shares read as in r92 to r95.
The hold report (``make hold-report``, on the base layouts' stages) gives r64's and r65's
figures again: 45 and 82 hold cells behind input ports, 59 and 80 on scan hops and register
paths.

r97 is ``make handoff`` and ``make port-arcs`` on both outlines. The views keep the
combinational arcs from ``hresetn`` to ``hreadyout`` and ``hresp`` (197.7 ps to
``hreadyout`` at SS on the strip). Against r83's views, the low end of ``hclk``'s insertion
delay is back at 72.5 ps at SS on the strip and 81.2 ps on the 2:1 layout, the early clock
to output of the AHB outputs reaches 336.9 ps (``hreadyout``, strip, from 290.1) and the
hold arc of ``hsel`` 31.0 ps (from 7.4).

r98 is sign-off's power check alone on the typical-occupancy workload: 28.029 mW on the
strip and 28.146 mW on the 2:1 layout, as r89.

CI on the fresh placement
-------------------------

CI from a clean clone of commit 9049c52 failed one check of 24, on the flow's own placement
of the new netlist for the 2:1 outline, which CI lays out afresh::

    spares FAIL: spare_event_control_0: 14.7 um from the nearest register of events

The spare stage had placed that group beside a clock gate of ``events``
(``events.buffer[1].number_gate.gate``), because the layout database counts an ICG as a
sequential cell, while the spare check counts flops and latches only. The group's place
now follows the unit's flops alone (commit a7ecc2b), and both fresh placements pass the
spare check. The changed layouts of r91 do not take this stage, and their DEFs are
unchanged.

r99: the release bars from a clean clone
----------------------------------------

Commit d250384 was cloned into a clean folder beside a copy of the specification's lock and
built with ``make signoff SIGNOFF_FLAGS=--release SIM_THREADS=4`` and then ``make handoff``,
with only ``PATH`` and an empty ``HOME`` in the environment, as r90 was. It took 3,538 s, with
a CI run beside it for part of the time. The layouts of 9f77ee0, release 1.2's and release
4.0's came out bit for bit, and so did both changed layouts, the 2:1 layout at 8 threads
against 6 in r91 (DEFs e71fe5b7... and 1ace80ca...). Every sign-off figure equals its record
run's::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mds_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mds: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mds_2to1_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mds_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    59 passed, 0 failed
