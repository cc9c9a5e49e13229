=================
mds design review
=================

Each row is a fault shown on a concrete case against the design as first planned, with
the fix that *mds specification* now carries and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - The write-back history aged by write-backs and held the last nine of them. With
       one matched muon per event, event 4 reuses buffer 0, and its muon matches event
       0's entry for the same bank, slot and address four write-backs back. It
       subtracts from that old energy and writes 384 where 192 is right.
     - The history advances every cycle and loads an empty entry in a cycle without a
       write-back, so it holds only writes that the read cannot see.
     - ``forwarding``
   * - R2
     - serious
     - At DISTANCE_UNITS = 4 candidates 4 to 7 are scored a cycle after capture. A
       readout row read in the cycle after the muon's read lands in the same capture
       registers first. This happens in the sustained workload, where the readout of
       one event overlaps the muons of the next.
     - A muon's eight candidates and its window stay in registers of the search
       unit until their last use, and rows go to the readout's row buffer.
     - all twelve runs at DISTANCE_UNITS = 4 (``make sim-du4``)
   * - R3
     - serious
     - A buffer advanced only on a committed write. An event whose last muon is
       unmatched, one without muons or clusters, or one whose last cluster is dropped
       never advanced, and after four such events both ready signals stay low for good.
     - A buffer moves on when its event's last word leaves C3 or M16, whether or not
       it wrote.
     - ``events``
   * - R4
     - serious
     - A compute reset alone after muons 0 to 7 of event N were taken. Afterwards the
       slice pairs the clusters of N+1 with muons 8 to 15 of N, for good, since no word
       names its event.
     - The producers and the consumer share the compute reset and restart at an event
       boundary, as the specification and the integration notes require.
     - ``compute_reset``
   * - R5
     - serious
     - With a fully synchronous two-flop reset synchronizer, the ready and valid
       outputs stay high for three edges after ``rst_n`` falls, and words are taken
       while the reset pin is low.
     - Reset synchronizers assert at once and release on the second edge, off the scan
       chains, and the synchronized reset gates the handshake outputs directly.
     - bench assertion in every run; ``compute_reset``, ``fabric_reset``, ``both_resets``
   * - R6
     - serious
     - The macro clock pins were on the free-running tree. At 1.345 pJ per edge per
       clock pin that is 5.4 mW a macro, and with the specification's 3 mW added the
       grid was sized for about half the power that sign-off measures.
     - Each macro clock has its own gate in ``sram_128x64``, opened by the registered
       enable. Power and grid use sign-off's sum (about 3.8 mW a macro, 55 mW in all),
       with at least two M5 straps of each net across each macro.
     - sign-off power and IR checks on the first routed layout, with the workload's
       activity
   * - R7
     - minor
     - A gated group, such as a buffer's occupancy or a table entry, whose gate is
       closed during a compute reset keeps its old state, so a buffer counts as free
       but is not cleared.
     - A clock gate in front of flops with a reset is enabled during reset.
     - ``compute_reset``
   * - R8
     - minor
     - IDLE and BUSY got an ERROR response, and an IDLE sampled with ``hwrite`` high
       could write stale data.
     - A transfer is taken only when ``hsel``, ``hready`` and ``htrans[1]`` are high,
       and IDLE and BUSY get OKAY with no wait state.
     - ``ahb``
   * - R9
     - minor
     - A compute-reset-seen status bit that nothing clears reads 1 for ever, so
       software cannot tell that a later reset wiped its configuration.
     - The bit is set by each compute reset and cleared by writing 1.
     - ``compute_reset``
   * - R10
     - minor
     - At DISTANCE_UNITS = 4 a window write between the two search cycles tests one
       muon against two windows.
     - The window value is held with the muon's candidates.
     - ``midconfig`` at DISTANCE_UNITS = 4 (``make sim-du4``)
   * - R11
     - minor
     - With ``hresetn`` released before ``rst_n``, the first write can end with ERROR
       and still be performed, or a later transfer can complete on a stale
       acknowledge.
     - The fabric side's copy of the compute reset resets to asserted, and a new
       request rises only after the last acknowledge has fallen.
     - ``both_resets``
   * - R12
     - minor
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the gates, so shift
       paths behind them get no hold repair while sign-off still times them.
     - The flow leaves ``scan_en`` free, and sign-off's modes hold it by case analysis.
     - sign-off hold in mode ``shift`` at FF
   * - R13
     - minor
     - The 1,024-bit table sat at the west end, 120 um from the propagator that reads
       it every cycle, and a quarter of the M1 cycle went to wire.
     - Table, window and threshold registers sit beside the propagator in the search
       gap, and only the AHB slave and its handshake stay west.
     - placed and signed-off timing at SS (runs r01, r04). The placer leaves the
       table about 57 um west of the propagator, and the lookup path meets.
   * - R14
     - minor
     - With the bank pairs over the central 200 um and all logic between them, the
       centre was planned at about 73% (80% after the tree and repair) against 52%
       overall, with near-empty ends.
     - The pairs spread over nearly the whole length with a wider search gap, and the
       floorplan plans each region at 70% or less.
     - placement density and global-route overflow in the first placement run
   * - R15
     - serious
     - ``hresetn`` rises just before an ``hclk`` edge and the master drives a NONSEQ
       write to 0x080 at once. The default slave holds ``hready`` high, so the address
       phase ends at that edge, but the slave's reset synchronizer releases only at the
       next one. The slave misses the write while showing ``hreadyout`` high and OKAY,
       and the window is unchanged.
     - A flop outside the synchronized reset records an address phase taken during
       reset. It holds ``hreadyout`` low until the reset ends, and the transfer then
       gets the two-cycle ERROR. Otherwise ``hreadyout`` is high during reset.
     - ``fabric_reset``, which fails on a copy of the bridge without the recording
       flop (OKAY while the window keeps its old value)
   * - R16
     - serious
     - Write-back had no cycle for the bank's port register, which is a full cycle
       from the result register, so the write lands one edge later than planned and
       the history missed the muon ten ahead. Cluster X holds 100, the deposit is 10,
       and muons A and K, ten cycles apart, both win X. K reads at the edge where A's
       90 is written, takes 100 and writes 90 instead of 80.
     - M15 carries the request to the port register and M16 writes the macro (17
       cycles against 20). The history covers ten places ahead, and a buffer becomes
       searched only after its last muon leaves M16.
     - ``forwarding``, which fails on a copy whose forwarding ignores the muon ten
       places ahead


