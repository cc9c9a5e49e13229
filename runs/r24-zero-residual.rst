===================================================
r24 to r26: the zero-residual change in metal (2.2)
===================================================

Release 2.2 drops every residual of 0 at the readout, whatever the threshold, and makes
the change in metal on the routed layout of release 2.1. All runs here start from the
2.1 layout rebuilt at commit c9b5207's flow (the r22 layout, DEF md5 280caa7c...), whose
base layers matched ``flow/base_layers.digest`` (178,675 instances) before every run of
the change script.

r24: the threshold's paths, and the form of the floor
-----------------------------------------------------

The plan floors the threshold where it enters the readout, with a 15-input zero detector
and an OR in front of bit 0 (about 17 cells in six levels, 200 to 250 ps at SS). We read
the setup slack at SS of every path from the threshold register into the readout on the
2.1 layout, with sign-off's extraction, at both bins (``make threshold-slack``,
``scripts/threshold_slack.tcl``, commit 71d2de8):

.. list-table:: Worst path from each threshold bit, mode func at SS (2.1 layout)
   :header-rows: 1
   :widths: 40 30 30

   * - start
     - 1.2 GHz (833 ps)
     - 1.0 GHz
   * - ``threshold[7]``, the worst bit
     - +84.4 ps
     - +251.4 ps
   * - ``threshold[0]``
     - +87.4 ps
     - +254.4 ps
   * - ``threshold[15]``, the best bit
     - +219.6 ps
     - +386.6 ps

Every one of these paths ends at the enable of the readout's emit clock gate or at an
emit mask flop. Bit 0 enters the comparators at their first level, so the whole carry
chain lies behind it (the 1.2 GHz report, excerpt)::

    359.7 ^ registers.threshold[7]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
    458.9 v _22465_/Y (AO32x1_ASAP7_75t_L)
    ...
    773.2 v _22522_/Y (AO32x1_ASAP7_75t_SL)
    791.9 ^ candidates.emit_gate.gate/ENA (ICGx5p33DC_ASAP7_75t_R)
    876.3   data required time (113.5 ps library setup of the gate)
     84.4   slack (MET)

The combinational floor would have put its 200 to 250 ps in front of bit 0's 87.4 ps at
1.2 GHz, a miss of about 110 to 160 ps, so the change takes the registered form of the
plan (review row Z1): a spare ``clk`` flop holds bit 0 of the floored threshold, its next
value is 1 in compute reset, the floor of the write data on a threshold write and its own
value otherwise. The zero detector then sits on the write data, whose path to the flop
has the whole cycle.

The change script, ``flow/zero_residual.tcl``, ran three times on this layout:

* The first stopped at the first rewire (``ODB-0372 Attempt to disconnect iterm
  spare_config_regs_0_nor2a/A of dont_touch net spare_config_regs_0_low``). The tie nets
  are ``dont_touch`` like the spares, so the script now clears it on a spare tie net
  that it disconnects.
* The second routed clean but took four gates of the ``bank_port_0`` channel group,
  which the reserve keeps for fixes at the macro inputs (review row P2). The script now
  leaves the channel groups out.
* The third is the change of release 2.2 (commit 71d2de8). The script's later edits
  (comments, a named distance, and at 1ff594e one helper for the mean point) gave the
  same DEF and netlist each time it ran again.

