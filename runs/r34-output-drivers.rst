===================================================
r34 to r36: output drivers on the routed 3.0 layout
===================================================

Release 3.1 puts a buffer next to the pin of every output that release 3.0 drove from a
hold cell, on 3.0's routed layout, so that the other arcs of 3.0's views stay as the chip
has timed them. Every run here starts from the 3.0 layout rebuilt by the flow of main
(DEF md5 c1a49a09..., netlist 95bf4216..., the layout of r31 to r33), whose base layers
matched ``flow/base_layers.digest`` (180,841 instances) before the change.

r34: the list, the change and its first sign-off
------------------------------------------------

``scripts/output_drivers.py`` lists each output port with its driving cell on a layout's
DEF and netlist (``runs/r34-drivers-3.0.txt`` on 3.0). Of the 118 output bits, 74 sit on
a hold cell that the hold repair left in the place of the port buffer, all of them
HB1xp67 within 3.2 um of their pins:

.. list-table:: Output drivers of the 3.0 layout
   :header-rows: 1
   :widths: 34 30 36

   * - ports
     - driver
     - distance to the pin
   * - ``candidate_data[71:0]``
     - HB1xp67 (65 SLVT, 7 LVT)
     - 1.2 to 1.9 um
   * - ``candidate_valid``, ``cluster_ready``
     - HB1xp67 SLVT
     - 1.2 and 3.2 um
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``, ``scan_out[8:0]``
     - BUFx2 RVT
     - 1.3 to 17.5 um
   * - ``muon_ready``
     - BUFx2 SLVT
     - 1.2 um

Release 2.2 already drove ``candidate_data`` from HB1xp67, so only ``cluster_ready`` and
``candidate_valid``, where 2.2 had a BUFx2, moved against 2.2's views, and the other 72
outputs of the list were on a hold cell in both releases. Three ``scan_out`` bits stand 11.5 to 17.5 um from their pins because the west pair
of macros fills the west edge between y = 7.9 and 41.5 um. The rule therefore counts a
driver's 10 um from the row nearest its pin (10.7 to 11.5 um from those pins), and the 74 hold cells are
the whole list.

The change (``flow/output_drivers.tcl``) places an SLVT BUFx2, 2.2's driver of
``cluster_ready``, at the nearest free sites to each listed pin in the six nearest rows,
removes the fill under it, moves the hold cell's output onto a new net to the buffer,
refills the gaps, routes the 74 port nets and the 74 new nets, and extracts as sign-off
does. It took 90 s at 8 threads and repeats bit for bit::

    buffers added: 74; cells resized: 0; cells moved: 0
    fill removed: 210; fill added: 38
    nets routed again: 74 port nets and 74 new nets
    router violations: 0; antenna nets: 0
    endpoints below 0.6 ps at FF alone: 0

Sign-off of that layout at 1.2 GHz passed 29 checks and failed only the record check,
which had no row for the new configuration yet. Its figures equal r35's below but for
0.0003 mW of power, with no cell resized. Sign-off's frozen figures count no fill::

    cells_added=74 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=150

The arc check of its views against 3.0's (``make drivers-check-port-arcs``) held all 237
untouched pins within 10 ps, met the rules for changed pins on ``candidate_valid``, and
failed the other 73::

    FAIL  cluster_ready  changed: FF clk rising_edge early cell_fall 10.80 ps earlier than
          the earlier of both tables at clock slew 316.332 ps, load 23.04 fF
    FAIL  candidate_data[0]  changed: FF clk rising_edge early cell_rise 165.25 ps earlier
          than the earlier of both tables at clock slew 316.332 ps, load 92.16 fF

For ``cluster_ready`` the miss was 0.8 ps at the table's largest clock slew. An LVT
buffer instead (a run of its own) gave a late slope at SS of 2.62 ps/fF against the bound
of 2.6, so the buffer stays SLVT and the hold cell ahead of it takes the LVT flavour in
place, which delays the port a few ps at both corners. On that layout ``cluster_ready``
passes with 0.67 ps to spare at FF and reads 5.1 ps earlier than 3.0 at SS.

``candidate_data`` cannot pass. Both references drive it from an HB1xp67, whose delay at
FF rises about 3.2 ps/fF, against about 1.1 ps/fF for the buffer. A buffer within 2.2's
slope of 2.6 ps/fF at SS is therefore early by up to 13 ps at 10 fF on nine bits and by 23
to 208 ps at the worst point of each bit (92 fF), while no slower driver could keep the late arcs at 10 fF no later than
3.0's. We keep the buffers, since the driver rule is what the release is for, and list
the miss with the chip's step (README, *mds integration notes*, At the top). The
specification's own output hold, a minimum delay of 0 from the mean clock arrival, holds
at every load, since the arc only grows with the load and the port's hold slack at FF is
+37.2 ps at least (``runs/r35-output-drivers.txt``).

