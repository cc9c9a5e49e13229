==============================================
r16: the drop-in layout, signed off at 1.2 GHz
==============================================

Commits ea399d3 (pins from release 1.2's table, routed timing on sign-off's extraction)
and d548c30 (the macro model's times, the bench at 834 ps), 8 threads, then
``signoff run signoff/mds_1200mhz.toml``. This run showed that the layout drops into
release 1.2's slots and meets every check at 1.2 GHz but one hold path by 0.25 ps.

Layout
------

The floorplan placed all 315 port pins from ``flow/pin_table.txt``, which
``scripts/pin_table.py`` wrote from release 1.2's final DEF (rebuilt from commit
d7389c4 with r14's md5 by ``make release-1.2``). With the pins fixed before placement
the placed slack rose from +6.5 to +35.6 ps, since the pins now stand where the
cluster writer and propagator of release 1.2 had pulled them, over the middle gap. The
tree and its repair cost 1,401 cells, global routing had no overflow, and detailed
routing ended with no violation. The ECO stage read the routed layout on parasitics
extracted with the kit's via resistances and added 10 hold cells to reach 1.5 ps.

Sign-off at 1.2 GHz
-------------------

::

  PASS  frozen       5 of 5 items passed
  FAIL  slack        40 of 42 items passed
          fail hold/func/FF: -0.000252 ns (at least 0), nearest.capture[2].data[9]$_DFF_P_/QN
          to bank[1].port.write_high[51]$_DFF_P_/SI; 1 of 13931 endpoints miss
  PASS  bench        16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for mds_1200mhz: run once with --record
  SIGNOFF FAIL mds_1200mhz (not signed off): 28 passed; failed: slack, record

The frozen check against release 1.2's layout kept ports, pin shapes, pin order,
outline and the M9 layer, so the slice is a drop-in. ``make check-dropin-fail`` moved
the M9 straps of a copy 1 um east, and the same check failed on it::

  fail layer/M9: 2 changes: VDD (wire 1600 new at 7.28 1.071), VSS (wire 1600 new at 4.08 1.071)

The bench ran at 0.834 ns and the power workload with it, so the S1 fault of the plan's
review is closed for this bin.

Hold difference
---------------

The flow had read the failing scan hop at +1.5 ps. Sign-off times its early path with
wire capacitances 5% below those of the late path (at the clock port 3.74 fF against
3.93 fF in its report), and a single extraction gives one value for both, so the flow
read this hop 1.75 ps better. The ECO stage now mends hold to 2.5 ps. The rebuilt layout
(commit 6bb17d1) added 17 hold cells in place of 10, and ``--only slack,clocks`` read
+1.5 ps of hold at FF and +53.1 ps of setup at SS on it, so the difference that remains
on the worst path is 1.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r15
     - r16
   * - placed WNS (flow)
     - +6.5 ps
     - +35.6 ps
   * - setup func SS, shift SS
     - +29.7, +388.4 ps
     - +53.1, +273.4 ps
   * - hold FF
     - +1.8 ps
     - -0.25 ps, then +1.5 ps with the 2.5 ps mend
   * - port skew, clock skew
     - 23.5, 81.5 ps
     - 18.6, 69.8 ps
   * - power, clock network, IR drop (estimates)
     - not run
     - 34.665 mW, 1.839 mW, 1.03%
   * - cells placed, cell area
     - 23,819, 4,125.1 um²
     - 24,244, 4,169.9 um²
   * - cycles per event
     - not run
     - 259

r17: record runs of both bins
-----------------------------

Commit 6bb17d1, the layout above rebuilt with the 2.5 ps mend, then ``signoff run
signoff/mds_1200mhz.toml --record`` and ``signoff run signoff/mds.toml --record``, which
wrote ``runs/signoff.csv`` (the rows of ``mds`` from run r10 and of ``mds_eco`` from run
r13 gave way), then ``make signoff-checks`` and ``make hold-report``::

  SIGNOFF PASS mds_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: bench_cycles_per_event=259 ... power_mw=34.665 period_ns=0.833
  setup_slack_ns=0.053136 hold_slack_ns=0.001485
  SIGNOFF PASS mds: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: bench_cycles_per_event=260 ... power_mw=33.28 period_ns=1
  setup_slack_ns=0.22014 hold_slack_ns=0.001485
  16 passed, 0 failed

Both bins read the same hold (+1.5 ps at FF), port skew (18.6 ps) and frozen check
(5 of 5), since the period moves neither. Mutants read 90% in both and the control draw
100% at 1.2 GHz and 95% at 1.0 GHz, where the proof of mutant 95 (``~r0_valid``
stuck at 1 in the readout, numbered 96 in earlier runs) ran out of time as in r07, r08
and r11. The own checks flushed all nine chains on the final netlist, read SLVT
at 7.7% (1,878 of 24,251 cells), muon to write-back at 17 cycles (18 at four units),
and moved the M9 straps of a copy to see the drop-in check fail.

The hold report measured the two recovery targets of release 1.1 on the new tree.
Scan shift and register-to-register hold cells number 81 (27 and 54), under the target
of 100, so that row left ``signoff/pending``. Hops between gated branches that were
short before repair read 14.3 ps at macro inputs and 17.4 ps in scan chains against
10 ps, so that row stays with the new figures.

Utilization of the core (cells and macros over 11,571 um²) went from 52.1% at the
floorplan to 53.4% after placement, 55.5% after the tree and its repair and 56.0% at
the end, inside the floorplan check's bound. The layout holds 630 cells more than
release 1.2's (24,251 against 23,621): 223 more buffers and 169 more inverters from
the repair at 833 ps, and 312 more HB delay cells (669 against 357).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r14 (1.2, 1.0 GHz)
     - r17, 1.0 GHz bin
     - r17, 1.2 GHz bin
   * - setup func SS, shift SS
     - +57.0, +121.4 ps
     - +220.1, +273.4 ps
     - +53.1, +273.4 ps
   * - hold FF
     - +2.6 ps
     - +1.5 ps
     - +1.5 ps
   * - power, clock network (estimates)
     - 33.378, 1.580 mW
     - 33.280, 1.552 mW
     - 34.665, 1.839 mW
   * - IR drop (estimate)
     - 0.49%
     - 0.86%
     - 1.03%
   * - cells placed, SLVT share
     - 23,621, 3.5%
     - 24,251, 7.7%
     - 24,251, 7.7%
   * - hold cells, of them scan and register to register
     - 258, 106
     - 233, 81
     - 233, 81