.. list-table:: The change's gates and the spares they took (x, y of the cell's origin in um)
   :header-rows: 1
   :widths: 30 30 26 7 7

   * - function (new net ``zero_residual_...``)
     - spare
     - cell
     - x
     - y
   * - ``zero_1_2``, write data bits 1 and 2 both 0
     - ``spare_config_regs_0_nor2a``
     - NOR2x1
     - 39.204
     - 5.940
   * - ``zero_3_4``
     - ``spare_ahb_bridge_0_nor2b``
     - NOR2x1
     - 11.124
     - 3.510
   * - ``zero_5_6``
     - ``spare_ahb_bridge_0_nor2a``
     - NOR2x1
     - 10.800
     - 3.510
   * - ``zero_7_8``
     - ``spare_ahb_bridge_1_nor2b``
     - NOR2x1
     - 9.450
     - 6.210
   * - ``zero_9_10``
     - ``spare_config_regs_0_nor2b``
     - NOR2x1
     - 39.528
     - 5.940
   * - ``zero_11_12``
     - ``spare_ahb_bridge_1_nor2a``
     - NOR2x1
     - 9.126
     - 6.210
   * - ``zero_13_14``
     - ``spare_config_regs_1_nor2a``
     - NOR2x1
     - 42.498
     - 22.950
   * - ``nonzero_1_4``
     - ``spare_config_regs_0_nand2a``
     - NAND2x1
     - 38.556
     - 5.940
   * - ``nonzero_5_8``
     - ``spare_ahb_bridge_0_nand2a``
     - NAND2x1
     - 10.152
     - 3.510
   * - ``nonzero_9_12``
     - ``spare_config_regs_0_nand2b``
     - NAND2x1
     - 38.880
     - 5.940
   * - ``nonzero_13_15`` (with bit 15's inverted output)
     - ``spare_config_regs_1_nand2a``
     - NAND2x1
     - 41.850
     - 22.950
   * - ``zero_1_8``
     - ``spare_config_regs_1_nor2b``
     - NOR2x1
     - 42.822
     - 22.950
   * - ``zero_9_15``
     - ``spare_config_regs_2_nor2a``
     - NOR2x1
     - 41.418
     - 40.230
   * - ``nonzero_1_15``
     - ``spare_config_regs_1_nand2b``
     - NAND2x1
     - 42.174
     - 22.950
   * - ``floor``, bit 0 or bits 15 to 1 all 0
     - ``spare_ahb_bridge_1_nand2b``
     - NAND2x1
     - 8.802
     - 6.210
   * - ``held``, the flop's own value
     - ``spare_config_regs_0_invb``
     - INVx1
     - 40.014
     - 5.940
   * - ``next``, write enable and floor, or hold enable and held value
     - ``spare_config_regs_0_ao22``
     - AO22x1
     - 40.176
     - 5.940
   * - ``next_n``, with the reset
     - ``spare_config_regs_2_nor2b``
     - NOR2x1
     - 41.742
     - 40.230
   * - ``threshold_floor_d``
     - ``spare_config_regs_2_inva``
     - INVx1
     - 42.066
     - 40.230
   * - ``threshold_floor``, the register
     - ``spare_config_regs_0_flop``
     - SDFHx1
     - 41.742
     - 5.940

The write data flops sit at x 14 to 21 um on the south edge and the threshold flops at
x 46 to 57 um, so the nearest gates came from the two west-end groups and from the
three ``config_regs`` groups, which stand over the whole height of the core at
x 35 to 45 um. The readout's inverter behind bit 0 (``_22353_``, at 71.1, 6.2 um) now
takes the spare flop's output. The flop joined chain 1 in front of
``registers.gen_table[14].entry[3]``, which made that chain 800 flops long and its
output true (it was 799 and inverted). The script destroyed and routed again 47 nets:
the 20 new ones, the five groups' tie nets, and the nets that gained a load (the write
data, the enables, the reset, the scan hop) or lost one (threshold bit 0). The router
left no violation and ``check_antennas`` found none, so no layer jump was needed. No
instance changed its master, location or orientation.

.. list-table:: The threshold's paths and the whole slice, before and after (flow's timer on the sign-off extraction)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 2.1, 1.2 GHz
     - 2.2, 1.2 GHz
     - 2.1, 1.0 GHz
     - 2.2, 1.0 GHz
   * - readout's bit 0, from ``threshold[0]`` (2.1) or the spare flop (2.2)
     - +87.4 ps
     - +73.7 ps
     - +254.4 ps
     - +240.7 ps
   * - worst threshold path
     - +84.4 ps
     - +73.7 ps
     - +251.4 ps
     - +240.7 ps
   * - the spare flop's D, at SS / hold at FF
     -
     - +157.7 / +84.8 ps
     -
     -
   * - scan hops into and out of the flop, hold at FF
     -
     - +13.5, +28.6 ps
     -
     -
   * - setup on ``clk`` / hold, whole slice
     - +46.1 / +0.8 ps
     - +46.1 / +0.8 ps
     -
     -

The spare flop lies about 11 um further from the readout's inverter than ``threshold[0]``,
which cost 13.7 ps on bit 0's path. Bit 0 is now the worst threshold path, still 27.6 ps
above the slice's worst at 1.2 GHz.

r25: the change judged, before the record runs
----------------------------------------------

