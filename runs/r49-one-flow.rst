==========================================================
r49 to r64: one flow for both outlines, both laid out again
==========================================================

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

r51 to r53: the causes one by one
---------------------------------

* r51: the port stage places every port's buffer first and the registers afterwards. The
  scan enable path then met by 4.0 ps at global routing and the layout routed (setup
  +22.7 ps, hold +1.6 ps, flow), but ``output_hrdata_7`` still stood 11.82 um away.
* r52: r51 with the flow's bound on ``scan_en`` into the fabric domain counting both
  clocks' latency (``constraints/mds.sdc``, in the flow's mode only, since both sign-off
  modes hold ``scan_en`` constant and never time it). The path group of the bounds then
  read +445.1 ps behind the tree, and the layout routed (setup +5.8 ps, flow).
* r53: r51 with 24 port rows for the strip and the handshake inputs' hold cells on their
  branches, without r52's bound. ``hrdata[7]`` did not move, and the scan enable path
  missed by 37.8 ps at global routing. The placer of the port stage ranked rows by their
  height alone, and the macros cut each row into eight pieces, so the 12 (or 24) nearest
  "rows" were the pieces of two or three rows beside the macros, and the band rows under
  the pin were never searched.

r54: the layouts of commit 0426f9a
----------------------------------

Each row piece is now ranked by its own distance from the pin, with r52's bound and the
handshake rule (F7: ``cluster_valid``, ``muon_valid`` and ``candidate_ready`` keep a
BUFx2, their hold cells go on the branches that need them, and only the data bits take
an HB4xp67 as port buffer). Both layouts routed with 0 router violations and 0 checker
markers.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - strip, 3.0 layout (r48)
     - strip, r54
     - 2:1, 4.0 (r48)
     - 2:1, r54
   * - setup at 833 ps, clk
     - +38.1 ps
     - +38.7 ps
     - +38.0 ps
     - +19.4 ps
   * - hold at FF, clk
     - +0.7 ps
     - +1.0 ps
     - +0.7 ps
     - +0.6 ps
   * - hold cells
     - 263
     - 120
     - 132
     - 95
   * - cells, standard cell area
     - 24,498, 4,136.9 um²
     - 23,517, 4,095.6 um²
     - 23,765, 4,115.5 um²
     - 23,826, 4,107.1 um²
   * - signal wire (flow)
     - 212,980 um
     - 212,920 um
     - 192,114 um
     - 186,417 um

The strip's placed paths of the handshake ports, read first as F7 asks
(``reports/handshake_placed.txt``)::

    handshake candidate_ready     223.7 ps  to candidates.output_buffer.spare_gate.gate/ENA
    handshake cluster_valid       239.4 ps  to clusters.input_buffer.output_gate.gate/ENA
    handshake muon_valid           96.6 ps  to muons.ready_held$_SDFF_PP0_/D
    handshake candidate_valid     103.9 ps  from compute_reset_sync.rst_n_out$_DFF_PN0_/QN
    handshake cluster_ready       107.2 ps  from clusters.input_buffer.spare_valid$_SDFFE_PP0P_/QN
    handshake muon_ready          149.9 ps  from compute_reset_sync.rst_n_out$_DFF_PN0_/QN

The output driver check passed on the strip's placed and final layouts (118 of 118) and
on the 2:1's final layout. The strip's hold report (``make hold-report``): 45 hold cells
behind input ports' own buffers (target 55, 3.0 had 108), 56 on scan hops and 7 on
register paths (63, target 100, 3.0 had 111), 12 at macro inputs. Gated branches met
hold endpoints before repair up to 23.6 ps apart on scan hops (target 10). The mean
arrival of ``clk`` at SS was 257.0 ps over all 6,434 registers.

The strip's layout of r54 was signed off at 1.2 GHz (``signoff/mds_1200mhz.toml``,
with the frozen table against release 1.2 now holding M8 as well as M9, and the IR share
as a goal): SIGNOFF PASS, 29 checks, setup +47.4 ps, hold +0.96 ps, 33.762 mW, logic
22.542 nJ, the slice's own 62.305 nJ (goal 62.350), IR 3.507 mV (share 3.51 mV)::

    figures: ... power_mw=33.762 period_ns=0.833 setup_slack_ns=0.047401 hold_slack_ns=0.000961
             ... ir_drop_share_mv=3.507 logic_energy_nj=22.542 slice_energy_nj=62.305 cycles_per_event_of_2_2=259
    SIGNOFF PASS mds_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own insertion check (``make check-insertion``, written for F5) then read the strip's
