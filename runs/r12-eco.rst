=========================================
r12: counter ECO on the release 1.1 layout
=========================================

Release 1.2 changes the counters' write rule (a write subtracts its data, *mds
interface*, Counters and status) as a functional ECO on the routed database of release
1.1. The frozen RTL, testbench, flow and constraints stay as released: ``make final``
at 8 threads rebuilds the 1.1 layout with the DEF and netlist of release run r11 (md5
776acfe8... and dd40a0a2..., ``make check-base``). The change lives in ``eco/`` as
patches, and ``make eco`` lays them onto a copy under ``build/eco/src``, synthesizes the
copy with the frozen synthesis script and runs the two ECO stages on the 1.1 database.
Layout figures marked "flow" come from those stages at 8 threads; the others come from
sign-off of ``signoff/mds_eco.toml`` without the function group (``--only
logic,timing,layout,decks,project``) on the layout of commit 95789fb, which the record
run r13 and the release run r14 rebuilt with the same DEF and netlist.

How the cones are exchanged
---------------------------

``scripts/eco_cones.py`` reads the 1.1 routed netlist and the patched synthesis. The 48
counter registers are paired by name without the mapping suffix
(``registers.dropped_count[3]$_SDFFE_PP0P_`` in 1.1, ``...$_SDFF_PP0_`` now) and by the
same output pin (QN in both), so their polarity is the same.

* Old cone: every 1.1 cell whose outputs reach only the counters' D pins, to a fixed
  point. That is the incrementers, write clears and enables with their repair buffers
  and hold cells: 201 cells (67 dropped, 68 events, 65 unmatched, 1 shared), listed
  under ``[frozen] except`` by the generated ``signoff/mds_eco.removed.toml``, which
  ``make check-eco-removed`` holds to the one just made.
* New cone: the fan-in of the D pins in the patched netlist back to register outputs.
  It starts on 93 nets of the base layout (the QN nets of address, access, write,
  write_data[15:0], the counters, the three count pulses and the compute reset) and no
  input port.
* A new cell whose inputs all lie on base nets is not added where the base has a cell of
  the same function on them: 11 cells are reused this way, among them the old write
  decodes, which then stay. 388 cells are added.

``flow/functional_eco.tcl`` removes the fillers and the old cone, adds the new cells at
the mean place of the cells on their nets, and legalizes them with every start cell
locked. It then sizes and buffers the new cells on placement parasitics with every
start cell held (11 buffers, 399 cells in all), destroys the wires of the 539 nets whose
pins changed and routes them incrementally (0 router violations). The timing stage
(``flow/functional_eco_timing.tcl``) extracts the layout as sign-off does, with the same
rules and the kit's via resistances, and sizes the ECO's cells in rounds until the
counters' setup reaches 40 ps. One round sized 11 cells and rerouted their nets.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - attempt
     - cells added
     - counter setup at SS, routed (flow)
     - outcome
   * - RTL with a compare, then subtract, then increment
     - 469
     - not routed
     - synthesis built a ripple compare ahead of the subtract; dropped for size
   * - RTL with the borrow of a 17-bit subtract and the saturation read from the
       inputs (kept); four other forms gave 445 to 564 cells
     - 388
     - -195.2 ps, 48 endpoints failing
     - synthesis sizes the cones for its own estimate (0 ps to spare) and ripple
       adders of FAx1 with 150 ps slews
   * - synthesis holding the counters' D pins to 850, 750 or 700 ps
     - 424, 446, 449
     - -115.7, +3.1 ps, not routed alone
     - too many cells for the timing gained
   * - repair of the new cells on placement parasitics, sizes only
     - 388
     - +7.2 ps (margin 40), +8.8 ps (margin 80)
     - not enough
   * - repair with buffers at margins 40, 50, 60, 80 (40 and 60 at 4 threads)
     - 406, 425, 455, 520
     - +33.2, +18.9, +63.7, +76.2 ps
     - buffers cost about 25 cells per 10 ps and scatter by 15 ps between runs
   * - margin 20, then sizing rounds on extracted parasitics to 40 ps (kept)
     - 399
     - +12.4 ps after routing, +40.8 ps after one round
     - kept

The first repair left six start cells one site away from where they stood, because
the repair command legalizes its own changes. Start cells now stay locked through the
repair as well as through legalization, and the stage stops if any start cell moved.

Extraction against sign-off
---------------------------