Release 1.2: counters that a write decrements
=============================================

The change of release 1.2 and its ECO plan were read against concrete cases before the
patch was laid out: a write and a count in one cycle, a write larger than the count, a
counter at 0xFFFF, a write in flight across a compute reset and the first write after
one. The rule itself held in every case, proved for all 2\ :sup:`34` inputs of the
next-state function and run cycle by cycle on ``config_regs``. The faults were in the
first layout of the ECO and in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - serious
     - The first ECO layout missed setup on all 48 counter D pins at SS by up to 195 ps.
       A write to 0x08C runs from ``address[3]`` through the decode and 22 new cells,
       ripple adders of FAx1 among them, and arrives at 1,366 ps against 1,171 ps. The
       write data and address registers launch behind the capture clock gate, 40 ps
       after the counters' clock.
     - The ECO stage repairs the new cells on placement parasitics with every start
       cell held, and sizes them again after routing on parasitics extracted as
       sign-off extracts them, until the counters have 40 ps of setup.
     - ``make eco`` (the stage stops on a remaining miss), sign-off of
       ``mds_eco``: +57.0 ps (run r12)
   * - E2
     - minor
     - The timing stage wrote its final database and ended without error with 48
       failing endpoints, printed the counters' slack unscaled, and no GDS was made.
     - The stage exits 1 on any setup or hold miss after its rounds, prints ps, and
       ``make eco`` merges the GDS.
     - ``make eco``
   * - E3
     - minor
     - The sign-off configuration excepted one removed cell where the ECO removes 201,
       so the frozen placement check would fail, and its reason was not written.
     - The cone script writes the list, grouped by counter and with its reason, and
       ``make check-eco-removed`` holds the committed copy to it.
     - sign-off frozen: 7 of 7, cells_removed 201 (run r12)
   * - E4
     - minor
     - Read 0xFFFE, five counts saturate the counter, write back 0xFFFE: the counter
       holds 1, so "read and write back loses no count" is too strong.
     - *mds interface* and *mds specification* limit the claim to a counter that stays
       below 0xFFFF and give this example.
     - ``saturate`` (writes at 0xFFFF under counts)
   * - E5
     - note
     - The specification cited release notes that had no 1.2 section and said that the
       write data changes, where its registers only gain loads.
     - Release 1.2 section in *mds release notes*, sentence reworded.
     - reading
   * - E6
     - note
     - The 1.1 bench writes a random word to a counter and expects 0. Under 1.2 that
       passes only by chance, and ``event_counter`` fails at 0xFFFF.
     - ``check_counters`` and ``event_counter`` follow the new rule, and the patch adds
       the tests listed in *mds release notes*, Release 1.2.
     - all twelve runs, ``event_counter``
   * - E7
     - note
     - No case file exercises the subtraction: cases regenerated with the patched model
       are unchanged, and the model's write with a count has no caller.
     - The bench computes what each counter must read from the case's totals and the
       values it wrote, and predicts each count from the binning and matching rules.
     - ``random`` runs (write-back pairs, timed writes)
   * - E8
     - note
     - The cone script checks a register's polarity by its output pin only, and reused
       a repair inverter of the base layout on the worst path of E1.
     - None needed: synthesis keeps every register's polarity, and sign-off's equiv and
       rtl checks compare the registers' next state.
     - sign-off equiv and rtl (run r12)



