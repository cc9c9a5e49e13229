===================================
r07: whole sign-off at the new lock
===================================

Commit 2143a47, from a clean clone with ``make final`` and then ``signoff run
signoff/mds.toml -j 8 --record``, 22 minutes in all at 8 threads. This is the first
whole run on the layout of r06 and under the locked limits that hold the die to the
outline of RTL freeze and the planned size to 25,000 cells.

::

  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read ``bench_cycles_per_event`` 259 (at most 300) and ``die_area_um2`` 12207
(at most 12207, 12,206.7 um² before rounding). The clean clone's final DEF is the same
file, byte for byte, as the one that the working build of r06 wrote.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r05
     - r07
   * - setup slack, func SS / shift SS
     - +94.0 / +167.6 ps
     - +58.9 / +107.7 ps
   * - hold slack, FF
     - +10.0 ps
     - +1.9 ps
   * - clock skew / port skew, SS
     - 31 / 17 ps
     - 66 / 8.3 ps
   * - power, IR drop (estimates)
     - 33.8 mW, 0.50%
     - 33.7 mW, 0.54%
   * - cells placed, standard cell area
     - 26,402, 4,297.5 um²
     - 23,639, 4,124.5 um²
   * - wire length
     - 222,000 um
     - 221,000 um
   * - coverage, lines / branches
     - 99.2% / 98.3%
     - 99.6% / 98.9%
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 19 of 20
   * - DRC, LVS, router
     - 0, 7 of 7, 0
     - 0, 7 of 7, 0

The clock skew now holds the later clock of the 264 registers that launch into the
macro pins, which is on purpose (r06). Mutant 96 (a stuck ``~r0_valid`` in the readout)
counted as proved equivalent in r05, and its proof ran out of time here, so it is a
survivor of the control draw. It cannot show at the ports, because ``r0_valid`` is only
high in the cycle after an issue, when nothing is fresh. The survivors of the whole
draw are 11, 19 and 29, as before (*mds specification*, Verification).

Not run here: the project's own checks (``make signoff-checks``), which the release
run makes.