One fault of the own checks showed in this round. The change's own checks ran the
Makefile with the change's final database marked as old, so the views of the first
layout stayed after the second, and the hand-off check compared them with the new
netlist (``cluster_ready`` 5.13 ps apart at SS). The stage rules now stand only for the
flow's own folder (a12b9a4), and with the views made again the largest difference at
``cluster_ready`` is 0.49 ps.

r35 and r36: record runs of the change
--------------------------------------

The layout with ``cluster_ready``'s hold cell in LVT (commit c1d9067, and a5c98ba with its
digest, DEF md5 11579f4d...) was signed off in both grades with ``--record``. The first
1.2 GHz run overlapped a run of the own checks that made the change stage again for a
new check in its script (e51ad56): the stage wrote the same DEF while sign-off read the
layout. That run passed, but it is void, and r35 is its repeat on files that stood
still::

    SIGNOFF PASS mds_drivers_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mds_drivers: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: cells_added=74 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=150
    note: survivor 29 (all): rtl/config_regs.sv:102: registers.address[10] stuck at 0 ...

.. list-table:: Release 3.0 (r31, r32) against release 3.1 (r35, r36)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - 3.0, 1.2 GHz
     - 3.1, 1.2 GHz
     - 3.0, 1.0 GHz
     - 3.1, 1.0 GHz
   * - power on the workload (estimate)
     - 33.706 mW
     - 33.719 mW
     - 32.473 mW
     - 32.484 mW
   * - combinational power
     - 0.887 mW
     - 0.900 mW
     - 0.765 mW
     - 0.776 mW
   * - logic energy (goal at most 25.107 nJ at 1.2 GHz)
     - 22.145 nJ
     - 22.227 nJ
     - 21.965 nJ
     - 22.047 nJ
   * - slice's own energy (goal at most 62.350 nJ at 1.2 GHz)
     - 61.952 nJ
     - 62.033 nJ
     - 62.838 nJ
     - 62.920 nJ
   * - setup at SS, func / shift
     - +54.2 / +357.5 ps
     - +54.2 / +357.5 ps
     - +221.2 / +357.5 ps
     - +221.2 / +357.5 ps
   * - hold at FF / SS
     - +0.7 / +14.1 ps
     - +0.7 / +14.1 ps
     - +0.7 / +14.1 ps
     - +0.7 / +14.1 ps
   * - placed cells, cell area
     - 24,498, 4,136.9 um²
     - 24,572, 4,142.3 um²
     - as 1.2 GHz
     - as 1.2 GHz
   * - mutants, in control
     - 90%, 100%
     - 90%, 95%
     - 90%, 95%
     - 90%, 95%

The changed ports' own figures (``runs/r35-output-drivers.txt``, the stage's timing with
sign-off's extraction) moved as the plan expected: setup at SS gained 8.6 to 37.2 ps on
every changed port (worst 52.3 ps, ``cluster_ready``), and hold at FF lost 4.9 to 10.5
ps (worst +37.2 ps), with the output's minimum delay of 0. The worst paths of the slice
are 3.0's, so its setup and hold are 3.0's to the 0.1 ps. The control draw at 1.2 GHz
kept mutant 95 this time, as the 1.0 GHz draw did in 3.0; survivors 11, 19 and 29 are
3.0's, and none lies in the output drivers, which the RTL does not hold.

The own checks on the changed layout (``make signoff-checks``, run whole in the release
run r37) passed 33 of 34. Lines from their logs (``i`` marks an inverted chain)::

    scan shift pass: 9 chains flush 864 bits, lengths 0:799i, 1:799i, 2:800, 3:799i, ...
    slvt pass: SLVT 2770 of 24572 cells (11.3%, limit 32%), LVT 3622, RVT 18180
    output drivers PASS: 118 output ports, each on a buffer of at least BUFx2 next to its pin
    spares: 500 cells in 39 groups (...), 39 spare flops, 0 taken: pass
    fail layer/M9: 2 changes: VDD (wire 1600 new at 7.28 1.071), VSS (...)   (bad input)
    Verdict: EQUIVALENT (exit 0)                                              (changed netlist)
    port arcs FAIL: 237 of 237 pins within 10 ps, 2 of 74 changed outputs within their bounds

The one that fails is the arc check, on the 72 ``candidate_data`` bits (r34). The view
check held every port of the changed views within 0.85 ps of the flat slice at SS. The
hand-off check, the bad inputs of every own check and the base-layer digest
(``flow/base_layers_3.1.digest``, 180,743 instances) passed. The picture
``runs/r35-drivers.png`` shows the north edge from x = 100 to 150 um with the new
buffers (green) and their nets.