Release 2.0: the 1.2 GHz speed grade
====================================

The plan for the 1.2 GHz bin was read against the requirements, the specification's
limits of both bins and the sign-off rules before any timing work. S1 to S7 are the
faults of that reading. M1 and B1 came from the first layout at 833 ps (run r15).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - serious
     - Both bins shared one design description (``clk`` at 1.0 ns) and one power
       workload. Sign-off runs the bench at the description's first clock, and its
       power check fails when the workload's clock is slower than the signed-off
       period by more than 1%, so the 1.2 GHz bin had no power and no IR drop, and a
       description at 0.833 ns would fail the 1.0 GHz bin instead.
     - Each bin's sign-off configuration names its own design description
       (``design.json``, ``design_1200mhz.json``), and the power workload runs at that
       bin's period.
     - whole sign-off of both bins on the 2.0 layout: power and ir pass in each (run r16)
   * - S2
     - serious
     - The drop-in check named ports, pins, pin order and outline. The frozen check
       skips supply terminals, so an M9 grid offset by 1 um moves all 46 supply pins
       and every kept item still passes.
     - The ``[frozen]`` table also compares the M9 layer (``layers = ["M9"]``) against
       release 1.2's layout, rebuilt from its commit (``make release-1.2``).
     - sign-off frozen on the 2.0 layout (run r16), ``make check-dropin-fail`` on a copy
       with the M9 straps 1 um east
   * - S3
     - serious
     - Three attempts that ended at -60 ps placed would leave no routed layout to
       sign off, against the plan's fallback of releasing the 1.0 GHz bin on the new
       layout.
     - After a third miss the best netlist is routed anyway and both bins are signed off
       on it. Not needed in the end: the first placement at 833 ps met with +6.5 ps.
     - runs r15 and r16
   * - S4
     - minor
     - The own port skew target of 50 ps was looser than sign-off's bar at 833 ps, 5% of
       the period or 41.7 ps.
     - The tree's skew bound and its reason follow the period; the 1.2 GHz bin is held
       to sign-off's bar.
     - sign-off clocks at 1.2 GHz (run r16)
   * - S5
     - minor
     - A period derived from 1.2 GHz (833.33 ps) exceeds the locked 0.833 ns by more
       than sign-off's rounding.
     - The constraints give 833 ps exactly, and the crossing bound the same.
     - sign-off sdc at 1.2 GHz (run r16)
   * - S6
     - minor
     - Folding release 1.2's patches removes the counter text that the planted fault of
       the events counter matches, and the patched-copy bench would apply patches that
       are already in the sources.
     - The planted fault matches the new counter text, and the patched-copy bench left
       CI with the ECO stages.
     - ``make sim-bench-fail`` (``events_counter_wraps``), CI
   * - S7
     - minor
     - The specification said that four distance units keep the forwarding history
       because muons are then an even number of cycles apart, but ``muon_ready`` falls
       only for the cycle after an accept, so muons 3 or 11 cycles apart are legal. A
       stage moved by that argument would lose the deposit of the muon 11 cycles ahead.
     - The specification gives the history depth for each setting with its reason (ten
       entries at four units, nine at eight).
     - four-unit case with two muons on one cluster at the history's depth and one
       beyond (``history_edge``), and the same at set spacings with eight and four
       units (``history_depth_8``, ``history_depth_4``). Each fails on a history one
       entry short, and ``history_depth_8`` on an update moved a cycle later
       (``make sim-bench-fail``)
   * - M1
     - serious
     - The register-file model marked a read and a write of one word as one edge when
       their ``$time`` agreed, which rounds to whole ns. At 833 ps two edges in a row
       can round to the same ns, so a read in the cycle after a write returned X for the
       written bits. The forwarding run failed at every period below 1 ns.
     - The model compares ``$realtime``.
     - bench at 0.834 ns, 12 of 12 runs (run r16)
   * - B1
     - minor
     - The bench makes its clock of two equal halves at 1 ps, so +period_ns=0.833
       gives 834 ps, while it places reset edges at multiples of 833 ps. After 100 us a
       reset fell on a clock edge and ``compute_reset`` failed.
     - The 1.2 GHz description gives the bench 0.834 ns, within sign-off's 1% of the
       SDC's 833 ps. The bench itself is the specification's and stays as it is.
     - ``compute_reset`` at 0.834 ns (run r16)