Sign-off of both change configurations without the function groups (commit 71d2de8
layout, the bench patch not yet written): every check passed, and ``goals`` failed only
for the missing bench figure. The frozen table held (8 of 8 items), with 0 cells added,
removed, resized or moved and ``nets_rerouted = 51`` (sign-off counts four more than the
script, among them nets that the router moved to make way). Setup +46.0 ps at 1.2 GHz
and +177.4 ps at 1.0 GHz (r22: +178.1 ps), hold +0.8 ps, DRC 0, LVS 7 of 7, equiv and
rtl 6 of 6 each, crossings 8 of 8. The 0.7 ps at 1.0 GHz are on the reset pin's bounded
path to its synchronizer, whose cells the change did not touch. The router moved the
wire of one net of its buffer chain (``rebuffer1``'s output, 3.48 to 3.63 fF) to make
way for the new wires, one of the four nets beyond the script's 47 that sign-off counts
as rerouted::

    PASS  frozen       8 of 8 items passed, 132 s
    PASS  slack        42 of 42 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 192 s
    note: nets_rerouted = 51, with no bound
    SIGNOFF FAIL mds_zero_residual_1200mhz (not signed off): 22 passed; failed: goals;
    not applicable: antenna, rebuilt, levels; not run: bench, coverage, mutants, gatesim,
    power, ir, faults, record

The own checks on the changed layout first showed two faults of the checks themselves,
since mended (review rows G1 and G3): the floorplan check stopped its walk of chain 1 at
the spare flop after 75 flops, because it took every spare flop as off the chains, and
the own equivalence check ended without an answer (exit 2) with the 2.1 synthesis's
hints. With the list of spares taken and with the patched copy's synthesis hints both
pass. The 2.2 views (``make handoff``) passed their checks: the abstract, the four SDC
files, and the three timing views within 2 ps of the flat slice at 548 port checks each,
with each mode's model inside the view (func within 0.00 ps, shift within 0.80 ps at SS).

The west end of the changed layout, with the spares taken (bright) and the new nets
(yellow), is ``runs/r24-zero-residual.png`` (``make eco-picture``).

r26: record runs of both change configurations
----------------------------------------------

The first record run of the 1.2 GHz configuration (commit 13e3ebc) failed ``power`` and
``ir``: the shared ``[power] workload = "test=workload"`` named no run of the patched
copy, whose runs carry the copy's cases folder and are named ``test=workload,cases=cases``::

    ERROR power        0 of 1 items passed, 128 s
            error run: power.workload is plusargs, or one of the bench's runs:
            test=workload,cases=cases, test=forwarding,cases=cases, ...
    SIGNOFF FAIL mds_zero_residual_1200mhz (not signed off): 27 passed; failed: power, ir

Each configuration now names its workload in its own file (commit 0acdad2), and the
record runs at commit 2be4040 passed, first the 1.2 GHz configuration, then the 1.0 GHz
one, both with ``--record`` (``runs/signoff.csv``)::

    SIGNOFF PASS mds_zero_residual_1200mhz: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS mds_zero_residual: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

.. list-table:: Release 2.1 (r22) against release 2.2 (r26)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 2.1, 1.0 GHz
     - 2.1, 1.2 GHz
     - 2.2, 1.0 GHz
     - 2.2, 1.2 GHz
   * - setup at SS, func / shift
     - +178.1 / +178.1 ps
     - +46.0 / +178.1 ps
     - +177.4 / +177.4 ps
     - +46.0 / +177.4 ps
   * - hold at FF / SS
     - +0.8 / +13.3 ps
     - +0.8 / +13.3 ps
     - +0.8 / +13.2 ps
     - +0.8 / +13.2 ps
   * - port skew, clock skew
     - 15.5, 71.4 ps
     - 15.5, 71.4 ps
     - 15.5, 71.4 ps
     - 15.5, 71.4 ps
   * - cells added, removed, resized, moved; nets rerouted
     -
     -
     - 0, 0, 0, 0; 51
     - 0, 0, 0, 0; 51
   * - bench, gatesim
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - cycles per event
     - 260
     - 259
     - 260
     - 259
   * - coverage, lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - mutants, all and control
     - 90%, 95%
     - 90%, 100%
     - 90%, 95%
     - 90%, 100%
   * - power, of which the clock network (estimates)
     - 33.439, 1.657 mW
     - 34.854, 1.966 mW
     - 33.439, 1.657 mW
     - 34.854, 1.966 mW
   * - static IR drop (estimate)
     - 0.49%
     - 0.50%
     - 0.49%
     - 0.50%

The survivors are those of release 2.1 (11, 19 and 29, and 95 in the 1.0 GHz control
draw), each explained in the README. None lies in the new logic, which no mutant of
the draw reached; the planted faults of ``make eco-bench-fail`` and the bench's own
probes of the floor (reset to 0, loaded from bit 0 alone or the zero test alone, on any
write, or with bits [7:1] only in the zero test) cover it, and each failed as it must.
Power and IR read as in 2.1 to the reported digits, as 20 small gates that switch only on
threshold writes should leave them.

The own checks on the changed layout (``make eco-checks``, commit 13e3ebc, on this
layout) passed 21 of 21: the equivalence of the changed netlist with the patched RTL,
the floorplan check with the spares taken, the scan flush of the nine chains, SLVT 8.4%,
latency 17 and 18 cycles, four-state runs of the RTL and the netlist, the random starts,
the hand-off views and their bad inputs, the extra runs, the 22 planted faults of 2.1 on
the patched copy, the long counter run, the inside checks, the spare check and its bad
input, the threshold path slack, the three faults of the change and the digest check's
bad input.
