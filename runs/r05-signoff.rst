======================================
r05: whole sign-off from a clean clone
======================================

Commit e602f2f, ``make signoff`` in a fresh clone with an empty build folder: the
flow from synthesis to GDS, then ``signoff run signoff/mds.toml -j 8`` and the own
checks, in 870 s in all. The layout is the one of r03 (the flow repeats exactly at 8
threads), and the only change since r04 is the ``extremes`` run, which gained
window-edge and exact-propagation cases. Verdict: SIGNOFF PASS, and the ten own
checks pass.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-floorplan      PASS     check-scan           PASS
   check-slvt           PASS     check-latency        PASS
   sim-4state           PASS     sim-random           PASS
   sim-4state-netlist   PASS     check-scripts-fail   PASS
   sim-4state-netlist-fail PASS  check-floorplan-fail PASS
   10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - mutants, all draws
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
   * - mutants, control logic
     - 19 of 20 (95%)
     - 20 of 20 (100%), one proved equivalent
   * - bench time, twelve runs
     - 6.5 s
     - 4.8 s
   * - setup slack SS, func / shift
     - +94.0 / +167.6 ps
     - the same
   * - hold slack FF
     - +10.0 ps
     - the same
   * - power, IR drop
     - 33.8 mW, 0.50%
     - the same

The three survivors change nothing at the ports: the read enable of a bank port loads
every cycle, so its lost reset shows only in the first cycle of reset (11). With the
test enable of a bank port's read-address gate inverted, that register loads every
cycle, but the new address sits on macro pins whose read enable is low (19). And the
compute side only sees the addresses that the bridge passes, all at most 0x094, so
address bit 10 is always 0 at the threshold compare (29).

Not checked: antenna rules, since ASAP7 has none, and the macro's inside, which is a
black box with a typical-only view. Power and IR drop are estimates for that reason.