Release 2.1: spare cells and metal-only changes
===============================================

The plan for the spare reserve and for later changes in metal was read against the
requirements, the whole specification and the sign-off rules. P1 to P7 are the faults of
that reading. P3 and P4 concern the change script, which was written with the first change
that needed it (release 2.2), and their runs come with that change. F1 to F5 came from reading the
records of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - serious
     - Routed databases are not committed, so a change in metal runs on the layout
       rebuilt from the release commit, and the frozen check compares the change with
       that same rebuild. A rebuild with another tool version or thread count moves
       cells, ``base_layers`` still passes, and the new metal no longer fits the masks.
     - The release commits a digest of its base layers (every instance with master,
       location and orientation, fill included), and the change first checks its
       rebuilt start against it. The tools notes give the release's tool versions.
     - ``make check-digest`` in the release run, ``make check-digest-fail`` (one cell
       moved)
   * - P2
     - serious
     - A fix at a bank port that adds a register on a macro input needs about 50 ps of
       hold at FF plus 8 ps of uncertainty, which the flow met with about five buffers an
       input. Small logic gates cannot give that delay, and a new scan hop has the same
       problem.
     - Each group carries two hold delay cells and each channel group four more (HB4). A
       fix at a macro input changes the D logic of the existing port register, which
       keeps its hold cells.
     - ``make check-spares`` (kinds by region)
   * - P3
     - serious
     - The layout serves both speed grades, but the plan gave a change one sign-off
       configuration, which holds one grade's limits. The other grade would ship with
       no timing, port skew or power at its period.
     - A change has one configuration per grade with the same ``[frozen]`` table and
       goals, and ``make signoff`` runs both.
     - both grades' sign-off of the zero-residual change: record runs r26, release run
       r27
   * - P4
     - minor
     - A spare flop added to a chain by scan input and output alone keeps its scan
       enable tied low, so in shift it takes D and breaks the rest of the chain. The
       spares' ``dont_touch`` also keeps their pins from being connected, and a refill
       contradicts a change that moves no cell.
     - The change connects scan enable to the local ``scan_en`` net, clears
       ``dont_touch`` on the spares it takes and does not refill.
     - ``make eco-check-scan`` (nine chains flush, one of them a bit longer) and
       ``make check-eco-floorplan`` on the changed layout, r25 and r27
   * - P5
     - minor
     - Spare flops on ``hclk`` beside the configuration registers and at the west end
       serve a fix to a ``clk`` counter or the compute side of the handshake only
       through a crossing without a synchronizer.
     - Each spare flop takes the clock of the registers it sits among, ``hclk`` only
       beside the fabric side of the AHB slave.
     - ``make check-spares`` (clock of each spare flop), sign-off crossings
   * - P6
     - minor
     - Spares in RVT are slower for no gain, since LVT is not restricted, and a flavour
       cannot be changed in metal. A fix on a 1.2 GHz path closed with LVT cells would
       pay the RVT delay and the detour.
     - Every spare is LVT.
     - ``make check-spares`` (cells), ``make check-slvt``
   * - P7
     - minor
     - The plan's power density (3.5 W/mm²) came from the first 282 x 56 um estimate,
       while 55 mW over the frozen 247.05 x 49.41 um die is about 4.5 W/mm².
     - The plan gives the die's figure and the measured power of release 2.0.
     - sign-off power and IR of both bins on the 2.1 layout
   * - F1
     - minor
     - The IR drop rose from 0.49% (r14) to 0.86% at 1.0 GHz and 1.03% at 1.2 GHz (r17)
       on an unchanged grid. M1 rails beside the macro halos ran up to 5.3 um past their
       last via to M5, because the first M5 strap there is cut by the halo, and the 2.0
       tree put seven leaf buffers (49 uW) on one such rail end.
     - M5 straps every 3.24 um, so that every rail end beside a halo is within about
       2 um of a strap.
     - ``runs/r21-ir-drop.rst`` (r21), sign-off ir of both bins on the 2.1 layout (r22)
   * - F2
     - minor
     - The flow read the worst hold path about 1 ps better than sign-off, and the 2.0
       records put it down to a 5% lower wire capacitance on early paths. Sign-off's
       corners read one SPEF file, and the difference came from the router's own
       extraction.
     - The routed stages time on the same OpenROAD extraction as sign-off, and the ECO
       stage mends hold to 0.6 ps, the largest difference left near zero slack.
     - ``make hold-correlation`` on the r17 and r22 layouts (``runs/r19-spares.rst``)
   * - F3
     - minor
     - The four-unit history case took its spacings from the random gaps of the run, so
       no case put two hits on one cluster exactly at the history's depth.
     - Directed cases at the depth and one cycle beyond, with eight and four units, on a
       bench top that takes each muon at the spacing its word gives.
     - ``history_depth_8``, ``history_depth_4``, and their faults in ``make
       sim-bench-fail``
   * - F4
     - minor
     - ``make check-inside`` did not bind the read holding register's check added for
       mutant 105, so only the extra runs could catch that mutant inside the slice.
     - check-inside binds it in its four runs.
     - ``make check-inside`` (its compute_reset run fails on mutant 105)
   * - F5
     - minor
     - The periods 833, 834 and 1,000 ps stood in the Makefile, both sign-off
       configurations, the view check and the tools' make include, so a change of one bin
       could leave one place behind.
     - The constraints, the flow, the hand-off and the view check read each bin's period
       from its design description, and CI holds the two descriptions to the same content
       but the compute clock.
     - ``make check-design-bins`` and ``check-design-bins-fail`` in CI, sign-off sdc of
       both bins (r22)


