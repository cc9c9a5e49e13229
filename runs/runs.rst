====
Runs
====

Every run that decided something, in order. Timing is at SS (setup, 5% OCV, the
specification's uncertainty) and FF (hold). Figures from the flow's own timer are
marked "flow"; the others are sign-off's. Paths that touch the register-file macros
rest on its typical-only view, derated by 10%, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 10 8 10 9 8 21

   * - run
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01
     - 2d57152
     - detailed placement, trial global route
     - +83.6 placed, +29.9 after global route (flow)
     - 0
     - not timed
     - 0 to 2 tracks
     - not run
     - core 244.9 x 47.3 um, 52.3%, 22,319 cells
   * - r02
     - before 8a16d37
     - detailed route, not closed
     - not read
     - not read
     - not read
     - 1 to 2 tracks
     - 1,386 unreachable pins, then 819
     - as r01
   * - r03
     - 8a16d37
     - GDS
     - +87.9 (flow)
     - 0
     - +11.7 (flow)
     - 0
     - 0
     - die 247.05 x 49.41 um, 57.1%, 26,402 cells
   * - r04
     - 6bc332b
     - whole sign-off
     - +94.0
     - 0
     - +10.0
     - 0
     - 0
     - die 12,207 um2, cells 4,297.5 um2
   * - r05
     - e602f2f
     - whole sign-off, PASS
     - +94.0
     - 0
     - +10.0
     - 0
     - 0
     - as r04
   * - r06
     - 7933bc4
     - GDS, sign-off's slack, clocks, power, ir and electrical groups
     - +58.9
     - 0
     - +1.9
     - 0
     - 0
     - die 12,207 um2, 23,639 cells, 4,124.5 um2, 560 hold cells
   * - r07
     - 2143a47
     - whole sign-off, PASS, at the new lock
     - +58.9
     - 0
     - +1.9
     - 0
     - 0
     - as r06
   * - r08
     - 300ba82
     - release 1.0: whole sign-off with the release bars, PASS, and the own checks
     - +58.9
     - 0
     - +1.9
     - 0
     - 0
     - as r06
   * - r09
     - 01fad26 to 28c3a05
     - clock tree and hold recovery: tries at the tree stage and to GDS, sign-off's timing,
       clock, power, IR and electrical groups on each kept layout
     - +52.1
     - 0
     - +2.6
     - 0
     - 0
     - die as r06, 23,423 cells, 258 hold cells
   * - r10
     - 28c3a05
     - whole sign-off with ``--record``, PASS
     - +52.1
     - 0
     - +2.6
     - 0
     - 0
     - as r09
   * - r11
     - 67275a0
     - release 1.1: whole sign-off with the release bars, PASS, and the own checks
     - +52.1
     - 0
     - +2.6
     - 0
     - 0
     - as r09
   * - r12
     - 95789fb to 4a8f06a
     - counter ECO of release 1.2 on the r11 layout: cone exchange, repair and routing
       tries, then sign-off of ``mds_eco`` without the function group, PASS but for
       goals and record
     - -195.2 (flow, first routed try) to +57.0
     - 0 at the end
     - +2.6
     - 0
     - 0
     - die as r06, 23,621 cells (399 added, 201 removed, 0 moved)
   * - r13
     - 4a8f06a
     - whole sign-off of ``mds_eco`` with ``--record``, PASS, and the own checks (18 of 18)
     - +57.0
     - 0
     - +2.6
     - 0
     - 0
     - as r12
   * - r14
     - d7389c4
     - release 1.2: the 1.1 layout and the ECO from a clean clone, whole sign-off of both
       with the release bars, PASS, and the own checks (18 of 18)
     - +57.0
     - 0
     - +2.6
     - 0
     - 0
     - as r12
   * - r15
     - cef32ba
     - first layout at 833 ps (release 1.2 folded in), placed +6.5 ps (flow); sign-off
       of the 1.2 GHz bin FAIL on the bench (macro model, bench period), every layout
       check passed
     - +29.7 at 833 ps
     - 0
     - +1.8
     - 0
     - 0
     - 4,125.1 um² cells, 23,819 cells
   * - r16
     - d548c30
     - pins from release 1.2, sign-off's extraction in the flow; sign-off of the 1.2 GHz
       bin FAIL on one hold path by 0.25 ps (and no record yet), frozen drop-in check
       passed
     - +53.1 at 833 ps
     - 0
     - -0.25
     - 0
     - 0
     - 4,169.9 um², 24,244 cells
   * - r17
     - 6bb17d1
     - hold mended to 2.5 ps in the ECO stage; record runs of both bins, SIGNOFF PASS at
       1.2 GHz (29 passed) and at 1.0 GHz (29 passed), own checks 16 of 16
     - +53.1 at 833 ps, +220.1 at 1,000 ps
     - 0
     - +1.5
     - 0
     - 0
     - 4,170.4 um², 24,251 cells
   * - r18
     - 054d9a6
     - release 2.0: the layout and release 1.2's from a clean clone, whole sign-off of both
       bins with the release bars, PASS (30 each), and the own checks (17 of 17)
     - +53.1 at 833 ps, +220.1 at 1,000 ps
     - 0
     - +1.5
     - 0
     - 0
     - as r17

   * - r19
     - 375de83
     - spare cells in the 2.0 flow, to GDS; sign-off's layout, logic and timing checks of
       the 1.2 GHz bin passed (10), whole sign-off stopped by hand
     - +66.8 at 833 ps
     - 0
     - +1.9
     - 0
     - 0
     - 4,177.5 um², 23,735 cells
   * - r20
     - 7e8917c
     - routed stages on sign-off's extraction, ECO hold margin 0.6 ps; whole sign-off of
       the 1.2 GHz bin PASS (30), IR drop 1.04%
     - +66.8 at 833 ps
     - 0
     - +0.37
     - 0
     - 0
     - 4,175.6 um², 23,715 cells
   * - r21
     - 1b64725 with the M5 pitch of 1c72ff4
     - the r17 netlist on M5 straps every 3.24 um, at four threads; sign-off power, ir,
       frozen, grid, drc, routing and slack passed, IR drop 0.48% and 0.50%
     - +36.5 at 833 ps
     - 0
     - +2.3
     - 0
     - 0
     - not read
   * - r22
     - 1c72ff4
     - release 2.1's layout; record runs of both bins, SIGNOFF PASS at 1.2 GHz (29) and at
       1.0 GHz (29)
     - +46.0 at 833 ps, +213.0 at 1,000 ps
     - 0
     - +0.8
     - 0
     - 0
     - 4,183.9 um², 24,086 cells (500 spares)
   * - r23
     - c9b5207
     - release 2.1: the layout and release 1.2's from a clean clone, whole sign-off of both
       bins with the release bars, PASS (30 each), digest matched, own checks 22 of 22
     - +46.0 at 833 ps, +213.0 at 1,000 ps
     - 0
     - +0.8
     - 0
     - 0
     - as r22
   * - r24
     - 71d2de8
     - release 2.2's change on the r22 layout: threshold paths read (+87.4 ps at 833 ps on
       bit 0), registered floor chosen, change script run three times, the third taken
       (20 spares, 47 nets routed again)
     - +46.1 at 833 ps (flow)
     - 0
     - +0.8 (flow)
     - 0
     - 0 (router)
     - as r22, no cell moved
   * - r25
     - 71d2de8 to 13e3ebc
     - the change judged without the bench: both configurations' layout groups pass
       (frozen 8 of 8, 0 cells added, removed, resized or moved, 51 nets rerouted), own
       equivalence and floorplan check mended (G3, G1), 2.2 views
     - +46.0 at 833 ps, +177.4 at 1,000 ps
     - 0
     - +0.8
     - 0
     - 0
     - as r22
   * - r26
     - 2be4040
     - release 2.2's record runs of both change configurations, SIGNOFF PASS at 1.2 GHz
       (29) and at 1.0 GHz (29); a first 1.2 GHz run (13e3ebc) failed power and ir on
       the workload's name
     - +46.0 at 833 ps, +177.4 at 1,000 ps
     - 0
     - +0.8
     - 0
     - 0
     - 4,183.9 um², 24,086 cells (20 spares taken), 0 added, removed, resized or moved
   * - r27
     - c8eefa5
     - release 2.2: the 2.1 layout from a clean clone, digest matched, the change, whole
       sign-off of both change configurations with the release bars, PASS (30 each), own
       checks 21 of 21
     - +46.0 at 833 ps, +177.4 at 1,000 ps
     - 0
     - +0.8
     - 0
     - 0
     - as r26
   * - r28
     - c8eefa5
     - the 3.0 baseline: sign-off's power check alone on release 2.2's layout at both
       bins, split by unit and cell class, macro openings at the need, typical-occupancy
       run 28.933 mW
     - as r27
     - 0
     - as r27
     - 0
     - 0
     - as r26
   * - r29
     - 68c8e56 and the DC gates barred
     - first whole sign-off of release 3.0's sources at 1.2 GHz: FAIL, hold -1.9 ps at two
       input registers, record against 2.2's figures; power 33.815 mW
     - +29.6 at 833 ps
     - 0
     - -1.9
     - 0
     - 0
     - 4,140.9 um², 24,264 cells
   * - r30
     - b8608bd, 54b1ddf
     - sign-off's slack and power checks on the ICGx1 layout (hold -0.65 ps at two input
       registers, 33.705 mW), then slack on the layout with the ECO's fast-corner hold
       list: 42 of 42
     - +38.1 at 833 ps (flow)
     - 0
     - +0.7
     - 0
     - 0
     - as r31
   * - r31
     - 3200458
     - release 3.0's record run at 1.2 GHz, SIGNOFF PASS (29), energy goals met (logic
       22.145 nJ, slice's own 61.952 nJ)
     - +54.2 at 833 ps
     - 0
     - +0.7
     - 0
     - 0
     - 4,136.9 um², 24,498 cells (500 spares)
   * - r32
     - 3200458
     - release 3.0's record run at 1.0 GHz, SIGNOFF PASS (29), logic 21.965 nJ and the slice's own 62.838 nJ (recorded)
     - +221.2 at 1,000 ps
     - 0
     - +0.7
     - 0
     - 0
     - as r31
   * - r33
     - b7cdfdf
     - release 3.0: the layout and release 1.2's from a clean clone, digest matched, whole
       sign-off of both bins with the release bars, PASS (30 each), own checks 26 of 27
       (the views' clock arcs against 2.2's fail, listed)
     - +54.2 at 833 ps, +221.2 at 1,000 ps
     - 0
     - +0.7
     - 0
     - 0
     - as r31
   * - r34
     - before c1d9067
     - release 3.1's change on the 3.0 layout with every new buffer and hold cell in SLVT:
       whole sign-off at 1.2 GHz, 29 checks pass, record not yet written; arc check
       fails ``cluster_ready`` by 0.8 ps and the 72 ``candidate_data`` bits
     - +54.2 at 833 ps
     - 0
     - +0.7
     - 0
     - 0
     - 24,572 cells, 74 added
   * - r35
     - a5c98ba
     - release 3.1's record run at 1.2 GHz, SIGNOFF PASS (29), logic 22.227 nJ and the
       slice's own 62.033 nJ (recorded)
     - +54.2 at 833 ps
     - 0
     - +0.7
     - 0
     - 0
     - 24,572 cells, 74 added, 1 resized
   * - r36
     - a5c98ba
     - release 3.1's record run at 1.0 GHz, SIGNOFF PASS (29), logic 22.047 nJ and the
       slice's own 62.920 nJ (recorded)
     - +221.2 at 1,000 ps
     - 0
     - +0.7
     - 0
     - 0
     - as r35
   * - r37
     - e577cea
     - release 3.1: the 3.0 layout and the change from a clean clone, digest matched,
       whole sign-off of both bins with the release bars, PASS (30 each), own checks 33
       of 34 (the arc check fails on ``candidate_data``, listed)
     - +54.2 at 833 ps, +221.2 at 1,000 ps
     - 0
     - +0.7
     - 0
     - 0
     - as r35
   * - r38
     - 7a87627
     - 2:1 outline, two floorplans to placement and the check's global route (row at
       mid-height, row moved north); the moved row taken
     - +42.3 placed, +16.6 after global route (flow), moved row; +43.0 and +19.9 at
       mid-height
     - 0
     - not timed
     - 0
     - not run
     - die 157.518 x 77.49 um, 51.2% at the start
   * - r39
     - b1bbef7
     - 2:1 layout, first sign-off at 1.2 GHz: every check but the record, which had no
       row yet
     - +50.3 at 833 ps
     - 0
     - +2.0
     - 0
     - 0
     - 4,125.8 um², 23,784 cells
   * - r40
     - b1bbef7
     - 2:1 layout, record run at 1.0 GHz, PASS (28); layout superseded by r45's
     - +217.3 at 1,000 ps
     - 0
     - +2.0
     - 0
     - 0
     - as r39
   * - r41
     - b1bbef7 and the try
     - 2:1 tree and hold try: hold cells sized by need, RVT input buffers; to final (flow)
     - +40.3 (flow)
     - 0
     - +0.7 (flow)
     - 0
     - 0
     - 4,166.4 um², 295 hold cells
   * - r42
     - b1bbef7 and the try
     - 2:1 try: stream inputs on an HB4xp67; stopped at global routing, hold -2.3 ps at
       SS (a first version on every input missed setup by 61 ps on ``scan_en``)
     - +19.3 after global route (flow)
     - 0
     - -2.3 at SS (flow)
     - 0
     - not run
     - 100 hold cells at the tree stage
   * - r43
     - 22777cc
     - 2:1 try: r42 with hold mended at SS too; routed, taken, its record run stopped
       after 8 minutes for r45
     - +29.9 (flow)
     - 0
     - +0.9 (flow)
     - 0
     - 0
     - 4,121.0 um², 170 hold cells
   * - r44
     - 22777cc and the try
     - 2:1 try: r43 with a tree skew target of 15 ps; not taken (branches no closer,
       clock power +0.09 mW by estimate)
     - +32.5 (flow)
     - 0
     - +0.6 (flow)
     - 0
     - 0
     - 4,101.8 um², 158 hold cells
   * - r45
     - 8017d4c
     - 2:1 try: r43 with an LVT buffer for the macro launch registers' later clock; taken
     - +38.0 (flow)
     - 0
     - +0.7 (flow)
     - 0
     - 0
     - 4,115.5 um², 132 hold cells
   * - r46
     - 8017d4c
     - 2:1 layout, record run at 1.2 GHz, SIGNOFF PASS (28)
     - +39.6 ps (func), +456.4 ps (shift) at 833 ps
     - 0
     - +0.6
     - 0
     - 0
     - 4,115.5 um², 23,765 cells
   * - r47
     - 8017d4c
     - 2:1 layout, record run at 1.0 GHz, SIGNOFF PASS (28)
     - +206.6 / +623.4 ps at 1,000 ps
     - 0
     - +0.6
     - 0
     - 0
     - as r46
   * - r48
     - 1eca543
     - release 4.0: the strip (3.0 layout and 3.1 change) and the 2:1 layout from a clean
       clone, bit for bit, whole sign-off of all four configurations with the release
       bars, PASS (30, 30, 29, 29), own checks 55 of 56 (the strip's arc check fails,
       listed)
     - +54.2 and +39.6 at 833 ps, +221.2 and +206.6 at 1,000 ps
     - 0
     - +0.7 and +0.6
     - 0
     - 0
     - as r35 and r46
   * - r49
     - d5a209b
     - the 2:1 layout on the moved flow, to the final database: release 4.0's DEF bit for
       bit (b258b659...)
     - +38.0 (flow)
     - 0
     - +0.7 (flow)
     - 0
     - 0
     - 4,115.5 um², as r46
   * - r50
     - d5a209b
     - the strip anew on the moved flow: stopped at global routing, scan_en into the
       fabric domain -82.7 ps, one output driver 11.82 um from its pin
     - -82.7 (bound, global route)
     - -5,143 (tree)
     - +1.1 (flow, tree)
     - 0
     - not routed
     - 4,091.9 um² at global route
   * - r51
     - work tree, rules of ccc524c in part
     - strip, final database; port buffers placed before registers
     - +22.7 (flow)
     - 0
     - +1.6 (flow)
     - 0
     - 0
     - 4,123.4 um²
   * - r52
     - work tree, rules of ccc524c in part
     - strip, final database; r51 with the flow's bound on scan_en
     - +5.8 (flow)
     - 0
     - +0.7 (flow)
     - 0
     - 0
     - 4,118.8 um²
   * - r53
     - work tree, rules of ccc524c in part
     - strip, stopped at global routing (scan_en bound -37.8 ps); rows ranked by height alone
     - -37.8 (bound)
     - -1,891.8
     - +0.5 (flow)
     - 0
     - not routed
     - -
   * - r54
     - ccc524c
     - both, final databases; strip signed off at 1.2 GHz, PASS (29)
     - +47.4 (strip)
     - 0
     - +0.96 (strip)
     - 0
     - 0
     - 4,095.6 um² (strip)
   * - r55
     - 31485c9
     - tree stage only: five tries at the input capture registers (W2)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r56
     - work tree before 31485c9
     - strip, final database; fabric tree at BUFx12f, 448 hold cells
     - +27.1 (flow)
     - 0
     - +4.7 (flow)
     - 0
     - 0
     - 4,096.5 um²
   * - r57
     - work tree before 31485c9
     - strip, final database; hclk 20.7 ps late
     - +27.1 (flow)
     - 0
     - +0.5 (flow)
     - 0
     - 0
     - 4,077.3 um²
   * - r58
     - 31485c9
     - both, final databases
     - +24.5 (strip, flow)
     - 0
     - +0.8 (flow)
     - 0
     - 0
     - 4,141.7 um² (strip)
   * - r59
     - 31485c9
     - tree stage only: skew target 20 ps on the strip
     - -
     - -
     - -
     - -
     - -
     - -
   * - r60
     - 31485c9
     - strip signed off at 1.2 GHz: FAIL, the slice's own energy 62.615 nJ; power recovery tried at global routing
     - +46.5
     - 0
     - +0.7
     - 0
     - 0
     - 4,141.7 um²
   * - r61
     - 081c9d4
     - strip signed off at 1.2 GHz: FAIL, the slice's own energy 62.388 nJ
     - +23.3
     - 0
     - +1.3
     - 0
     - 0
     - 4,113.6 um²
   * - r62
     - 081c9d4
     - 2:1, final database
     - +16.4 (flow)
     - 0
     - +0.6 (flow)
     - 0
     - 0
     - 4,059.4 um²
   * - r63
     - 081c9d4
     - 2:1 signed off at 1.2 GHz: FAIL, crossings (chain 8 ends on a synchronizer)
     - +21.8
     - 0
     - +0.6
     - 0
     - 0
     - 4,059.4 um²
   * - r64
     - d1f0a6c
     - strip, final database of release 5.0; power check alone 33.734 mW
     - +15.4 (flow)
     - 0
     - +0.7 (flow)
     - 0
     - 0
     - 4,071.8 um²
   * - r65
     - 9f77ee0
     - 2:1, final database of release 5.0
     - +27.5 (flow)
     - 0
     - +0.8 (flow)
     - 0
     - 0
     - 4,095.6 um²
   * - r66
     - work tree of 9f77ee0, not taken
     - 2:1 with an RVT launch buffer: final database, hold -1.0 ps (flow)
     - +19.7 (flow)
     - 0
     - -1.0 (flow)
     - 0
     - 0
     - 4,092.9 um²
   * - r67
     - 9f77ee0
     - strip signed off at 1.2 GHz, --record: SIGNOFF PASS (29)
     - +21.5
     - 0
     - +0.66
     - 0
     - 0
     - 4,071.8 um²
   * - r68
     - 9f77ee0
     - 2:1 signed off at 1.2 GHz, --record: SIGNOFF PASS (29)
     - +28.6
     - 0
     - +0.79
     - 0
     - 0
     - 4,095.6 um²
   * - r69
     - 9f77ee0
     - strip signed off at 1.0 GHz, --record: SIGNOFF PASS (29)
     - +177.1
     - 0
     - +0.66
     - 0
     - 0
     - 4,071.8 um²
   * - r70
     - 9f77ee0
     - 2:1 signed off at 1.0 GHz, --record: SIGNOFF PASS (29)
     - +195.6
     - 0
     - +0.79
     - 0
     - 0
     - 4,095.6 um²
   * - r71
     - 9f77ee0
     - typical-occupancy power at 1.2 GHz, power check alone: strip 28.03 mW, 2:1 28.146 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - r72
     - 9f77ee0
     - own checks of both layouts with their bad inputs, run piecewise: 47 pass after the
       hand-off target's fix (de54322), 1 failed before it
     - -
     - -
     - -
     - -
     - -
     - -
   * - r73
     - 46acf87
     - AHB slave mend tries on the synthesized netlist: first-stage mask fails crossings; clear of the record from the pin fails the bench's fabric reset test; registered reset copy passes sign-off on its 2:1 layout (1.2 GHz) and fails the fabric reset top's cut_write_cleared
     - -
     - -
     - -
     - -
     - -
     - -
   * - r74
     - 9715dfc
     - the mend on the synthesized netlist: crossings 11/11, bench 16/16, fabric reset top 24/24 (22/22 fail on 1376432); hresetn to hreadyout -983.8 ps under the pins' bound, +300.6 ps with its own
     - -
     - -
     - -
     - -
     - -
     - -
   * - r75
     - 9715dfc
     - both outlines laid out afresh from the floorplan: strip 367 hold cells, 2:1 266 (flow)
     - +5.4 strip, +13.5 2:1 (flow)
     - 0
     - +1.5, +0.6 (flow)
     - 0
     - 0
     - 4,124.3 um², 4,106.2 um²
   * - r76
     - 9715dfc
     - 2:1 at 1.2 GHz on r75: SIGNOFF PASS (29); the slice's own 60.639 nJ, IR 5.187 mV
     - +20.3
     - 0
     - +0.61
     - 0
     - 0
     - 4,106.2 um²
   * - r77
     - 9715dfc
     - strip at 1.2 GHz on r75: SIGNOFF FAIL, goals: the slice's own 63.077 nJ (at most 62.35), IR 3.51 mV (at most 3.51)
     - +17.1
     - 0
     - +1.48
     - 0
     - 0
     - 4,124.3 um²
   * - r78
     - 9715dfc
     - strip at 1.0 GHz on r75: SIGNOFF PASS (29)
     - +172.8
     - 0
     - +1.48
     - 0
     - 0
     - 4,124.3 um²
   * - r79
     - 9715dfc
     - 2:1 at 1.0 GHz on r75: SIGNOFF PASS (29)
     - +187.3
     - 0
     - +0.61
     - 0
     - 0
     - 4,106.2 um²
   * - r80
     - 9715dfc
     - strip with the tree's skew limit at 51 ps: 125 hold cells, power check alone 33.851 mW, the slice's own 62.877 nJ; not taken
     - +19.7 (flow)
     - 0
     - +0.8 (flow)
     - 0
     - 0
     - 4,103.5 um²
   * - r81
     - 9e9823f
     - the mended netlist as a change of the layouts of 9f77ee0, both outlines: 8 cells more each
     - +15.4 strip, +27.5 2:1 (flow)
     - 0
     - +0.7, +0.8 (flow)
     - 0
     - 0
     - 4,072.7 um², 4,096.5 um²
   * - r82
     - 9e9823f
     - strip at 1.2 GHz on r81: SIGNOFF FAIL, electrical: hready, hsel and htrans[1] meet new logic with no buffer
     - +20.3
     - 0
     - +0.66
     - 0
     - 0
     - 4,072.7 um²
   * - r83
     - 34f917a
     - the change again, with the change's loads on input port nets moved behind the port buffers, both outlines
     - +15.4 strip, +27.5 2:1 (flow)
     - 0
     - +0.7, +0.8 (flow)
     - 0
     - 0
     - 4,072.7 um², 4,096.5 um²
   * - r84
     - 34f917a
     - strip signed off at 1.2 GHz, --record: SIGNOFF PASS (29); the slice's own 62.132 nJ, IR 3.506 mV
     - +20.3
     - 0
     - +0.66
     - 0
     - 0
     - 4,072.7 um²
   * - r85
     - 34f917a
     - 2:1 signed off at 1.2 GHz, --record: SIGNOFF PASS (29); the slice's own 62.267 nJ, IR 5.189 mV
     - +28.6
     - 0
     - +0.79
     - 0
     - 0
     - 4,096.5 um²
   * - r86
     - 34f917a
     - strip signed off at 1.0 GHz, --record: SIGNOFF PASS (29)
     - +187.3
     - 0
     - +0.66
     - 0
     - 0
     - 4,072.7 um²
   * - r87
     - 34f917a
     - 2:1 signed off at 1.0 GHz, --record: SIGNOFF PASS (29)
     - +195.6
     - 0
     - +0.79
     - 0
     - 0
     - 4,096.5 um²
   * - r88
     - 34f917a
     - own checks in the working tree on the changed layouts: digest, spares, output drivers, SLVT, clock arrival and IR share of both outlines pass; CI 24 of 24 (4f9a09c)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r89
     - 34f917a
     - typical-occupancy power at 1.2 GHz, power check alone: strip 28.03 mW, 2:1 28.146 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - r90
     - 4f9a09c
     - release run from a clean clone: base, 1.2, 4.0 and both changed layouts bit for bit; SIGNOFF PASS with the release bars for all four configurations (30 each); own checks 59 of 59; 2,954 s
     - +20.3 (1.2 GHz strip)
     - 0
     - +0.66
     - 0
     - 0
     - 4,072.7 um², 4,096.5 um²
   * - r91
     - 5cbc482
     - the record cleared by hresetn, as a change of the layouts of 9f77ee0 on both outlines; the record leaves the hclk chain (85 flops)
     - +15.4 strip, +27.5 2:1 (flow)
     - 0
     - +0.7, +0.8 (flow)
     - 0
     - 0
     - 4,072.2 um², 4,095.8 um²
   * - r92
     - 5cbc482
     - strip signed off at 1.2 GHz, --record: SIGNOFF PASS (29); the slice's own 62.127 nJ, IR 3.506 mV
     - +21.5
     - 0
     - +0.66
     - 0
     - 0
     - 4,072.2 um²
   * - r93
     - 5cbc482
     - 2:1 signed off at 1.2 GHz, --record: SIGNOFF PASS (29); the slice's own 62.262 nJ, IR 5.189 mV
     - +28.6
     - 0
     - +0.79
     - 0
     - 0
     - 4,095.8 um²
   * - r94
     - 5cbc482
     - strip signed off at 1.0 GHz, --record: SIGNOFF PASS (29)
     - +188.5
     - 0
     - +0.66
     - 0
     - 0
     - 4,072.2 um²
   * - r95
     - 5cbc482
     - 2:1 signed off at 1.0 GHz, --record: SIGNOFF PASS (29)
     - +195.6
     - 0
     - +0.79
     - 0
     - 0
     - 4,095.8 um²
   * - r96
     - 5cbc482
     - own checks in the working tree on the layouts of r91, digests written from them: 59 of 59
     - -
     - -
     - -
     - -
     - -
     - -
   * - r97
     - 5cbc482
     - hand-off views and port arcs of both outlines
     - -
     - -
     - -
     - -
     - -
     - -
   * - r98
     - 5cbc482
     - typical-occupancy power at 1.2 GHz, power check alone: strip 28.029 mW, 2:1 28.146 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - r99
     - d250384
     - release bars from a clean clone: base, 1.2, 4.0 and both changed layouts bit for bit; SIGNOFF PASS with the release bars for all four configurations (30 each); own checks 59 of 59; 3,538 s
     - +21.5 (1.2 GHz strip)
     - 0
     - +0.66
     - 0
     - 0
     - 4,072.2 um², 4,095.8 um²