``hclk`` at SS 10.69 ps later than release 3.1's at the port registers (107.75 against
97.06 ps), and ``clk`` within 0.45 ps. The rules of r55 to r58 followed.

r55: input capture registers at the mean (W2), five tries at the tree stage
---------------------------------------------------------------------------

Each try added a step to the tree stage after the macros' launch buffers and was timed
there, on placement parasitics, before any repair. Offsets are the capture branches' mean
arrival at SS against the mean of all registers of ``clk``. Tries A to C ran on the 2:1
layout of r49 (release 4.0's), D and E on the layouts of r54.

* A. A BUFx4 LVT at the output of each clock gate whose leaves arrive ahead of the mean,
  and in front of each capture register on the ungated tree that is ahead. Seven buffers
  moved the branches from -22.6 to 0 ps to -6.9 to +26.2 ps: a buffer adds 15 to 28 ps,
  far more than most offsets.
* B. No buffer: the clock pin of an early branch (the gate's, or the register's) moved to
  a net of the ungated tree within 30 um whose driver arrives later by the offset plus at
  most 6 ps. Ten registers moved and overshot to +12 to +22 ps (the new wire and load
  count too), and no clock gate found a net in reach.
* C. B, measured at the nearest load of each candidate net, within 12 um and 4 ps. No
  net qualified: the ungated tree has 58 nets, and its leaf nets arrive 130 ps after the
  nets that the gates hang on.
* D. A buffer sized down from BUFx2 to BUFx12f until the branch lands at most 10 ps after
  the mean, and taken out where none does. On the 2:1 layout four of eight branches moved
  (-22.2 to -10.9 ps to +3.6 to +9.6 ps). On the strip none did: its branches stood
  -6.8 to +4.5 ps, and the smallest delay that any size added was 16.9 ps.
* E (taken). D, with the buffer kept only where the capture registers land at or after
  the mean and within 10 ps of the registers that they drive, the rule of review row W2.
  On the 2:1 layout two branches moved (-22.2 and -17.5 ps to +3.6 and +5.2 ps, 5.0 and
  3.2 ps from the registers driven), five stayed ahead by up to 12.2 ps, and on the strip
  no buffer went in (five branches ahead by up to 6.8 ps, each within 7.3 ps of the
  registers that it drives).

The target stays open (``signoff/pending``), with the final figures of the hold report
below: a delay cell cannot move a branch by the few ps that most need, and moving clock
pins found no later net in reach.

r56 and r57: the strip's fabric clock
-------------------------------------

The strip's ``hclk`` tree had four buffers hanging straight on the pin (two BUFx3 leaf
buffers, a BUFx4 and a BUFx2), which the constraints' BUFx2 driving cell sees as one
weak load, where release 3.1's tree had a BUFx12f root and BUFx12f and BUFx4f below it.

* r56: every buffer of the fabric tree sized to BUFx12f LVT (a setting of the strip's
  level). The layout routed, but its ECO stage left one macro input with too little setup
  for a hold cell to the repair command, which with its margin of 0.5 ps padded every
  endpoint that met hold narrowly: ``RSZ-9495 448 endpoints meet hold too narrowly ...
  Inserted 329 hold buffers``, 448 hold cells in all. The hold procedure now gives the
  repair command a margin just under 0, so it mends misses alone.
* r57: r56 with that margin. 119 hold cells, setup +27.1 ps and hold +0.5 ps (flow), but
  ``hclk`` at SS read 117.78 ps, 20.7 ps later than 3.1's: the larger buffers loaded the
  pin further. At the tree stage, before repair, the four variants read (mean over the 90
  ``hclk`` registers, SS, placement parasitics): as built 115.0 ps, leaves at BUFx12f
  112.1, every buffer at BUFx12f 122.6, a BUFx12f root buffer on the pin with every buffer
  at BUFx12f 91.9. The last is the level's rule now.

r58: the layouts of commit 31485c9, and r59, a tighter tree
------------------------------------------------------------

Commit 31485c9 carried the capture rule of r55 (try E), the strip's fabric clock rule of
r57 and the repair margin. The strip routed with 123 hold cells (setup +24.5 ps, hold
+0.8 ps, flow), and ``make check-insertion`` read it within 1.3 ps of release 3.1 at both
corners (``clk`` 251.18 / 143.32 ps, ``hclk`` 96.18 / 55.40 ps at SS / FF). The 2:1
layout routed with 97 hold cells (setup +19.8 ps, hold +1.1 ps) and read within 6.5 ps of
release 4.0 (``hclk`` at SS 110.44 against 103.91 ps).