Release 2.2: the zero-residual rule in metal
============================================

The plan for the zero-residual rule as a metal-only change was read against the
requirements, the whole specification and the earlier rows. Z1 and Z2 are the faults of
that reading. G1 to G3 came from the change's own first runs (r24, r25).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - Z1
     - serious
     - The fallback that holds the floor in a spare flop left its load value and reset
       open. Loaded from the floor of the register's output, the flop takes the old
       threshold's floor: after 0, a write of 2 makes the readout compare with 3 and drop
       a residual of 2, and a write of 0 after 2 emits a residual of 0. Loaded from the
       write data but without reset, a compute reset alone after a write of 2 leaves the
       bit at 0 while the register returns to 0, so a cluster of energy 0 is emitted, and
       at power-up the bit is unknown.
     - The flop's next value is 1 while the compute reset is asserted, the floor of the
       write data on a threshold write and its own value otherwise, with the reset through
       its D logic from the reset net of the threshold register. The RTL patch holds the
       same register (``threshold_floor``) with the same reset value.
     - the patched bench in gate simulation of both grades (r26), its compute reset and
       threshold write cases, the four-state netlist run and the equivalence check with the
       register mapped to the spare flop (release 2.2, commit c8eefa5, r27)
   * - Z2
     - minor
     - The listed cases ran only at thresholds 0 and 1. A change that ties the readout's
       threshold bit 0 high passes them all, yet at threshold 2 it compares with 3 and
       drops a residual of 2. The cases at threshold 1 give the same output on 2.1 and
       2.2, so they cannot fail on the 2.1 RTL, and no case read the register back.
     - Cases at thresholds 2 and 3 with residuals of the threshold minus 1, the threshold
       and 0, read-backs of 0 and 1, and only the threshold-0 cases must fail on 2.1.
     - the patched bench on the RTL and on both grades' netlists (r26), the planted faults
       of the 2.1 compare and of bit 0 forced to 1 (``make sim-bench-fail``)
   * - G1
     - minor
     - The floorplan check takes every spare flop as off the chains, so on the changed
       layout its walk stopped at the spare flop that joined chain 1, after 75 flops.
     - A spare flop in the change's list of spares taken counts as a scan flop
       (``SPARES_TAKEN``).
     - ``make check-eco-floorplan`` (nine chains, every scan flop once)
   * - G2
     - minor
     - The drop-in table against release 1.2 stood in the file that every configuration
       includes, and included tables add up, so a change configuration would have held
       the changed layout to release 1.2 as well as to 2.1, against the plan.
     - The 2.1 configurations take the drop-in table from a file of their own, and the
       change configurations include only their own frozen table. The drop-in follows,
       because the change keeps the 2.1 layout's pins, outline and M9.
     - sign-off frozen of both change configurations (r25, r26)
   * - G3
     - minor
     - The own equivalence check of the changed netlist, with the hints of the 2.1
       synthesis, ended without an answer (exit 2): those hints lack the new register, and
       the checker found no partner for the spare flop.
     - The hints are the stages of the patched copy's synthesis, with the new register
       mapped to the spare flop that holds it. With them the check passes under the same
       claims as the 2.1 check.
     - the change's equivalence check (r25, release 2.2)