Records: ``r01-placement.rst``, ``r02-first-route.rst``, ``r03-routed.rst``,
``r04-signoff.rst``, ``r05-signoff.rst``, ``r06-hold.rst``, ``r07-signoff.rst``,
``r08-release.rst``, ``r09-tree.rst`` (with r10), ``r11-release.rst``, ``r12-eco.rst``
(with r13), ``r14-release.rst``, ``r15-speed-grade.rst``, ``r16-dropin.rst`` (with r17), ``r18-release.rst``,
``r19-spares.rst`` (with r20 and r22), ``r21-ir-drop.rst``, ``r23-release.rst``,
``r24-zero-residual.rst`` (with r25 and r26), ``r27-release.rst``, ``r28-power-baseline.rst``,
``r29-power-recovery.rst`` (with r30 to r32), ``r33-release.rst``,
``r34-output-drivers.rst`` (with r35 and r36, and the tables ``r34-drivers-3.0.txt``,
``r35-drivers-3.1.txt`` and ``r35-output-drivers.txt``), ``r37-release.rst``,
``r38-2to1-floorplan.rst`` (with the pictures ``r38-middle.png`` and ``r38-north.png``),
``r39-2to1-layout.rst`` (r39 to r47, with the pictures ``r46-2to1-units.png`` and
``r46-2to1-final.png``), ``r48-release.rst``, ``r49-one-flow.rst`` (r49 to r72, with the pictures
``r64-strip-units.png``, ``r64-strip-final.png``, ``r65-2to1-units.png`` and
``r65-2to1-final.png``), ``r73-fabric-reset.rst`` (r73 to r90, with the pictures ``r83-strip-final.png`` and
``r83-2to1-final.png``), ``r91-power-on-reset.rst`` (r91 to r99, with the pictures
``r91-strip-final.png`` and ``r91-2to1-final.png``).
The RTL freeze and the outline it fixes are in ``freeze.rst``. ``signoff.csv`` holds the
figures that sign-off's record check compares against, written by the record runs on
main's layouts after release 5.0: ``mds_1200mhz`` by r92, ``mds_2to1_1200mhz`` by r93,
``mds`` by r94 and ``mds_2to1`` by r95. The rows of release 3.1's change configurations left with them.
