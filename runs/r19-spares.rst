==================================================
r19, r20 and r22: the spare reserve of release 2.1
==================================================

Release 2.1 adds 39 groups of spare cells (500 cells) to the layout of release 2.0 and
keeps its function, pins, outline and M9 straps. Three layouts decided it: r19 with the
spares alone, r20 with the routed stages timed on sign-off's extraction, and r22 with
the M5 grid of run r21 (``r21-ir-drop.rst``), which is release 2.1's layout and carries
the record runs of both bins.

r19: spares on the 2.0 flow (commit 375de83)
---------------------------------------------

``flow/spares.tcl`` places the groups after the repair at placement, among each unit's
registers, and the flow ran through to GDS at 8 threads. The spare check passed on the
placed and the final layout, and failed as it must on a copy with group 1 of the search
removed and on one with an input of ``spare_search_1_nand2a`` untied::

  spares: 500 cells in 39 groups (search 7, cluster_writer 6, readout 4, muon_propagator 4,
  config_regs 4, energy_update 2, event_control 2, ahb_bridge 2, bank_port_0 2, ...), 39 spare flops: pass
  group_removed.def: spares FAIL: search: 6 groups, the specification gives 7
  input_untied.def: spares FAIL: spare_search_1_nand2a/A: not tied to its group's tie cell (open)

The floorplan check counted 6,480 of 6,480 scan flops on the nine chains, with the 39
spare flops left out, and the scan shift flushed all nine chains. Sign-off's size,
structure, frozen, placement, equiv, electrical, slack, rtl, crossings and clocks
checks passed at 1.2 GHz, with setup +66.8 ps and hold +1.9 ps. The structure check
took the spares' open outputs and tied inputs without a listing, and equiv and rtl took
the spare flops, which have no fanout. A whole sign-off of this layout was started and
stopped by hand: the constraints of commit 581e164 were checked out under it, so its sdc,
exceptions, clocks and constrained checks read a file that its configuration did not
match. Those errors are not the layout's.

r20: routed stages on sign-off's extraction (commit 7e8917c)
-------------------------------------------------------------

Release 2.0's flow mended hold to 2.5 ps, because sign-off read the worst hold path about
1 ps lower. The records of 2.0 gave the reason as a 5% lower wire capacitance on early
paths. That was wrong. Sign-off's SS, FF and TT parasitics are one file, and the 5% came
from two readings of one pin's Liberty capacitance range. The difference came from the
router's own extraction, which gave 9% more capacitance in all but less on some nets,
such as 2.61 fF against 2.95 fF on the ``clk`` port's net. The routed stages now extract
their saved DEF with OpenROAD as sign-off does (``flow/extract.tcl``), and the SPEF equals
sign-off's but for its header. On release 2.0's layout (``make hold-correlation``) the
20 worst hold endpoints at FF read as follows, in ps.

.. list-table:: Hold at FF on the r17 layout, mode func
   :header-rows: 1
   :widths: 52 12 12 12

   * - endpoint
     - sign-off
     - flow before
     - flow after
   * - ``bank[0].port.slot[0].macro.macro/ren_in``
     - 1.49
     - 3.22
     - 1.48
   * - ``bank[0].port.slot[1].macro.macro/wdata_in[23]``
     - 1.57
     - 2.58
     - 1.52
   * - ``nearest.one_cycle.unit[6].scorer.qualified/SI``
     - 1.59
     - 2.50
     - 1.58
   * - ``bank[0].port.slot[0].macro.macro/wdata_in[1]``
     - 1.87
     - 3.07
     - 1.87
   * - ``muons.muon_pointer[0]/SI``
     - 2.54
     - 2.69
     - 2.57
   * - ``registers.gen_table[27].entry[16]/SI``
     - 2.61
     - 3.53
     - 2.65
   * - ``bridge.request_wdata[25]/D``
     - 2.73
     - 3.28
     - 2.31
   * - ``bank[0].port.slot[1].macro.macro/wdata_in[1]``
     - 2.80
     - 4.03
     - 2.74
   * - ``bank[2].port.slot[1].macro.macro/wen_in``
     - 2.85
     - 4.46
     - 2.84
   * - ``bridge.request_wdata[30]/D``
     - 2.88
     - 3.21
     - 2.46
   * - ``bank[2].port.write_address[0]/SI``
     - 2.90
     - 2.98
     - 2.93
   * - ``bank[0].port.write_low[0]/SI``
     - 2.93
     - 2.84
     - 2.94
   * - ``registers.gen_table[27].entry[3]/SI``
     - 3.01
     - 3.71
     - 3.06
   * - ``registers.gen_table[27].entry[13]/SI``
     - 3.08
     - 4.49
     - 3.13
   * - ``bridge.request_address[4]/D``
     - 3.10
     - 2.54
     - 2.67
   * - ``bridge.request_address[7]/D``
     - 3.23
     - 3.24
     - 2.81
   * - ``bank[2].port.write_low[0]/SI``
     - 3.25
     - 4.07
     - 3.30
   * - ``nearest.one_cycle.unit[2].scorer.square_energy[10]/SI``
     - 3.25
     - 4.87
     - 3.28
   * - ``bridge.request_address[1]/D``
     - 3.26
     - 2.88
     - 2.84
   * - ``bridge.request_write/D``
     - 3.29
     - 2.90
     - 2.86