Release 3.0: power recovery on a new layout
===========================================

The plan for release 3.0 was read against the requirements, the whole specification, the
locked limits and the sign-off rules. W1 to W5 are the faults of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - W1
     - serious
     - The plan had the distance units read the capture registers that the readout's rows
       also land in. Holding them between muons would stop the readout from draining, and
       not holding them leaves twice as many readout operands as muon ones. At four units
       an enable that loads once a muon scores candidates 4 to 7 on the data of 0 to 3.
     - Operand registers of the units' own, loaded only on search reads, and only if the
       split shows the units' toggling above their cost. The RTL already has them: the
       search captures each slot in its own register behind a gate that opens only on a
       search read of an occupied slot (``nearest.capture``), and the readout captures
       its rows in registers of its own (``candidates.capture``). Nothing was added.
     - the split of r28 (the search unit 0.22 mW in all), the bench at eight and four
       distance units (r31, ``make sim-du4``), latency 17 and 18 cycles
       (``make check-latency``)
   * - W2
     - serious
     - Clocking the input capture registers early puts them ahead of the mean port
       register arrival, past sign-off's 41.7 ps, and moves the hold need onto the copies
       they drive and their scan hops.
     - The input registers are brought to the mean arrival, never ahead of it, and the
       hold cells on those paths are counted. Not done in 3.0: the skid buffer's spare
       register still sits about 20 ps behind the mean at FF, and the input paths keep
       108 hold cells (open, README).
     - sign-off's port skew of both grades (r31, r32), ``make hold-report`` (input port 108,
       scan 92, register 19)
   * - W3
     - serious
     - The workload sends events back to back, so its length follows the slice. A slice
       that took 288 cycles an event instead of 259 reads about 10% less power with no
       energy saved.
     - The targets are energies on the locked workload (the logic's and the slice's own),
       with cycles per event at most release 2.2's and the power settings of 2.2, as goals
       of the 3.0 configurations.
     - the goals of ``signoff/mds_1200mhz.toml`` and ``signoff/mds.toml`` (r31, r32)
   * - W4
     - serious
     - The chip balances its clock to the slice's insertion delays, so a shallower tree
       would move every port's timing against the neighbouring blocks while the frozen
       check of pins and outline still passes.
     - The views' clock arcs at the stream, candidate and AHB ports are held within 10 ps
       of release 2.2's at SS and FF by an own comparison (``scripts/port_arcs.py``,
       ``flow/port_arcs_2.2.txt``). The 3.0 tree keeps the mean arrival (SS 257.6 ps
       against 250.4, FF 148.3 against 148.6), but the port paths of a new placement
       differ by more than 10 ps on 230 of 292 pins (open, README).
     - ``make check-port-arcs-2.2`` (``make check-port-arcs`` in release 3.0) and
       ``check-port-arcs-fail`` (a view with one arc moved by 11 ps)
   * - W5
     - minor
     - The plan trimmed SLVT for leakage at the typical corner, where sign-off measures
       power at 25 C and leakage is small, so the figure would barely move while setup at
       833 ps paid.
     - SLVT is not a lever for the measured figure and is left to the repair's choice
       under the 32% limit.
     - ``make check-slvt`` (11.0%, 2.2 had 8.4%); leakage at TT 1.075 mW in r31, of it
       0.044 mW in the logic (2.2: 1.074 and 0.043 mW, r28)

Release 3.1: output drivers on the routed 3.0 layout
====================================================