The 1.1 ECO stage mended hold to 3.6 ps on the router's extraction, which gives cuts no
resistance. The ECO's timing stage gives the cuts the kit's via resistances and reads
both corners from one extraction, as sign-off does. On the same worst hold path (bank 1
write enable into the macro, unchanged by the ECO) the stage reads +3.8 ps and sign-off
+2.6 ps. The net capacitances agree within about 1%, and the clock port's delay differs
by 1.6 to 2 ps, which gives the rest. On setup the stage is pessimistic: the counters'
worst path (address[8] to event_count[14]) reads +40.8 ps in the stage and +57.0 ps in
sign-off, 18 ps of it in the data arrival along 25 cells. The ECO's paths have at
least +62 ps of hold at FF, so no allowance above the limit is kept.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.1 (r10, r11)
     - ECO (this run)
   * - setup at SS, func / shift
     - +52.1 / +122.7 ps
     - +57.0 / +121.4 ps
   * - hold at FF
     - +2.6 ps
     - +2.6 ps
   * - cells placed, added, removed, moved
     - 23,423
     - 23,621, 399, 201, 0
   * - nets rerouted (sign-off's count)
     - none
     - 860
   * - port skew, clock skew
     - 14.1 ps, 71.8 ps
     - 14.0 ps, 71.7 ps
   * - static IR drop (estimate)
     - 0.50%
     - 0.49%
   * - power on the workload (estimate)
     - 33.657 mW
     - 33.378 mW
   * - DRC, LVS
     - 0, 7 of 7
     - 0, 7 of 7

Sign-off passed frozen (7 of 7: ports, pins, pin order, outline, placement with the 201
listed removals, clock tree), equiv against the patched synthesis and rtl against the
patched RTL, every timing group, placement, routing, grid, IR, DRC and LVS. Goals and
record failed in that run only because the bench did not run and ``runs/signoff.csv``
had no row for ``mds_eco`` yet.

``runs/r12-eco.png`` (``make eco-picture``) shows where the cells went: the ECO's cells
(green) lie in the strip under the two western macro pairs, beside the configuration
registers.

Testbench patch
---------------

``eco/bench.patch`` changes ``tb/mds_bench.sv`` and ``tb/mds_checks.sv`` in the copy and
leaves ``design.json`` and its twelve runs as they are. Checks changed, because they
followed the clear of release 1.1:

* ``check_counters`` (every run): the model's totals less what software drained in the
  segment, then ``clear_counters`` in place of a random write that had to read 0
* ``test_event_counter`` (``event_counter``, own long run): at 0xFFFF a write of 0, of
  d and of 0xFFFF, each read back

Checks added:

* ``clear_counters``: writes of 0, part of the value, a random word and the rest or
  0xFFFF, with random bits [31:16], each read back (every run)
* ``writeback_pair`` and ``drain_counters``: read and write back under traffic, exact
  totals at each segment's end (both ``random`` runs)
* ``timed_write``: one counting word steered into a counter write's access cycle, read
  back exactly (both ``random`` runs)
* ``predict_counts``: drops and unmatched muons predicted from the binning and matching
  rules, equal to the model's totals (both ``random`` runs)
* at least 24 write-back pairs and 24 timed writes a counter (both ``random`` runs)
* ``saturated_writes``: writes at 0xFFFF under counts (``saturate``)
* counter writes cut by a compute reset in each cycle from three before to ten after
  the address phase, and writes at the first six ``hclk`` edges after it
  (``compute_reset``)
* ``counter_write_check``, bound into ``config_regs``: the rule in every cycle, and at
  least eight writes meeting a count on each counter in a random run (``make
  check-inside``; 45, 43 and 42 on dropped, unmatched and events)

The twelve runs take 12.8 s in Verilator (4.7 s in 1.1), the longest being the two
random runs at 3.2 s each. On the RTL of release 1.1 every run fails at its first
``clear_counters`` (``make eco-bench-fail``: ``BENCH FAIL ahb: register 08c: expected
0000000f got 00000000``). Copies of the patched RTL with a count lost in the write's
cycle fail at the ports, and copies that add the count before the subtraction, or let
a write beat the first reset cycle, fail only the bound check. The survivors of
sign-off's draw on the copy are 11, 19 and 29, as in release 1.1. A second draw
(``--seed 2``, not a sign-off run) killed a mutant of the dropped counter's subtraction
with ``ahb`` and left mutants 5 and 105, outside the counters.

Record run r13
--------------

At commit 4a8f06a the whole sign-off of ``signoff/mds_eco.toml`` with ``--record``
ended in SIGNOFF PASS, 29 passed (antenna, rebuilt, levels and faults not applicable,
record written): bench 16 of 16, gatesim 24 of 24, coverage 99.6% of lines and 98.9% of
branches, mutants 90% (all) and 100% (control), goals 4 of 4, frozen 7 of 7, equiv 6 of
6, rtl 6 of 6, slack 42 of 42, DRC and LVS clean, IR 0.49%, power 33.378 mW::

  PASS  frozen       7 of 7 items passed, 132 s
          note: placement: frozen.except allows 201 changes
  PASS  goals        4 of 4 items passed, 0 s
          note: cells_removed = 201, with no bound
          note: nets_rerouted = 860, with no bound
  SIGNOFF PASS mds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff-checks`` then passed 18 of 18 on the ECO's layout and the patched copy:
the base checksums, both floorplan checks, the frozen bench's planted faults, the
removed-cell list, scan (nine chains flush), SLVT (3.5%), latency (17 and 18 cycles),
four-state and random-start runs on RTL and netlist, the scripts' bad inputs, the
hand-off views and their faults (548 port checks a corner, within 0.73 ps), the long
events-counter run, check-inside and ``eco-bench-fail``. Power is 0.8% below release
1.1's 33.657 mW, within the 1% that the change allows.
