=========================================================
r49 and r50: one flow for both outlines
=========================================================

Release 5.0 moves the 2:1 level's port stage, hold procedure with its SS pass and netlist
step for equivalence into the shared flow, and leaves each outline a level of settings
alone (``flow/strip/settings.tcl``, ``flow/2to1/settings.tcl``). Every run here is at the
netlist of release 3.1 (synthesis unchanged), and figures marked "flow" come from the
flow's own timer on sign-off's extraction. r49 and r50 ran at 8 threads, the others at 4
in copies of the working tree, and each names the commit whose layout it gave.

r49: the 2:1 layout on the moved flow
-------------------------------------

The move was checked on the 2:1 layout before any rule changed. Built on commit d5a209b
with the 2:1 level's values (``make derivative-layout``, 3 min 38 s), it gave release
4.0's final DEF bit for bit, and its placed DEF too::

    b258b659edd29bd0a6cc28ce9d222d40  build/2to1/final/mds.def      (4.0, r48: b258b659...)
    2f34129cac6945d1a9c914d8ca46872b  build/2to1/5_place.def        (4.0: 2f34129c...)

The level's floorplan had placed its macro row and pins with its own script. The shared
floorplan now takes the gaps between pairs as fixed widths plus shares of the rest
(``pair_gaps``, ``pair_gap_weights``) and the row's height from ``north_band_rows``,
which reproduce both outlines' numbers exactly. Neither the DEF nor the 2:1 digest moved,
so no new digest was written for the move. The commit also retired release 3.1's change
stage, its arc check against 3.0 and the check of the strip's stage sums, and CI passed
on it (21 of 21, 1,060 s, clean clone, empty HOME).

r50: the strip on the moved flow, first layout
----------------------------------------------

The strip's floorplan and scan insertion gave release 3.0's DEFs (1_floorplan.def
fd03dfd8..., 2_scan.def d8ebc450..., both equal to r48's), so the die, pins and straps
are those of 3.0 and 1.2. The port stage put 295 port buffers and 137 registers beside
their pins. Placement met (+34.8 ps at 833 ps), but behind the tree the path group of
the bounds read -106.1 ps before repair and -78.2 ps after, and global routing stopped
the run::

    global route: not ready for detailed routing: setup slack -82.7 ps
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: bridge.request_wdata[29]$_DFF_P_ (clocked by hclk)
        333.2  676.9 v input external delay
         36.0  712.8 v input_scan_en/Y (BUFx2_ASAP7_75t_L)
        ...six buffers of the repair's scan_en tree...
        833.0 max_delay, -63.4 library setup time, -82.7 slack (VIOLATED)

Two causes. The west edge of the strip holds the AHB, reset and scan pins, and between
y 6.8 and 42.6 um the rows there start at x 11.5 um, beside pair 0's halo, so the port
stage found no site near the pin for later ports: ``input_scan_en`` stood 11.6 um from
its pin, and the driver check on the placed layout failed for one output (``hrdata[7]:
driver output_hrdata_7 stands 11.82 um from its pin``). And the flow times ``scan_en``
into the fabric domain against the crossing bound of one compute period without clock
latency, while its input delay counts from the compute clock's mean arrival (344 ps), so
the scan enable tree had about 90 ps. Release 3.0 met the same path by 30.4 ps with a
port buffer that the repair had sized up to BUFx6f; the port stage's buffer is
dont_touch.
