=========================================================
r28: power of the release 2.2 layout, the 3.0 baseline
=========================================================

Release 3.0 is a new layout that must draw less of the slice's own power, so we first
split the power of the release 2.2 layout. All figures here come from a clean clone at
commit c8eefa5 with the build of its release run r27 (2.2 layout, DEF md5 d7f633df...).
Sign-off's power check ran alone at each grade (``signoff run
signoff/mds_zero_residual_1200mhz.toml --only power`` and the same for
``mds_zero_residual.toml``), and both ended with ``PASS power 4 of 4`` and the figures of
r26 and r27 to the last digit.

Sign-off's groups
-----------------

The power check runs the locked workload (full events of 256 clusters and 16 muons, back
to back) on the final netlist at TT with the layout's parasitics. Its macro group holds
the specification's 3 mW per macro (24 mW) on top of the macros' own Liberty power.

.. list-table:: Release 2.2 on the locked workload (r28)
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 1.2 GHz
     - 1.0 GHz
   * - ``power_mw``
     - 34.854
     - 33.439
   * - macros, with the 24 mW allowance
     - 30.226
     - 29.502
   * - clock network / registers / combinational
     - 1.966 / 1.792 / 0.870
     - 1.657 / 1.529 / 0.750
   * - ``workload_ns``, ``workload_energy_nj``
     - 6,382.6 ns, 222.46 nJ
     - 7,416.0 ns, 247.98 nJ
   * - logic power (power less macros)
     - 4.628 mW
     - 3.936 mW
   * - logic energy (logic power times ``workload_ns``)
     - **29.538 nJ**
     - 29.192 nJ
   * - slice's own energy (energy less 24 mW times ``workload_ns``)
     - **69.278 nJ**
     - 69.998 nJ

The targets of 3.0 follow at 1.2 GHz: the logic's energy at most 25.107 nJ (15% less)
and the slice's own at most 62.350 nJ (10% less), at no more than 259 cycles per event.
The macros' own power is 6.23 mW of the slice's 10.85 mW, and all but 0.04 mW of the
leakage (1.07 mW) is in the macros.

Split by cell class
-------------------

``scripts/power_split.py`` (``make power-split``) traces the clock network in the final
DEF and splits ``power/instances.tsv``. Its sums equal ``power_mw`` less the allowance
exactly, and the tree buffers and gates equal ``clock_power_mw``.

.. list-table:: Release 2.2 at 1.2 GHz by cell class (mW)
   :header-rows: 1
   :widths: 40 15 15

   * - class
     - cells
     - power
   * - clock tree buffers: ungated trunk
     - 149
     - 1.279
   * - clock tree buffers under gates
     - 461
     - 0.457
   * - clock gates (121 of them of the DC kind)
     - 154
     - 0.230
   * - flops behind gates
     - 6,168
     - 1.295
   * - free-running flops (273, and 39 spare flops)
     - 355
     - 0.497
   * - hold cells and port buffers
     - 398
     - 0.078
   * - datapath
     - 15,940
     - 0.792
   * - macros' own Liberty power
     - 8
     - 6.226

Two thirds of the clock network toggles in every cycle, and 0.846 mW of the trunk drives
clock gate pins. The costliest single items were the 27 BUFx12f and BUFx16f of the trunk
(0.517 mW), the cluster writer's occupancy bits (1,024 flops under four gates, each open
in 16% of cycles and clocking 256 flops to set one bit, 0.357 mW with their buffers), the
free-running configuration and status registers (window, threshold, three counters, 90
flops, about 0.18 mW with their leaf buffers), the event numbers in ``event_control``
(62 flops, about 0.12 mW) and the 32 table entry gates, whose clock pins toggled in
every cycle while the table never loads during traffic.

Macro openings
--------------

``scripts/macro_accesses.py`` counts each macro clock opening on a run of
``tb/mds_access_tb.sv`` (``make macro-accesses``) and holds it to the function's need.
On the locked workload the openings equal the need in every event, because the readout
and the search already skip slots whose occupancy bit is clear.

.. list-table:: Macro openings per event on the locked workload (20 events)
   :header-rows: 1
   :widths: 30 20 20 20

   * - kind
     - openings
     - need
     - without the occupancy mask
   * - cluster write
     - 235.30
     - 235.30
     - 235.30
   * - search read
     - 118.90
     - 118.90
     - 128.00
   * - write-back
     - 15.15
     - 15.15
     - 15.15
   * - readout read
     - 235.30
     - 235.30
     - 255.60

At about 2.7 pJ an opening, the macros' 6.2 mW is what the function needs, so the
slice's own energy can only fall through the logic: the 10% target asks for 1.09 mW of
the 4.63 mW, about 23%.

Typical occupancy
-----------------

The typical-occupancy case (``model/gen_typical.py``, 24 events of 56 to 72 clusters and
4 muons, 1,489 clusters stored) runs on ``tb/mds_typical_tb.sv``, which starts each event
300 cycles after the one before, under its own power-only configuration
(``signoff/mds_typical_1200mhz.toml``). On the 2.2 layout at 1.2 GHz it drew 28.933 mW
over the whole run (clock network 1.577, registers 0.860, combinational 0.289, macros
26.207 mW; 7,742.9 ns, 224.02 nJ), with 300 cycles per event and the macro openings at
the need (62.0 cluster writes, 10.7 search reads, 3.6 write-backs and 62.0 readout reads
an event).

What was not run
----------------

The power check does not count glitches (its activity comes from a run without cell
delays), and the macro figures rest on the macro's typical-only view, so all power
figures are estimates.
