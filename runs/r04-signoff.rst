===========================
r04: first whole sign-off
===========================

Commit 6bc332b, ``signoff run signoff/mds.toml -j 8 --record`` on the r03 layout,
both modes at SS, TT and FF, in 16 minutes. Verdict: SIGNOFF FAIL, with mutants as
the only failing check.

A partial run on the same layout before it (commit 1b446e0, logic, timing, decks
and layout groups) failed two checks. Structure found 37 unread inputs, which are
the reserved bits of the cluster and muon words and ``htrans[0]``, and crossings
found the configuration handshake's 84 crossings unlisted. Both are now listed in
``signoff/mds.toml`` with their reasons (commit 837a278), and both pass here.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
           equivalent, 1 set aside)
   SIGNOFF FAIL mds (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / shift SS
     - +94.0 ps / +167.6 ps
   * - hold slack, FF (func and shift)
     - +10.0 ps
   * - clock latency SS, skew, port skew
     - 302 ps, 31 ps, 17 ps
   * - power on the workload
     - 33.8 mW (macros 29.7 mW, of which 24 mW is the specification's 3 mW a macro)
   * - static IR drop
     - 0.50% (3.47 mV), fed over the 23 M9 pin shapes of each net
   * - router violations, DRC
     - 0, 0 (29,785 markers in 16 rules that stock blocks also break, not judged)
   * - coverage
     - 99.2% of lines, 98.3% of branches
   * - mutants
     - 25 of 30 (83.3%), control draw 19 of 20 (95%)
   * - bench
     - 259 cycles per event, twelve runs in 6.5 s

Five mutants of the main draw survived. Three change nothing that the ports can
show: a lost reset on a bank port's read enable, which loads every cycle anyway
(11), an inverted test enable on the clock gate of a bank port's read-address
register, whose extra loads the macro ignores while its read enable is low (19), and
bit 10 of the address compare for the threshold register, since the AHB bridge
never passes an unmapped address (29). The other two are real gaps of the bench: a
partial product of the eta square in distance unit 5 (20) and a Booth digit of the
propagation multiply (23). Neither changes any result that the bench's cases
reach, because no case puts a candidate at the window's edge or a cluster exactly
at the propagated position. Commit e602f2f adds such cases to the ``extremes`` run
(run r05).

The IR figure rests on ideal supplies at the block's own M9 pins and on the macro's
typical-only power view, so it is an estimate. Power excludes glitches.