The plan for release 3.1 was read against the requirements, the whole specification, the
locked limits and the arc tables of the 3.0 views. D1 to D5 are the faults of that
reading.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - D1
     - serious
     - The plan held a changed output both to 3.0's arc at 10 fF and to 2.2's at 92 fF
       within 10 ps. 3.0's path ahead of the driver is 63 to 85 ps longer than 2.2's,
       which leaves 117 to 137 ps of rise from 10 to 92 fF where a BUFx2 rises 174 to
       258 ps, and a BUFx2 behind the hold cell moves the 10 fF arc earlier than 3.0's.
     - Untouched pins stay within 10 ps of 3.0's. A changed output, from 10 fF up, has
       late arcs at SS no later than 3.0's, early arcs at FF at most 10 ps earlier than
       the earlier of 3.0's and 2.2's, and a slope at SS of at most 2.6 ps/fF. All 237
       untouched pins and ``candidate_valid`` and ``cluster_ready`` meet it; the 72
       ``candidate_data`` bits, which both references drive from a hold cell, do not
       (open, README).
     - ``make drivers-check-port-arcs`` against ``flow/port_arcs_3.0.txt`` (r34, r35),
       and ``check-port-arcs-fail`` with a changed pin's late arc 5 ps later
   * - D2
     - serious
     - A count of gate openings against cluster and configuration writes fails on the
       correct design (an empty event, the event numbers, reset) and passes a bank gate
       that opens on all four banks' writes.
     - Each gate's enable is rebuilt from the specification's table of gate enables and
       compared with its openings in every cycle. The event numbers have no reset, so
       their gates stay shut in reset, and the table says so.
     - ``make check-inside`` at eight and four distance units (10 runs), ``make
       check-gates-fail`` (nine planted gates, each failing on both sizes)
   * - D3
     - minor
     - A configuration holds one frozen table. The change's table against 3.0 without
       layers would let a layout with M9 moved by 1 um pass.
     - The change's table keeps ports, pins, pin order, outline, clock tree and logic
       against 3.0, with the M8 and M9 layers (``signoff/mds.drivers.toml``).
     - ``make check-dropin-fail`` (M9 moved by 1 um) against the change's configuration
   * - D4
     - minor
     - Every row is filled, so a buffer displaces fill. A count that includes fill
       exceeds the listed size, one that leaves it out leaves the gap unchecked.
     - Sign-off's frozen figures count no fill: 74 cells added against 210 fill cells
       removed and 38 added (r34). The change lists its fill, and its stage and
       sign-off's placement check hold every row filled.
     - the change's report ``fill.txt`` and summary, sign-off's frozen and placement
       checks (r35, r36)
   * - D5
     - minor
     - An added inverter changes the logic, and on ``scan_out`` inverts the chain's
       unload against the chip's patterns.
     - Drivers are added as buffers only; no inverting driver was listed, so none was
       resized.
     - sign-off's equiv and ``make drivers-equivalence`` on the changed netlist, the scan
       flush on it (``make drivers-check-scan``)

Release 4.0: the slice in a 2:1 outline
=======================================

The plan for release 4.0 was read against the requirements, the whole specification, the
released flow and pin table, and the macro's LEF. E1 to E6 are the faults of that
reading.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - serious
     - The flow inserts port buffers only at detailed placement and then repairs, and its
       hold step puts an output's hold cell between the driver and the pin, so on a new
       layout any output register ahead of the mean arrival gets a hold cell as its
       driver again, as 74 outputs did on 3.0.
     - A port stage of the outline's own, right after scan insertion, gives every port a
       named BUFx2 next to its pin, with the register that it alone serves beside it,
       both fixed, and the net to the pin dont_touch. The outline's hold procedure puts an
       output's hold cell in front of the buffer (``flow/2to1/ports.tcl``,
       ``flow/2to1/common.tcl``).
     - ``make check-output-drivers-2to1`` on the placed and final layouts (118 outputs
       pass, r46 layout), ``check-output-drivers-2to1-fail`` with a hold cell as
       ``cluster_ready``'s driver
   * - E2
     - serious
     - New tree and hold rules in the shared settings and procedures would move cells of
       the 3.0 layout, whose digest would no longer match, which only the 67-minute
       release run would show.
     - Every rule of the outline is in ``flow/2to1/``, read after the shared files; the
       strip's stage inputs are unchanged.
     - ``make check-strip-inputs`` in CI against the sums of 148f785 (19 stages), and
       ``check-strip-inputs-fail`` with one shared setting changed
   * - E3
     - serious
     - 3.1's pin order is the placer's of release 1.0, with the buses interleaved, so it
       cannot also keep each bus in bit order at even spacing.
     - The outline has a pin table of its own, written by a script, bus by bus in bit
       order at one pitch (specification, The 2:1 outline of release 4.0).
     - ``make check-pins-2to1`` on the final DEF and LEF, and ``check-pins-2to1-fail``
       with two bits of one bus exchanged
   * - E4
     - minor
     - The floorplan figures were light: the pairs span about 132 um, no 14 um gap is
       left between every pair, the bands hold logic at about 62%, and a search north of
       the row sees the outer read data after about 90 um.
     - Two arrangements were placed and compared by read and update paths, the muon
       fan-out, congestion and band density. The row moved north, with the data pins
       facing the deeper south band, was chosen.
     - run r38 (``runs/r38-2to1-floorplan.rst``)
   * - E5
     - minor
     - The outline's hand-off views left out SPEF.
     - SPEF at SS, FF and TT is among the outline's views.
     - ``make derivative-handoff-views`` and its check (r46 layout)
   * - E6
     - minor
     - The energy goals and the tree targets can pull apart, since the one tree near
       the 10 ps branch target drew about 0.8 mW more.
     - The energy goals rank above the tree targets, and a tree target that is missed
       is listed with its best figure.
     - sign-off's goals in ``mds_2to1`` and ``mds_2to1_1200mhz`` (r46, r47); the tree
       try r44, not taken for its clock power; the branch figure in ``signoff/pending``