The hold report of r58 gave the branch figure on the strip as 23.6 ps on scan hops, gate
to gate. r59 built the strip's tree again with a skew target of 20 ps in place of 40, at
the tree stage alone (the hold report's tree step): the scan hops' gates stood 19.3 ps
apart, free to gated 23.1 ps, and the macro inputs' gates 4.0 ps. The target of 10 ps
stayed out of reach, and r60 showed how little energy margin the strip has, so the tree
kept its 40 ps.

r60: the energy goal and power recovery
---------------------------------------

The strip's layout of r58 passed every check at 1.2 GHz but the goals::

    FAIL  goals        5 of 6 items passed
            fail slice_energy_nj: 62.615 (at most 62.35)
    figures: ... cell_area_um2=4141.7 wire_length_um=2.1629e+05 power_mw=33.81 setup_slack_ns=0.046532 ...
    SIGNOFF FAIL mds_1200mhz (not signed off): 28 passed; failed: goals

r54's layout had read 62.305 nJ with 46 um² less cell area and 3,600 um less wire, so the
strip stands within the noise of one layout to the next of the goal. The flow had no step
that gives back slack it does not need: the repair behind the tree and at global routing
sizes cells up, and moves about 250 to a faster threshold, on paths that already meet.
The repair command's power recovery (``repair_timing -recover_power``), tried on the
routes of r58 (the leakage of SLVT cells is most of the logic's leakage at TT):

.. list-table::
   :header-rows: 1

   * - setup margin
     - cells changed
     - SLVT cells
     - worst setup slack (global routes)
   * - none (r58)
     - 0
     - 2,182
     - +24.9 ps
   * - 20 ps
     - 0
     - 2,182
     - +24.8 ps
   * - 10 ps
     - about 50
     - 2,133
     - +24.9 ps
   * - 5 ps
     - 2,076 (637 down, 1,129 to another threshold)
     - 1,544
     - +8.4 ps

The command adds its own allowance for the wires to come, so only the 5 ps margin gave it
room. The global route stage now runs it after setup repair and before the hold cells
(commit 081c9d4).

r61 to r63: the layouts of commit 081c9d4
-----------------------------------------

With power recovery the strip routed with 123 hold cells, setup +14.3 ps and hold
+1.3 ps (flow), 4,113.6 um² of cells, and the 2:1 layout (r62) with 94 hold cells, setup
+16.4 ps and hold +0.6 ps, 4,059.4 um². Neither passed sign-off at 1.2 GHz:

* r61, the strip: every check but the goals, ``slice_energy_nj: 62.388 (at most
  62.35)``, power 33.775 mW. Power recovery had cut 0.23 nJ, but the leakage it trades
  is small at sign-off's typical corner (1.079 to 1.063 mW). The power split
  (``make power-split``) put the fabric clock's tree at 0.034 mW: a BUFx12f root and
  nine BUFx12f buffers for 90 sinks at 400 MHz.
* r63, the 2:1 layout: every check but the crossings::

      fail reset/compute_reset_sync.rst_n_out: compute_reset_sync.rst_n_out to
      bridge.compute_reset_sync.first_stage: stage 1 of 2 (bridge.compute_reset_sync.first_stage)
      must feed one flip-flop of its own clock and nothing else, and feeds
      bridge.compute_reset_sync.q, scan_out[8]

  Scan stitching never ends a chain on a flop whose data cone, six cells deep, holds a
  flop of the other clock. Timing-driven placement had put three buffers and two
  inverters on the compute reset, which then stood six cells behind the fabric side's
  reset synchronizer, so chain 8 ended on its first stage. Its other figures passed:
  setup +21.8 ps, 33.623 mW, logic 21.853 nJ, the slice's own 61.417 nJ, IR 5.188 mV.

r64 to r66: the layouts of release 5.0
--------------------------------------

* r64, the strip (commit d1f0a6c): one BUFx12f root buffer on the fabric clock's pin,
  the tree builder's buffers kept. At the tree stage the root alone with BUFx3 below
  read 95.5 ps against 91.9 ps with BUFx12f throughout. The layout's first global route
  left one track of overflow after the incremental update (``global route: not ready for
  detailed routing: 1 tracks of overflow``), so the stage now routes every net again
  when that happens, which cleared it. 114 hold cells, setup +15.4 ps and hold +0.7 ps
  (flow), 4,071.8 um². Sign-off's power check alone read 33.734 mW at 1.2 GHz, 62.13 nJ
  of the slice's own.
* r65, the 2:1 layout (commit 9f77ee0): stitching counts gates, not buffers and
  inverters, in that cone. Chain 8 now ends on ``bridge.acknowledge_sync.q``, the second
  stage of a synchronizer, and the strip's layout came out bit for bit as before (DEF
  af29867b..., built once at 7 and once at 3 threads). The 2:1 layout differs from r62 in
  more than its last flop: the tree stage put three capture delay buffers in, and 334
  hold cells went in where r62 had 94, 172 of them at macro inputs and 82 behind input
  ports. Setup +27.5 ps, hold +0.8 ps (flow).
* r66: r65 with the strip's RVT launch buffer for the macros' registers, a tuning value
  of the level chosen from r65's 172 cells at macro inputs. It left 247 hold cells and a
  hold miss of 1.0 ps at FF in the flow's final report, and was not taken.

r67 to r71: record runs of release 5.0
--------------------------------------

The record runs signed off the layouts of commit 9f77ee0 (the strip's DEF af29867b...,
the 2:1's 7e45e5aa...) with ``--record``, one at a time: r67 the strip at 1.2 GHz, r68 the
2:1 layout at 1.2 GHz, r69 the strip at 1.0 GHz and r70 the 2:1 layout at 1.0 GHz. r71 is
sign-off's power check alone on the typical-occupancy workload of each (``make
power-typical``, ``make derivative-power-typical``).

.. list-table:: Record runs of release 5.0 (sign-off's figures)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - r67, strip, 1.2 GHz
     - r68, 2:1, 1.2 GHz
     - r69, strip, 1.0 GHz
     - r70, 2:1, 1.0 GHz
   * - setup, func / shift (ps)
     - +21.5 / +471.6
     - +28.6 / +544.7
     - +188.5 / +638.6
     - +195.6 / +711.7
   * - hold at FF / SS (ps)
     - +0.7 / +20.3
     - +0.8 / +13.0
     - +0.7 / +20.3
     - +0.8 / +13.0
   * - port skew (ps)
     - 18.0
     - 13.2
     - 18.0
     - 13.2
   * - power on the workload (mW)
     - 33.734
     - 33.755
     - 32.493
     - 32.508
   * - logic energy (nJ)
     - 22.368
     - 22.692
     - 22.158
     - 22.459
   * - slice's own energy (nJ)
     - 62.128
     - 62.262
     - 62.985
     - 63.095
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
     - 4,071.8
     - 4,095.6
     - 4,071.8
     - 4,095.6
   * - signal wire (um)
     - 212,757
     - 188,228
     - 212,757
     - 188,228
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The strip's layout was rebuilt once while r67 ran: the hold report's make target found
the stitch stage's script changed (commit 9f77ee0) and rebuilt every stage from stitching
in the checkout at 3 threads. It gave the same DEF (af29867b...) as the build at 7 threads
that r67 had started on, and r67 passed.

r72 is the own checks on both layouts of commit 9f77ee0, outside CI, run piecewise with
``scripts/run_checks.sh``: first the targets of ``make signoff-checks`` that need no
sign-off run, then the power split and IR share checks of each outline on r67 to r70.
``make signoff-checks`` was not run as one target. 38 of 39 passed at first. The 2:1
layout's hand-off check did fail on its bad input, a setup arc of ``cluster_valid`` 20 ps
longer at SS, but with a message that the target did not expect: on this layout the
changed rise table does not bind the port's slack, so the check found the fault against
the modes' own models (``views FAIL: SS arc cluster_valid clk setup_rising late
rise_constraint differs by 20.00 ps``) and not in the flat comparison. The target now takes
either message for that arc and no other failure, and passes on both outlines.

Left as they are
----------------

A reading of the change since commit ccc524c (``flow/trees.tcl``, ``flow/common.tcl``,
``flow/global_route.tcl``, ``flow/scan_stitch.tcl``, ``scripts/hold_classes.tcl``,
``scripts/check_insertion.py``, ``scripts/clock_insertion.tcl``,
``scripts/check_ir_share.py``, the Makefile's new rules) found two things that were not
mended, because the files are stage inputs of the signed-off layouts and any edit makes
both layouts build again and needs new record runs:

* The hold report's capture line (``scripts/hold_classes.tcl``) repeats the tree stage's
  search for capture registers, its clock arrival and its search for the registers they
  drive (``flow/trees.tcl``). Both should take them from procedures in
  ``flow/common.tcl``.
* The comment on ``repair_left_hold`` in ``flow/common.tcl`` names r55 for the 329
  padded hold cells, which were r56.