Before, the flow read these endpoints up to 1.7 ps better than sign-off. After, it reads
them within 0.05 ps, apart from the AHB input paths, which it reads 0.42 ps worse, on
the safe side. Over every endpoint below 20 ps the largest optimism left was 0.58 ps on
one macro read enable, so the ECO stage now mends hold to 0.6 ps. Register names drop
their ``$_DFF_P_`` and ``$_SDFF_PP0_`` suffixes here.

With the spares, the new extraction and the margin of 0.6 ps the ECO stage added 3 hold
cells (23 in r19), the layout held 203 hold cells, and the whole sign-off of the 1.2 GHz
bin passed (30 checks): setup +66.8 ps, hold +0.37 ps at FF, power 34.763 mW, IR drop
1.04%, port skew 10.1 ps. The IR drop was still release 2.0's, which run r21 traced.

r22: release 2.1's layout (commit 1c72ff4)
------------------------------------------

The M5 pitch of run r21 went in, and the flow ran from synthesis at 8 threads. Record runs
of both bins followed (``--record``), which wrote ``runs/signoff.csv``.

.. list-table:: Release 2.0 (r17) and release 2.1 (r22)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - r17, 1.2 GHz
     - r22, 1.2 GHz
     - r22, 1.0 GHz
   * - verdict
     - PASS (29)
     - PASS (29)
     - PASS (29)
   * - setup func, shift (SS)
     - +53.1, +273.4 ps
     - +46.0, +178.1 ps
     - +178.1, +178.1 ps (clk +213.0)
   * - hold at FF
     - +1.5 ps
     - +0.8 ps
     - +0.8 ps
   * - port skew, clock skew
     - 18.6, 69.8 ps
     - 15.5, 71.4 ps
     - 15.5, 71.4 ps
   * - power, clock network (estimates)
     - 34.665, 1.839 mW
     - 34.854, 1.966 mW
     - 33.439, 1.657 mW
   * - IR drop (estimate)
     - 1.03%
     - 0.50%
     - 0.49%
   * - placed cells, of them spares
     - 24,251, none
     - 24,086, 500
     - 24,086, 500

Both bins passed with the record runs' own figures, and the mutants read as in r17: 90%
of all in both bins, and 100% (1.2 GHz) and 95% (1.0 GHz) in control logic, with the same
survivors (11, 19 and 29, and 95 in the 1.0 GHz control draw). Coverage stayed at 99.6%
of lines and 98.9% of branches.

The setup of the 1.2 GHz bin fell by 7.1 ps. Its worst path is now the 17-bit sum of
distance unit 0 in the search, from ``carry_row[1]`` behind the unit's square gate to
``distance[16]`` behind its sum gate. On r20's layout the same endpoint had +111.7 ps:
there the repair had sized the square gate to an ICGx5 in SLVT and the launch flop to
LVT, and the launch clock arrived at 253.7 ps. On r22's layout the gate is an ICGx1 in
RVT with two buffers behind it, the launch clock arrives at 273.9 ps, and the RVT flop's
clock to output takes 118.9 ps against 73.6 ps. The path landed at +46 ps, above the
tree stage's repair margin of 20 ps, so no repair took it up. The loss is a different
tree and repair outcome on the new placement, not a change of the logic, and the path
keeps 46 ps.

At 1.0 GHz the worst setup figure of both modes, +178.1 ps, is no longer a path of
``clk`` but the compute reset pin's path to its synchronizer, which the constraints
bound to 500 ps in every bin and mode. The synchronizer sits in the middle of the strip,
about 140 um from the pin on the west edge, and on r22's layout the repair's buffers
along that route bring the reset there at 338 ps, against 254 ps on r20's. The same path
sets the shift mode's figure in both bins (+178.1 ps, against +273.4 ps in r17). The
worst path of ``clk`` at 1.0 GHz reads +213.0 ps, 7.1 ps below r17, and is the distance
unit path above.

One step of r22's flow read worse than its result. After the tree, the hold repair put
an HB4 delay cell behind the input buffer of ``muon_data[63]``, shared by that port's
loads, and three setup paths of ``clk`` through it read as low as -102.9 ps at the tree
stage. The repair at global route took them back to +39.8 ps, and the routed layout has
+46.0 ps. The hold step asks for 60 ps of setup slack before it adds a cell, while that HB4,
driving 6.1 fF of shared loads, took 158 ps. This is left
as it is in release 2.1, since the later repair mends it and sign-off passes.

The hold report on r22 (``make hold-report``) counts 196 hold cells (233 in r17), of
which 49 register to register and 23 in scan shift, 72 against the recovery bar of 100.
Hops between gated branches that were short before repair read 10.6 ps at the macro
inputs and 19.5 ps in the scan chains (14.3 and 17.4 ps in r17), against the target of
10 ps, so that row stays in ``signoff/pending``.

On r22 the flow reads the 20 worst FF hold endpoints within 0.04 ps of sign-off, but the
AHB input paths, which it reads 0.78 ps worse. Over every endpoint below 20 ps the most
it reads better is 1.77 ps, on ``bank[2].port.slot[1].macro.macro/ren_in``, whose slack
at sign-off is 9.6 ps, far from the 0.6 ps margin.