Release 5.0: one flow for both outlines
=======================================

The plan for release 5.0 was read twice against the requirements, the whole
specification, the earlier review rows and the released flow, records and integration
notes. Findings that both readings gave are one row. F1 to F8 are the faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - serious
     - Moving the port stage and hold procedure into the shared flow changes the strip's
       stage inputs, so on the move commit the stage-sum check fails, 3.0's layout no
       longer matches its digest and 3.1's change cannot start, while the plan retired
       them only afterwards.
     - 3.1's change stage, its arc check and the stage-sum check leave main in the move
       commit. An older layout that a check needs as its reference is rebuilt from its
       own commit and held to its recorded DEF.
     - CI on the move commit d5a209b (21 of 21); ``make release-1.2`` and ``make
       release-4.0`` hold their rebuilds to the recorded DEF sums
   * - F2
     - serious
     - Making the 2:1 level's tuning the flow's own forces it on the strip: its LVT launch
       cell suits a layout with no macro input short of hold, where the strip's launch
       registers need about 50 ps at the macro pins.
     - Stages and procedures are shared, and each level holds its tuning values (launch
       cell, skew target, inputs with a hold buffer, inputs with hold cells on their
       branches, port rows, fabric tree cell), chosen from its own reports.
     - each level's hold report and placed timing (runs r54, r57, r65 and r66)
   * - F3
     - serious
     - The move's fallback asked for the same sign-off figures where the DEF moves, which
       no moved placement can give.
     - Bit for bit first; otherwise limits and goals met, setup and hold within 5 ps and
       energies within 0.1 nJ of 4.0's record runs, the cause recorded, a new digest.
     - r49: the 2:1 layout on the moved flow gave 4.0's DEF bit for bit (b258b659...)
   * - F4
     - serious
     - Counted with the stream inputs' hold buffers, the input-port target of 55 reads
       131 or more by design, and the plan did not say which count is judged.
     - The target counts hold cells added behind the input ports' own buffers. Inputs
       whose port buffer is a hold buffer are reported beside it with their delay and
       area against a BUFx2.
     - ``make hold-report`` of each layout (``port hold buffers`` line)
   * - F5
     - serious
     - Only the strip's ``clk`` was bound to its old insertion delay. ``hclk`` moves with
       the port stage, and the 2:1 was tied to 3.1's figure, with no frozen table
       against 4.0.
     - For each outline, the mean arrival of ``clk`` and ``hclk`` at the port registers
       stays within 10 ps of its last release at SS and FF. The 2:1 gets a frozen table
       against 4.0's layout.
     - ``make check-insertion`` on both layouts against the rebuilt 4.0 layouts, and
       ``check-insertion-fail`` (a weak root buffer of ``clk``); the frozen check of
       ``mds_2to1`` and ``mds_2to1_1200mhz``
   * - F6
     - serious
     - The chip's grid was planned to the strip's 0.50% per rail, and the drops add. A new
       layout on the same grid can read much higher and still pass sign-off's 3%.
     - Each outline's drop stays within its share (strip 0.50%, 2:1 0.74% VDD and 0.56%
       VSS), and a layout above it has its grid mended.
     - sign-off's goal ``ir_drop_share_mv`` in each configuration, and ``make
       check-ir-share`` per rail with its bad input
   * - F7
     - serious
     - A hold buffer on every stream input drops the setup guard for a cell at an input
       port, while the handshake inputs carry the tightest port paths.
     - A hold buffer is a port buffer only for the data bits. ``cluster_valid``,
       ``muon_valid`` and ``candidate_ready`` keep a BUFx2 and take hold cells on the
       branches that need them, and their paths are read first at placement.
     - the strip's placed handshake paths (``reports/handshake_placed.txt``, r54 and r64:
       +96.6 ps worst, ``muon_valid``); sign-off setup at 833 ps (r67)
   * - F8
     - minor
     - The plan said the cluster writer and propagator gather the strip's data bits over
       about 240 um, where the pins lie within x 87 to 160 um.
     - Figure corrected to about 75 um.
     - the strip's placed timing from the port registers (r54, r64)
