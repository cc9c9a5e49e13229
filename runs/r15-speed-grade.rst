==================================
r15: first layout at 1.2 GHz
==================================

Commits ebd4c40 (release 1.2 folded into the sources) and cef32ba (the compute period by
bin), 8 threads. This run decided that the slice meets 833 ps without an RTL change, and
it found three faults that the next layout mends: moved port pins, a macro model that
fails at any period below 1 ns, and a bench period that its own arithmetic cannot keep.

The fold in CI
--------------

CI on the fold commit, from a clean clone, passed the bench group, the bench at four
distance units, the planted faults and the inside checks, and failed the flow at
placement (8 passed, 2 failed). At 1.0 GHz the folded RTL left one track of global-route
overflow at one gcell, beside the west edge of pair 3's slot 0 macro::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  check failed: global routing leaves 1 tracks of overflow (build/flow/reports/congestion.rpt)

The check is the flow's own and was left as it is. No layout at 1.0 GHz is built any
more, and none of the 833 ps placements below had overflow.

Synthesis and placement at 833 ps
---------------------------------

Synthesis at 833 ps gave 20,498 cells (20,282 at 1.0 GHz for the same RTL), with its
estimate of the layout met by 1 ps. After scan insertion and detailed placement the
slice held 22,116 cells and met 833 ps at SS with the scan flops and clock gates in::

  cells 22116 (LVT 2006, RVT 18454, SLVT 1656 = 7.5%), standard cell area 3935.7 um2
  placed   clk            WNS      6.5 ps  TNS        0.0 ps  failing endpoints 0

So no RTL change was made. The worst placed paths, by unit, were the cluster writer's
valid-bit read-modify-write in C1 (+6.5 ps, buffer output to ``c1_occupied``), the
``muon_valid`` input against its 400 ps budget (+24.2 ps, into ``muons.ready_held``)
and the M5 read enables (+51.3 ps). The M14 update loop (+272.8 ps), the M0/M1 lookup
(+279.7 ps) and the M7 read path (+479.8 ps, an estimate) were far from binding. The
per-path budgets at 833 ps are derived in *mds specification*, Sizes and margins.

Routed layout and sign-off at 1.2 GHz
-------------------------------------

The flow reached GDS with +24.3 ps of setup and +3.6 ps of hold (flow's figures),
23,819 cells and 216 hold cells. Sign-off of ``mds_1200mhz`` passed every layout and
timing check and failed on function::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  FAIL  bench        13 of 16 items passed
          fail run/test=forwarding: BENCH FAIL forwarding: event 0 word 1: expected
          02f2a9ceb5e97c003b got 02f2a9ceb5e97cd775 ... clk 0.833 ns
          fail run/test=compute_reset,seed=1: BENCH FAIL compute_reset: stream control
          output high while rst_n is low ... (at 102471.495 ns)
  SIGNOFF FAIL mds_1200mhz (not signed off): 21 passed; failed: bench, coverage, mutants,
  gatesim, power, ir, goals, record

Setup at SS read +29.7 ps (func) and +388.4 ps (shift), hold at FF +1.8 ps, port skew
23.5 ps against 41.7 ps, clock skew 81.5 ps. Coverage, mutants, power and IR did not run,
because their first step is a passing bench.

Diagnosis
---------

The forwarding run failed at every period but 1.0 ns (1 to 4 errors at 0.80 to 0.95 ns),
so the fault was not in the bench's handling of 833 ps. The wrong energies were the
register-file model's X for bits being written: the model marks a read and a write of
one address as one edge when their ``$time`` agree, and ``$time`` rounds to whole ns.
Below 1 ns two edges in a row can round to the same ns, so a read in the cycle after a
write of that word lost its energy bits. The model now keeps ``$realtime``, and the
forwarding run passes.

The bench builds its clock of two equal halves at 1 ps, so +period_ns=0.833 gives an
834 ps clock (sign-off read ``clock clk 0.834000``), while the bench places its reset
edges at multiples of 833 ps. After 100 us the reset fell on a clock edge and the check
that no handshake completes in reset fired. At 0.834 ns the run passes. The 1.2 GHz
design description therefore gives the bench 0.834 ns, 0.12% slower than the SDC's
833 ps and within sign-off's 1% for the power workload. The 1.0 GHz bench is unchanged.

The placer had put the port pins again after scan stitching, so they followed the new
netlist: ``cluster_data[0]`` stood at x = 101.388 um where release 1.2 has 123.084 um.
Such a slice would not drop into release 1.2's slots. The floorplan now places every
pin from a table written from release 1.2's DEF, and the routed stages extract as
sign-off does (next run).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r14 (1.2, at 1.0 GHz)
     - r15 (at 833 ps)
   * - setup slack func SS, hold FF
     - +57.0, +2.6 ps
     - +29.7, +1.8 ps
   * - port skew, clock skew
     - 14.0, 71.7 ps
     - 23.5, 81.5 ps
   * - cells synthesized, placed
     - 20,274, 23,621
     - 20,490, 23,819
   * - bench, power
     - 16 of 16, 33.378 mW
     - 13 of 16, not run
