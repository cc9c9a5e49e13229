=================
mds specification
=================

The slice ``mds`` subtracts the minimum-ionizing deposit of muons from calorimeter
clusters for one detector region of the trigger correlator. It takes the region's
clusters and linked muons event by event and stores each event's clusters by eta-phi
bin in eight SRAM macros. For each muon it finds the nearest stored cluster in the 2x2
bin neighbourhood around the muon's position at calorimeter depth and subtracts the
muon's expected deposit from that cluster's energy. When an event's muons are done,
the clusters whose residual energy is at or above a threshold leave the slice as
neutral candidates. The chip carries 18 slices, one per region, and they share no state.

The slice is one flat hard macro on ASAP7, and ``mds`` names the module, the layout
level and the sign-off configuration alike. It holds about 25,000 placed standard cells and
eight 128x64 1R1W register-file macros (``fakeregfile_128x64``). The compute clock
``clk`` carries the three streams and the whole datapath. The fabric clock ``hclk``
runs at 400 MHz, asynchronous to ``clk``, and carries only the AHB-Lite slave through
which software sets the configuration. Ports, word formats, registers and the outcome
of each collision are given in *mds interface*.

One layout serves two speed grades, a 1.0 GHz bin and a 1.2 GHz bin, which differ only
in the period of ``clk``. The layout is implemented at 1.2 GHz and signed off at both
frequencies, and each bin's sign-off runs the testbench and the power workload at its
own period. The 1.2 GHz slice is a drop-in for the slice of release 1.2, with the same
die of 247.05 x 49.41 um, the same pins and the same M9 supply straps.


Function and data flow
======================

A cluster is binned by its position with ``eta_bin = eta[9:6]`` and
``phi_bin = phi[9:7]``, so a region has 16 x 8 = 128 bins of 64 eta counts by 128 phi
counts. Four banks interleave the bins by parity, with
``bank = 2*eta_bin[0] + phi_bin[0]``, and any 2x2 neighbourhood therefore holds one bin
of each bank. Each bank has two macros, one per slot. The first cluster of a bin in an
event goes to slot 0 and the second to slot 1. A third or later cluster is dropped and
counted. There are 256 slots for at most 256 clusters, so a crowded bin is the only
loss. Macro ``2*bank + slot`` holds slot ``slot`` of bank ``bank``, and this index is
also the candidate index used to break ties in the search.

A macro word is addressed by ``{buffer[1:0], eta_bin[3:1], phi_bin[2:1]}``, which gives
each of the four events in flight 32 rows, and the row is ``address[4:0]``. The word
holds the cluster word's bits [51:0], and bits [63:52] are written as zero. Slot
occupancy is kept in 1,024 valid flops (4 buffers x 4 banks x 2 slots x 32 rows), not
in the macros. A cluster write then needs no read, a buffer is cleared in one cycle
when it is taken, and the macros' power-up contents do not matter, because the data of
a slot whose valid bit is clear is not used.

A muon is moved to calorimeter depth by bending its phi. Table entry ``eta[9:5]``
gives a propagation factor (unsigned Q4.12) and a deposit energy. The product of the
signed 16-bit curvature and the factor is rounded to nearest, ties to even, at
2\ :sup:`-12`, saturated to [-1024, 1023] and added to phi, and the sum is clamped to
0..1023 (``phi_depth``). Eta is not changed. The neighbourhood's lower corner is::

    eta_base = clamp(eta[9:6] - 1 + eta[5], 0, 14)
    phi_base = clamp(phi_depth[9:7] - 1 + phi_depth[6], 0, 6)

and its four bins are ``(eta_base + i, phi_base + j)`` for i and j in {0, 1}. It always
contains the muon's own bin and, away from the region's edges, the nearer neighbour in
each direction. The search
scores the valid slots of the four bins by
``d2 = (cluster_eta - eta)^2 + (cluster_phi - phi_depth)^2``, and a slot qualifies when
d2 is at most the window register. The winner is the smallest d2, and a tie goes to
the lowest candidate index. The winner's energy is reduced by the deposit, saturating
at zero, and only bits [15:0] are written back. A muon with no qualifying slot writes
nothing and increments the unmatched-muon counter.

As an example, let table entry 6 hold factor 0x0800 (0.5) and deposit 12 (3 GeV), the
window 100 and the threshold 40 (10 GeV). Cluster X has energy 400 (100 GeV), eta 200
and phi 400, so it is stored in bin (3, 3), bank 3, row 5. A muon with curvature 200
at eta 205 and phi 300 uses entry 205 >> 5 = 6. Its product is 409,600, which is
100 at 2\ :sup:`-12` with no remainder, so ``phi_depth`` is 400. Both ``eta[5]`` and
``phi_depth[6]`` are 0, so the neighbourhood covers eta bins 2 and 3 and phi bins 2
and 3, which includes X. X scores d2 = 25 and wins, its energy becomes 388, and it
leaves at readout with a residual of 388. Rounding matters only on a tie, where a
product of 6,144 (1.5) becomes 2 and one of -6,144 becomes -2.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - work
   * - cluster writer
     - ``cluster_writer``
     - input skid buffer, bin and slot choice, occupancy, write requests
   * - muon propagation
     - ``muon_propagator``
     - input register, table lookup, multiply and round, neighbourhood addresses
   * - bank ports
     - ``bank_port`` (x4)
     - read and write registers of one bank, write arbitration, two ``sram_128x64``
   * - search
     - ``search``, ``distance_unit`` (x DISTANCE_UNITS)
     - d2 to the candidates, window test, minimum tree
   * - update
     - ``energy_update``
     - forwarding history, select and subtract, write-back request
   * - readout
     - ``readout``
     - row reads, threshold, compaction, candidate skid buffer
   * - event control
     - ``event_control``
     - states of the four buffers, event number
   * - configuration
     - ``config_regs``, ``ahb_bridge``
     - registers on ``clk``, AHB-Lite slave on ``hclk`` and its handshake
   * - wrappers
     - ``sram_128x64``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - the only places where kit cells or macros are instantiated

Stage Mk of the muon pipeline is cycle k counted from M0, the cycle in which the muon
sits in its input register. The edge that ends Mk is thus the (k+1)-th edge after the
one that loaded the input register. The
table is for DISTANCE_UNITS = 8.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - M0
     - input register, loaded from the port when ``muon_valid`` and ``muon_ready`` are high
   * - M1
     - table lookup by ``eta[9:5]``: the entry is read during M0 and its factor [15:0]
       and deposit [31:16] are held in M1's registers
   * - M2, M3
     - signed 16 x unsigned 16 multiply
   * - M4
     - round, saturate to 11 bits, add to phi, clamp to 0..1023
   * - M5
     - neighbourhood base bins, four bank addresses, eight occupancy bits
   * - M6
     - read address in the bank ports' read registers, at the macro pins
   * - M7
     - read data (218 ps after the edge ending M6) captured in the search unit
   * - M8 to M10
     - differences, squares, sum, window test
   * - M11, M12
     - minimum tree
   * - M13
     - forwarding against the history of the muons two to ten places ahead
   * - M14
     - select against the muon directly ahead, subtract the deposit, saturate at zero,
       load the result register
   * - M15
     - write-back request travels to the bank's port write register
   * - M16
     - address, energy and mask [15:0] at the macro pins, committed at the edge ending M16

The cluster pipeline is shorter.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - C0
     - input register behind the cluster skid buffer, so ``cluster_ready`` comes from a register
   * - C1
     - bin and slot choice with a one-cycle read-modify-write of the valid bits
   * - C2
     - write request to the bank port, where a losing request waits
   * - C3
     - address, data and mask at the macro pins, committed at the edge ending C3

Each bank has one set of port write registers for its two macros. When a write-back
(requesting in M15) and a cluster write (requesting in C2) want the same bank in the
same cycle, the write-back is served. The cluster write waits in C2 and holds C1, C0
and the skid buffer, so ``cluster_ready`` falls. A write-back does not wait, which keeps
its latency fixed. Two clusters for one bin in consecutive cycles get slots 0 and 1,
because the read-modify-write in C1 sees the previous cycle's update.

DISTANCE_UNITS is the top's sizing parameter, 8 by default and legal only at 4 or 8.
At 4 the search scores candidates 0 to 3 in one cycle and 4 to 7 in the next, and
``muon_ready`` accepts one muon every second cycle. A muon's eight candidates stay in
the search unit's capture registers until their last use. Candidates 0 to 3 are tested
against the window in M10 and candidates 4 to 7 in M11, against a copy of the window
that the search unit takes at the end of M10. A readout row or a window write in the
second cycle therefore cannot change what the muon sees, and every muon uses the
window that stood in its M10, as with eight units. The stages from
the minimum tree on then run one cycle later, which puts the write-back at 18 cycles
at most, while the read stays at the edge ending M6. The forwarding history is
therefore one entry deeper than with eight units (see Forwarding and the update loop).


Forwarding and the update loop
==============================

Only the energy feeds back into the pipeline. The search uses positions alone, and a
write-back never changes a position because its mask covers bits [15:0] only, so a
stale read can hurt only at the update. A muon reads at the edge ending its M6 and
writes at the edge ending its M16. Counting edges from the muon's M0 load, the muon
j places ahead commits at edge 17 - j and the read is at edge 7. The writes of the ten
muons ahead are therefore missing from the read data, and the muon ten ahead
writes at the very edge of the read.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - muon ahead
     - its write relative to the read
     - energy taken from
   * - 1
     - 9 edges later
     - result register, selected at M14
   * - 2 to 9
     - 8 to 1 edges later
     - history, at M13
   * - 10
     - same edge
     - history, at M13 (the read's energy bits are not used)
   * - 11 or more
     - 1 edge earlier or more
     - read data

The history is a shift register of nine entries that advances each cycle. Its newest
entry is loaded from the result register at the end of M14, and a cycle without a
write-back loads an empty entry. An entry holds the bank, the slot, the 7-bit address
with its buffer bits, and the energy. At M13 the winner is compared with all entries,
and the newest match gives the energy, or else the stored energy is used. Because the
entries age by cycle and not by write-back, the history holds only the writes that the
read could not see. A buffer that is used again much later cannot match an old
entry.

At M14 the muon directly ahead has just loaded its result. A match bit registered at
M13 selects between that result and the energy from M13, the deposit is subtracted and
the difference saturates at zero. The loop from the result register back to itself is
a 2:1 multiplexer and a 16-bit subtract, and it stays inside the update unit. The
bank's port write registers sit beside the macro pins, a full cycle of wire away, so M15
carries the request to them and the macro is written in M16.

The depth of ten is set by this case. Cluster X holds 100 and each deposit is 10.
Muon A enters M0 in cycle 0 and wins X, nine muons follow that win other clusters,
and muon K enters in cycle 10 and wins X too. A's 90 is committed at the edge ending
cycle 16, which is also the edge at which K reads. At K's M13 (cycle 23) A's
write-back is the oldest history entry, so K takes 90 and writes 80. A history of nine
entries would let K take 100 from the read and write 90, and A's deposit would be lost.
Had a muon in cycle 1 also won X, it would take A's 90 from the result register at M14
and write 80, and K would find that newer 80 in the history and write 70.

With four distance units the write moves to the edge ending M17 and the read does not
move, so the muon j cycles ahead commits at edge 18 - j and the writes of the muons
up to eleven cycles ahead are missing from the read data. The history then holds ten
entries. The muons are not an even number of cycles apart at four units, because
``muon_ready`` falls only for the cycle after an accept: a muon that waits a cycle at
the port can follow the one ahead by 3 or 11 cycles. A muon accepted 11 cycles after A
on the same cluster reads at the edge of A's write and takes A's energy from the tenth
entry, and one accepted 12 cycles after A finds it in the read data.

.. list-table:: Forwarding depth for each setting
   :header-rows: 1
   :widths: 25 25 25 25

   * - DISTANCE_UNITS
     - write-back edge
     - muons missing from the read (cycles ahead)
     - history entries
   * - 8
     - 17
     - 1 to 10
     - 9
   * - 4
     - 18
     - 1 to 11
     - 10


Events in flight
================

The four event buffers are used as a ring, and each is in one of five states, which
the status register shows as 3-bit codes. All start free after a compute reset.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - state
     - left when
   * - 0
     - free
     - the first word of an event reaches C1 while the buffer is at the cluster
       pointer, and its occupancy is cleared while that word waits in C0
   * - 1
     - filling
     - the event's last cluster word leaves C3
   * - 2
     - filled
     - the event's last muon word leaves M16
   * - 3
     - searched
     - the readout starts it
   * - 4
     - reading
     - its last row has been read into the readout's row buffer (back to free)

A buffer moves on when its event's last word leaves the last stage, whether or not that
word wrote anything. An event without clusters or muons, an event whose last cluster
is dropped and one whose last muon finds nothing all advance like any other. Cluster
words wait with ``cluster_ready`` low while the buffer at the cluster pointer is not
free. ``muon_ready`` is high only while the buffer at the muon pointer is filled, and
the muon pointer moves on when the event's last muon word is accepted. The next event's
muons can thus follow at once while the last muons of the previous event are still in
the pipeline. A muon word with ``empty = 1`` passes M0 to M16 like any other but reads
and writes nothing. Nothing in a word names its event, so the two input streams must
carry the same sequence of events.

In steady state event N+1 is filling while the muons of event N are in the pipeline and
event N-1 is reading. The fourth buffer absorbs the differences in timing between the
three.


Readout
=======

The readout takes the oldest searched buffer and reads one row of it (the same address
in all eight macros) in any cycle in which no muon reads. The row and its eight valid
bits go into the readout's row buffer (8 x 52 bits), not into the search unit's
capture registers. Each valid slot whose residual (bits [15:0]) is at or above the
threshold is emitted, in order of row, then bank, then slot, one word a cycle, through
the candidate skid buffer, so ``candidate_valid`` and ``candidate_data`` come straight
from registers. The candidate word carries the bin index rebuilt from row and bank, the
slot and the 10-bit event number. The last survivor has ``last = 1``, and an event
without a survivor gives one empty last word. An event therefore gives between 1 and
256 words.

From release 2.2 a cluster whose residual is 0 is never emitted, whatever the
threshold. A candidate of zero energy carries no deposit to the particle-flow block and
only takes a word slot on the candidate stream, so the readout compares each residual
with the larger of the threshold and 1. With a threshold of 1 or more nothing changes.
With a threshold of 0, a cluster that a muon emptied and a cluster that arrived with
energy 0 are both dropped, and an event whose stored clusters all read 0 gives the one
empty last word. As an example, take threshold 0 and an event with three clusters in
output order, of energy 12, 0 and 40, where one muon with deposit 12 wins the first.
Release 2.2 emits one word, the cluster of 40 with ``last = 1``. Releases up to 2.1
emitted three words, with residuals 0, 0 and 40. The threshold register still reads
back what was written, and the counters and event numbers do not change.

Bit 0 of the floored value is a register of its own (``threshold_floor`` in
``config_regs``). It is set while the compute reset is asserted, takes ``wdata[0]`` or 1
when ``wdata[15:1]`` is 0 on a threshold write, and holds otherwise, so a write applies
from the cycle after it, as before. The readout compares with
``{threshold[15:1], threshold_floor}``. A floor of the register's output would have put
a 15-input zero detector, about 200 to 250 ps at SS, in front of the comparators, whose
paths from the threshold had 87.4 ps of slack at 1.2 GHz on the 2.1 layout (run r24).
Release 2.2 makes the change in metal on the routed 2.1 layout (see Spare cells and
metal-only changes).

A buffer is free again as soon as its last row is in the row buffer, so the cluster
writer can refill it while its last candidates are still going out. The event number
counts input events since the compute reset, starting at 0 and wrapping at 1,024. The
events counter counts events whose last word has been accepted at the port.

The three counters (dropped clusters, unmatched muons, events) are 16 bits wide and
saturate at 0xFFFF. As released in 1.2, a write to a counter subtracts its data [15:0]
from it, saturating at 0, and a count in the write's ``clk`` cycle is added after the
subtraction, saturating at 0xFFFF. Bits [31:16] are ignored. Software that reads a
counter and writes back the value it read therefore loses no count while the counter
stays below 0xFFFF, and writing 0xFFFF still clears it. A compute reset clears the
counters in every cycle it is asserted, whatever is written or counted. Releases 1.0
and 1.1 cleared a counter on any write, losing a count in the write's own cycle and
those between the read and the write. Release 1.2 makes the change as an ECO on the
routed database of release 1.1 (*mds release notes*, Release 1.2). Only the counters'
next-state logic changes, and the write data registers gain loads. No flop is added.


Configuration and the clock crossing
====================================

All configuration is kept in the compute domain (``config_regs``) beside the
propagator, which reads the table each cycle, and the datapath reads no register from
the other clock. The fabric side (``ahb_bridge``) decodes the AHB-Lite transfers,
answers the ones that need no access at once, and passes each mapped transfer across
by a four-phase handshake:

1. The ``hclk`` side registers the address, direction and write data in holding
   registers that have no reset, raises the request level and holds ``hreadyout`` low.
2. The compute side synchronizes the request, captures the held address and data,
   performs the access in one cycle and raises the acknowledge level with any read
   data in a holding register.
3. The ``hclk`` side synchronizes the acknowledge, completes the transfer with OKAY and
   the read data, and lowers the request.
4. The compute side sees the request low and lowers the acknowledge.

A new request rises only after the synchronized acknowledge of the last one has
fallen. The held buses are qualified by a synchronized level and need no synchronizer
of their own. Their paths are bounded at one compute period, well inside the two edges
of the receiving clock that the level takes to cross. Because the held address and data
have no reset, a fabric reset cannot change them under a request that the compute side
has already seen. The register map, the responses and the rules for a write that meets
a muon or a candidate in flight are in *mds interface*.


Resets
======

Both resets are asynchronous at the pins and active low. In each domain a
``reset_synchronizer`` asserts its output at once and releases it on the second clock
edge after the pin rises. Its two flops, and the AHB slave's record of an address phase
taken in reset (below), are the only flops with an asynchronous reset. ASAP7 has no scan
flop with an asynchronous reset, so they stay off the scan chains. The synchronized
reset gates the handshake outputs directly (``cluster_ready``, ``muon_ready``,
``candidate_valid`` and ``hreadyout``), so no port completes a transfer while its reset
pin is low. Other control flops reset synchronously from it, and datapath flops have no
reset. A clock gate in front of flops with a reset is enabled during reset, to avoid a
closed gate keeping stale state. Each domain sees the other's synchronized reset through
a ``synchronizer``, and the fabric side's copy of the compute reset resets to asserted,
so no transfer starts before both domains are out of reset. Both clocks must run during
reset.

A compute reset alone discards all events in flight and clears the occupancy, the
buffer states, the configuration and the counters, and it sets the sticky reset bit in
the status register. The producers and the consumer share this reset and restart at an
event boundary, so the first words accepted afterwards start a new event on each stream
and event numbers restart at 0. The AHB slave answers ERROR while it sees the compute
domain in reset and abandons a transfer in flight with ERROR.

A fabric reset alone leaves the streams and the configuration untouched. A transfer in
flight is abandoned without a response, since the master is reset too, and a write that
the compute side has already captured is still performed. The synchronized reset
asserts at any point of the ``hclk`` cycle, so at the first edge after a fall the
request flop and the gates of the held address and data can see it differently. The
gates' enables therefore leave the reset out, and the held registers load at every
edge at which the request could rise. A write cut by the reset is thus performed in full
or not at all, and a cut read never carries the previous write's address and data.

An address phase can end at an ``hclk`` edge while the slave is still in reset, for
example when ``hresetn`` rises just before an edge and the master starts at once. A flop
that the synchronized reset does not clear records such an address phase, keeps
``hreadyout`` low until the reset ends and then gives the transfer the two-cycle ERROR,
and the master does not see OKAY for a transfer that was not performed. AHB-Lite has
every master drive IDLE while ``hresetn`` is low, so no address phase to record ends
then. The pin therefore clears the record asynchronously while it is low. The record is
empty from power-up whatever state the flop starts in, and a fall drops it with no clock
edge, because the master has been reset too. The outputs also read the record through
the pin, so they show it as empty while the clear acts. The clear is released with
``hresetn``, which AHB-Lite releases after an ``hclk`` edge, and the views time that
release as a recovery arc. With both resets asserted, each domain behaves as under its own reset,
and they may be released in either order. The full behaviour at the ports is in *mds
interface*, Resets.

Minimum length
--------------

Each reset must be held low for at least 16 ``hclk`` cycles (40 ns, which is 40 ``clk``
cycles in the 1.0 GHz bin and 48 in the 1.2 GHz bin). The length follows from what each
reset has to clear, counted in the worst phase, where a synchronizer takes up to one
cycle of phase and two edges of its clock.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - step
     - ``clk``
     - ``hclk``
     - ns
   * - **compute reset**
     -
     -
     -
   * - synchronizer asserts, gates open, the control flops clear on one edge
     - 2
     -
     - 2.0
   * - fabric side sees the compute reset
     -
     - 3
     - 7.5
   * - fabric side lowers the request and starts the two-cycle ERROR
     -
     - 1
     - 2.5
   * - compute side sees the request low, so no stale request survives the release
     - 3
     -
     - 3.0
   * - longest chain (the ERROR ends at 12.5 ns, in parallel)
     - 3
     - 4
     - 13.0
   * - **fabric reset**
     -
     -
     -
   * - synchronizer asserts, the request clears on the next edge
     -
     - 1
     - 2.5
   * - compute side sees the request low
     - 3
     -
     - 3.0
   * - compute side lowers the acknowledge
     - 1
     -
     - 1.0
   * - fabric side sees the acknowledge low, so a new request cannot meet an old one
     -
     - 3
     - 7.5
   * - longest chain
     - 4
     - 4
     - 14.0

The longest chain takes 14 ns, under six ``hclk`` cycles, and it includes the two
synchronizer edges in which each domain samples the other's reset. We round it up
to 16 ``hclk`` cycles, more than twice the chain, to leave room for a synchronizer
stage that resolves an edge late in each domain and for the latency of the clock
gates. The pipelines themselves need much less, because their valid bits, the
occupancy and the skid buffers all clear on the first edge with the gates open, and 40
``clk`` cycles is longer than the 17-cycle muon pipeline in any case.


Clocks, clock gating and scan
=============================

Both speed grades use the clocks below on the same layout. In mode ``func`` the
compute period is 1,000 ps in the 1.0 GHz bin and 833 ps in the 1.2 GHz bin, and the
constraints take it from the bin's design description (``target_ns`` of ``clk``),
which the bin's sign-off names. Synthesis and the layout flow, with its trees and
repair, run at 833 ps from the 1.2 GHz bin's description. ``hclk`` stays at 400 MHz
and shift mode at 10 ns in both bins. The stream port delays do not scale with the
period, so the 1.2 GHz bin leaves the slice less of each port cycle (see Sizes and
margins). Paths between the two clocks are bounded by one compute period of the bin.

``clk`` enters on the west edge and feeds one tree along the strip. The 16 macro clock
pins hang on that register tree, each behind a clock gate of its own inside
``sram_128x64`` that opens only in a cycle with a read or a write. Other ``clock_gate``
cells sit in front of each table entry, the occupancy bits of each bank in each buffer,
the window, the threshold, each counter, the event numbers, the pipeline stages behind
their valid bits and the readout buffers. Every register that loads only on an enable (a
write, a count, an event's start) is behind a gate that opens on that enable. Where the
register has a reset, its gate also opens during reset. The 32 table entry gates hang on
one gate of the whole table, so their clock pins rest between table writes. Only control
state with a reset that can change in any cycle (valid bits, pointers, buffer states),
the forwarding history's valid bits, the synchronizers and the spare flops run free: 128
flops on ``clk`` and 43 on ``hclk`` besides the spare flops (r31). All gates are ICGs
whose test enable is ``scan_en``. ``hclk`` feeds a small tree at the west end. All paths
between the two clocks end on a synchronizer or on a held register and are bounded as
described above.

The table below gives the ``clk`` cycles in which each gate of these registers opens.
A gate that opens in any other cycle costs power and shows at no port, because most of
these registers load their own value or nothing new, so ``make check-inside`` holds every
gate to this table in each cycle.

.. list-table:: Gates of the registers that load on an enable
   :header-rows: 1
   :widths: 30 24 46

   * - gate
     - registers
     - open in a ``clk`` cycle with
   * - ``buffer_bits[b].bank_bits[k].gate`` in ``cluster_writer``
     - 64 valid bits of bank k in buffer b
     - reset, a clear of buffer b, or a cluster leaving C1 that takes a slot of bank k
       in buffer b
   * - ``table_gate`` in ``config_regs``
     - clock pins of the 32 entry gates
     - reset, or a write to any table entry
   * - ``gen_table[n].entry_gate``
     - table entry n
     - reset, or a write to entry n
   * - ``window_gate``
     - window
     - reset, or a write to the window
   * - ``threshold_gate``
     - threshold and ``threshold_floor``
     - reset, or a write to the threshold
   * - ``dropped_gate``, ``unmatched_gate``, ``events_gate``
     - the counter
     - reset, a write to the counter, or a count of it
   * - ``count_gate`` in ``event_control``
     - event number counter
     - reset, or the first word of an event in C1
   * - ``buffer[b].number_gate``
     - event number of buffer b
     - the first word of an event in C1 that takes buffer b
   * - ``number_gate`` in ``readout``
     - event number of the readout
     - the readout starting a buffer

A write opens its gates in the ``clk`` cycle of its access. A buffer is cleared while
the first word of its event waits for it in C0, in every cycle in which that word is in
C0 and the buffer is free, and the last of these cycles ends with the edge that moves
the word into C1. An empty event therefore opens the four gates of its buffer too. The
events counter counts in the cycle after the edge that accepts an event's last
candidate word. The event numbers have no reset and load only at an event's start or
the readout's start, so their gates stay shut during reset.

Every gate's clock pin hangs on the ungated part of the tree, which toggles in every
cycle, so the layout keeps the gates at the smallest size (ICGx1). The larger gates of
the DC kind load the clock with 5.75 fF against 2.13 fF, and sizing had chosen them for
121 of 154 gates in release 2.2. A gate that drives many flops gets a buffer behind it,
which runs only while the gate is open (``runs/r29-power-recovery.rst``).

Both trees are built of LVT buffers. The ``clk`` tree is then 250 to 281 ps deep at SS
(run r09), where RVT buffers gave 321 to 361 ps. The tree of release 3.0 reaches its
registers at a mean of 257.6 ps at SS and 148.3 ps at FF (r31), against 250.4 and 148.6 ps
in release 2.2, so the chip's clock balance to the slice stays. The 5% derates act on the depth below
the point where two branches part, so a shallower tree leaves less on-chip variation
between the leaves of different clock gates, which a scan hop from QN to SI has only
20 to 35 ps at FF to absorb. Hold is mended one cell at a time, in front of each short
endpoint (see ``runs/r09-tree.rst``).

Every macro input needs 50 ps of hold, a little more than a port register and the
inverter in front of the pin give at FF. The registers that launch into the macro pins
therefore get their clock one buffer (BUFx4) after the rest of their leaf, about 20 ps
at FF and 35 ps at SS, which the short setup path across the pair channel can spare.
Registers that are also the first or last flop of a scan chain keep their clock,
because registers at ports must stay within 5% of the period of the mean arrival
(41.7 ps at 1.2 GHz).

Scan uses eight chains on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``) and one on
``hclk`` (``scan_in[8]``, ``scan_out[8]``), so no chain crosses a clock. In the RTL
``scan_in`` is unused and ``scan_out`` is tied to zero. Flops are swapped for scan
flops after the floorplan and stitched by location after global placement. Each chain
takes one band of the strip, east along its lower half and back west along its upper
half, in 20 um slices. Inside a slice the flops of one clock gate follow each other,
because a shift path from one gated branch into another meets the skew between them
and needs hold cells, while one inside a branch needs none. The ASAP7
scan flop has only a QN output, so the chains invert. The reset synchronizers' flops,
the AHB slave's record of an address phase taken in reset and the macros are not on the
chains. In shift mode ``scan_en`` is 1, both clocks run
at 10 ns and the reset pins are held inactive. The macros' read and write enables are
forced off while ``scan_en`` is high. The layout flow leaves ``scan_en`` free, so that
shift paths behind the clock gates get hold repair, and sign-off holds it by case
analysis at 0 in mode ``func`` and 1 in mode ``shift``.


Floorplan
=========

The outline is 5:1 with the long edges north and south, sized to 52% utilization at RTL
freeze and fixed since then: a die of 247.05 x 49.41 um holding a core of 244.89 x
47.25 um (see Sizes and margins). The figures below are for that size, in core
coordinates of the die. Signals route on M1 to M7, and M8 and M9 carry power.

The eight macros (8.36 x 33.6 um each) stand upright in one row along the middle of the
strip, from y = 7.92 to 41.52 um. The row is centred and then snapped to the 48 nm M4
pitch, because the macro pins lie on M4 and the router reaches them only along its
tracks. They form four bank pairs over the whole length. In each pair the slot 0 macro
is placed FN and the slot 1 macro N, so their pins face a common channel of 16.4 um.
The channel holds the bank's port registers and every cell that drives a macro pin,
so the 50 ps of hold that each macro input needs is repaired there, and its rows are
wide enough for tap cells. Pairs 0 and 3 stand at the ends of the core, one micron from
its edges, since a narrow end gap would hold rows too short for taps. The length
between the pairs is shared 1 : 4 : 1, which gives gaps of 18.4, 73.6 and 18.4 um, and
the middle one is the search gap. An M5 keep-out strip along each macro's pin edge keeps
the router's vias off the ends of the macro's M4 supply bars.

Only the bank ports are fenced, into their channels. The placer puts the rest by its
connections, and in run r03 the units landed as follows (centre of each unit's cells
along the strip, from the west edge): the AHB slave at 12 um, next to its pins, the
configuration registers across the west third at 39 um, the propagator at 96 um, the
search and update units in the search gap at 120 um, and the cluster writer toward the
east at 188 um in the south band. The readout spreads along the north band. The compute
reset synchronizer sits in the middle at 141 um, near the centre of what it resets.

The plan had the table, window and threshold registers beside the propagator (review
finding R13). The placer keeps them about 57 um west of it, and the M1 lookup path
still meets at SS with the rest (run r04), so we have not fenced them. A fence for the
configuration registers was tried in run r01 and overfilled the rest of the core.

.. list-table:: Regions and their cell density (placed in run r03, and after the clock tree and repair)
   :header-rows: 1
   :widths: 18 34 12 12 12 12

   * - region
     - place (um)
     - area (um²)
     - cells placed (um²)
     - density placed
     - density routed
   * - south band
     - y 1.08 to 7.92, full length
     - 1,675
     - 869
     - 52%
     - 55%
   * - north band
     - y 41.52 to 48.33, full length
     - 1,668
     - 849
     - 51%
     - 54%
   * - pair channels (x4)
     - 16.4 x 33.6 inside each pair
     - 552 each
     - 36 each
     - 7%
     - 10%
   * - side gaps (x2)
     - x 35.3 to 53.7 and 193.6 to 212.0, macro row
     - 619 each
     - 321 and 324
     - 52%
     - 57% and 54%
   * - search gap
     - x 86.8 to 160.4, macro row
     - 2,473
     - 1,437
     - 58%
     - 63%

No region is above 70%. The channels stay nearly empty, which leaves routing room at
the macro pins, where M6 is the only east-west signal layer, and space for the hold
buffers of the macro inputs.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 58 10 20

   * - edge
     - ports
     - pins
     - span and mean pitch
   * - south
     - cluster and muon streams, on M5 over the search gap
     - 132
     - x 86.9 to 160.4 um, 0.56 um
   * - north
     - candidate stream, on M5 over the search gap
     - 74
     - x 111.5 to 151.8 um, 0.55 um
   * - west
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, ``scan_en``, ``scan_in``,
       ``scan_out``, on M4
     - 109
     - y 2.0 to 47.2 um, 0.42 um
   * - east
     - none
     - 0
     -


Spare cells and metal-only changes
==================================

Once the masks are cut, a fix should cost only metal. From release 2.1 the layout
therefore carries a reserve of spare cells, and a later change rewires them in M1 to M7
while every cell, fill cell and base layer stays where it is.

The reserve is built from groups. A group holds eleven cells and a tie cell: two NAND2,
two NOR2, two inverters, one AO22, one XOR2, two hold delay cells and one scan flop of
the design's own flop cell. A group in a bank port channel adds four larger delay
cells, because every macro input needs about 50 ps of hold at FF and a change in metal
cannot add a cell. Every spare is LVT. LVT is not restricted, so the SLVT share does
not move, and a flavour cannot be changed in metal later.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 20 50 30

   * - kind
     - cell
     - in
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - every group
   * - nand2a
     - ``NAND2x1_ASAP7_75t_L``
     - every group
   * - nand2b
     - ``NAND2x1_ASAP7_75t_L``
     - every group
   * - nor2a
     - ``NOR2x1_ASAP7_75t_L``
     - every group
   * - nor2b
     - ``NOR2x1_ASAP7_75t_L``
     - every group
   * - inva
     - ``INVx1_ASAP7_75t_L``
     - every group
   * - invb
     - ``INVx1_ASAP7_75t_L``
     - every group
   * - ao22
     - ``AO22x1_ASAP7_75t_L``
     - every group
   * - xor2
     - ``XOR2x1_ASAP7_75t_L``
     - every group
   * - delaya
     - ``HB1xp67_ASAP7_75t_L``
     - every group
   * - delayb
     - ``HB1xp67_ASAP7_75t_L``
     - every group
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - every group
   * - delayc
     - ``HB4xp67_ASAP7_75t_L``
     - bank port channels
   * - delayd
     - ``HB4xp67_ASAP7_75t_L``
     - bank port channels
   * - delaye
     - ``HB4xp67_ASAP7_75t_L``
     - bank port channels
   * - delayf
     - ``HB4xp67_ASAP7_75t_L``
     - bank port channels

Each unit gets one group for about 750 of its placed cells, and two at least, so the
channels, the event control and the west end, where the AHB slave sits, have two each.
Synthesis flattens the units and keeps only the register names, so the cell counts
below take every other cell with the unit of the first register or macro that its
output reaches (``scripts/unit_cells.tcl`` on the placed layout of run r17). With 31
groups of 12 cells and 8 channel groups of 16, the reserve holds 500 cells, 461 of them
usable and 39 ties, or 2.0% of the placed cells.

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 22 20 12 16 30

   * - region
     - instance
     - groups
     - spare flop clock
     - unit cells (run r17)
   * - search
     - ``nearest``
     - 7
     - ``clk``
     - 5,556
   * - cluster_writer
     - ``clusters``
     - 6
     - ``clk``
     - 4,827
   * - readout
     - ``candidates``
     - 4
     - ``clk``
     - 3,307
   * - muon_propagator
     - ``muons``
     - 4
     - ``clk``
     - 2,940
   * - config_regs
     - ``registers``
     - 4
     - ``clk``
     - 2,684
   * - energy_update
     - ``update``
     - 2
     - ``clk``
     - 976
   * - event_control
     - ``events``
     - 2
     - ``clk``
     - 274
   * - ahb_bridge
     - ``bridge``
     - 2
     - ``hclk``
     - 236
   * - bank_port_0
     - ``bank[0].port``
     - 2
     - ``clk``
     - 354
   * - bank_port_1
     - ``bank[1].port``
     - 2
     - ``clk``
     - 264
   * - bank_port_2
     - ``bank[2].port``
     - 2
     - ``clk``
     - 313
   * - bank_port_3
     - ``bank[3].port``
     - 2
     - ``clk``
     - 273

A unit's groups sit at equal shares of its registers, taken along the unit's longer
extent, each at the register nearest the middle of its share (the median x and median y
apart can fall between two clusters of registers), so they follow the unit wherever the
placer put it. The channel
groups stay inside their bank's channel, and no other group enters a channel. A group
is one run of cells in one row, on the nearest free sites of a row outside the macro
halos and outside the two rows at the north and south edges of the core, which lie
under the signal pins. The flow inserts the spares after the repair at placement and
before detailed placement. By then the placer has put each unit, and the clock tree
that follows takes the spare flops as sinks. The spares are FIRM, so legalization
moves the other cells around them.

Every input of a spare is tied low through its group's tie cell, and every output is
open. Gates and tie cells are ``dont_touch``, so the repairs behind the clock tree leave
them alone. The spare flops are not ``dont_touch``, because the tree builder must
connect their clock pins. Each spare flop is a sink of the ungated tree of the clock of
the registers it sits among: ``hclk`` beside the fabric side of the AHB slave and
``clk`` everywhere else. Its D, scan enable and scan input are tied low, and it is on
none of the nine chains, which keep their lengths. The spare cells take part in every
check like the other cells and are counted in the cell total. The names follow
``spare_<region>_<group>_<kind>``, for example ``spare_search_3_xor2``.

``make check-spares`` holds a layout to the two tables above: the groups of each
region, the kinds and cells of each group, the place of each group, the ties, the open
outputs and the clock of each spare flop. CI runs it on the placed layout and
``make signoff-checks`` on the final one, and it must fail on a layout with one group
removed and on one with one input untied (``make check-spares-fail``). The hand-off
folder lists the groups by region with their places (``mds_spares.txt``).

Rules for a metal-only change
-----------------------------

A change in metal is a script on the routed database of the release it fixes. It
clears ``dont_touch`` on the spares it takes, connects their pins, destroys the wires
of each touched net, routes those nets again and extracts. No cell is added, moved or
removed, so nothing is refilled. These rules hold for every such change.

- Routed databases are not committed, so the change starts from the layout rebuilt
  from the release commit. That rebuild must match the release's digest of its base
  layers (every instance with its master, location and orientation, fill cells
  included), committed as ``flow/base_layers.digest`` and written by
  ``scripts/base_digest.py``. The release run checks it (``make check-digest``), and
  it must fail on a rebuild with one cell moved (``make check-digest-fail``). The tool
  versions of the release stand in the tools notes, because another version can place
  cells elsewhere.
- Each speed grade has its own sign-off configuration for the change, with that
  grade's limits, the same ``[frozen]`` table (``base_layers``, ports, pins, pin order,
  outline, clock tree, and the M8 and M9 layers) and the same goals (no cell added,
  removed, resized or moved), so that neither grade ships without timing, port skew and
  power at its own period. ``make signoff`` runs both.
- A spare flop that joins the logic joins the nearest chain of its clock in metal,
  with its scan input from the chain, its scan output onward and its scan enable on the
  local ``scan_en`` net, so full scan is kept. A function that needs a gated register
  uses a hold multiplexer in front of an ungated spare flop.
- A fix at a macro input changes the D logic of the existing port register, which
  keeps its hold cells, rather than adding a register.
- The RTL, model and testbench changes stand as patches in ``eco/``, which make applies
  to a copy under ``build/eco/src``, so that the release's own sources still rebuild its
  layout. Equivalence proves the changed netlist equal to the patched RTL. The next new
  layout folds the patches into the sources, as release 3.0 did with 2.2's.

The zero-residual change of release 2.2
---------------------------------------

Release 2.2 made the first such change, with ``flow/zero_residual.tcl`` on the final
database of the 2.1 layout (commit c8eefa5). It found by query of the netlist the
inverter behind threshold bit 0, the write and hold enables and the reset of the
threshold flops and the write data, and built a 15-input zero detector on the write data,
the floor and the register's multiplexer from 19 spare gates and one spare flop of five
groups near the threshold register, leaving the bank port channels' groups alone. It
destroyed and rerouted the wires of the 47 nets whose pins changed, checked that no
instance had moved and listed the spares it took (``runs/r24-zero-residual.rst``).
Release 3.0 folds the rule into the RTL, so the floor is an ordinary register of
``config_regs`` (``threshold_floor``) on the new layout, and its spare reserve is whole
again.

Output drivers of release 3.1
-----------------------------

Every output port (the stream and candidate ports, the AHB outputs and ``scan_out``) is
driven by a buffer of at least BUFx2 drive that stands next to its pin: within 10 um of
the row nearest the pin, counted from the buffer's centre. A hold or delay cell, a logic
gate or a flop never drives a port, and hold delay that an output needs stands ahead of
its buffer. ``scripts/output_drivers.py`` holds a layout to this rule (``make
check-output-drivers``). On the 3.0 layout it found 74 outputs on an HB1xp67 that the
hold repair had put in the place of the port buffer: ``cluster_ready``,
``candidate_valid`` and ``candidate_data[71:0]``.

Release 3.1 mended them on the routed 3.0 layout with a change stage that gave each an
SLVT BUFx2 at the nearest free sites of the six rows nearest its pin, rerouted only the
port nets and the new nets, and wrote a new base-layer digest. Release 5.0 lays the strip
out again with the port stage below, which gives every output its buffer from the start,
so main no longer builds the change. Release 3.1 is rebuilt from its own commit (README,
Releases).


The 2:1 outline of release 4.0
==============================

A chip floorplan that does not stack the slices as strips takes the same slice in a
squarer outline. Release 4.0 adds it as a second layout of the same netlist (release
3.1's RTL at ``DISTANCE_UNITS`` = 8), with the same clocks, modes, port budgets and pin
edges, signed off at both speed grades. In release 4.0 its level
``flow/2to1/`` had stages of its own for the floorplan, the port stage, placement and the
netlist for equivalence. Since release 5.0 these are the flow's stages for both outlines
(One flow for both outlines, below), and the level holds its settings and pin table.

The die is 157.518 x 77.49 um (see Outline of the 2:1 derivative). The macro cannot be
turned, and two rows of macros with a channel between them would need 81 um of a 75.3 um
core, so the eight macros stay in one row of four bank pairs with the strip's 16.4 um
channels, slot 0 FN and slot 1 N as in the strip. The pairs span 132.5 um. Pairs 0 and 1
and pairs 2 and 3 stand halo to halo (2.0 um apart), which leaves a gap of 16.88 um
between pairs 1 and 2 whose rows (14.88 um between the halos) are wide enough for taps.
A 2 um gap holds no row.

The macros' data pins lie in their lowest 9.2 um and face south, so the row is moved
north and the band facing the data pins is the deeper one: 45 rows (12.16 um) north of
the macro halos and 27.41 um south of them, with the macros from y = 29.568 to 63.168 um
on the M4 pitch. This arrangement was compared at placement with the row at mid-height
(run r38), by the worst paths of the macro reads and of the macro inputs, the update loop,
the muon's fan-out to the distance units, congestion and each band's density.

.. list-table:: The two arrangements at placement (run r38, SS, 833 ps, placement parasitics)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - row at mid-height
     - row moved north (chosen)
   * - macro read to the capture registers, worst slack (ps)
     - 490.1
     - 496.5
   * - macro inputs (address, write data, enables), worst slack (ps)
     - 91.5
     - 115.5
   * - update unit's endpoints, worst slack (ps)
     - 150.3
     - 47.4
   * - muon propagator to the distance units, worst slack (ps)
     - 586.3
     - 559.6
   * - ``clk`` worst slack placed / after global routing (ps)
     - 43.0 / 19.9
     - 42.3 / 16.6
   * - global routing overflow (tracks)
     - 0
     - 0
   * - density south band / north band / macro row
     - 56.2% / 55.1% / 21.5%
     - 57.1% / 53.2% / 21.1%

The moved row gains 24 ps on the macro inputs, where the update's write-back reaches the
chosen bank, and it keeps the units where the plan puts them: the cluster writer, the
muon propagator and the update in the south band, the readout in the north band by the
candidate pins, and the configuration registers and AHB slave at the west end. With the
row at mid-height the placer put the cluster writer in the north band, away from its
pins. The update's 47.4 ps is its 16-bit subtract loop on small RVT cells, which the
repair behind the tree sizes up (the routed layout meets 833 ps with 50 ps to spare), and
the other differences are within a few ps. The search unit spreads over the middle gap
and the north band, and its read data still meet with 496 ps to spare.

The pins follow a table of the outline's own (``flow/2to1/pin_table.txt``, written by
``scripts/derivative_pins.py``), bus by bus in bit order at one pitch within each bus:

.. list-table:: Pins of the 2:1 outline
   :header-rows: 1
   :widths: 12 56 12 20

   * - edge
     - ports, in order from the west end or the south end
     - layer
     - pitch
   * - south
     - ``cluster_data[0]`` to ``[63]``, ``cluster_valid``, ``cluster_ready``, then
       ``muon_data[0]`` to ``[63]``, ``muon_valid``, ``muon_ready``, each stream centred
       in its half of the edge (x 3.516 to 75.276 um and 82.236 to 153.996 um)
     - M5
     - 1.104 um
   * - north
     - ``candidate_data[0]`` to ``[71]``, ``candidate_valid``, ``candidate_ready``,
       centred (x 38.460 to 119.052 um)
     - M5
     - 1.104 um
   * - west
     - ``hwdata``, ``haddr``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``hrdata``, ``hreadyout``, ``hresp``,
       ``scan_en``, ``scan_in``, ``scan_out`` (y 2.460 to 75.036 um), with ``clk`` near
       the middle of the edge
     - M4
     - 0.672 um

The grid is the strip's, laid out by the same script over the new outline: M1 and M2
rails, M5 straps every 3.24 um and four M5 straps of each net over each macro, M6, M7,
M8 and M9 straps, and the supply pins on M9.

The layout carries the spare reserve by the tables above (39 groups, 500 cells) and a
base-layer digest of its own (``flow/2to1/base_layers.digest``).


One flow for both outlines (release 5.0)
========================================

Both outlines run the same stages. An outline is a level, ``flow/strip/settings.tcl`` or
``flow/2to1/settings.tcl``, which ``flow/settings.tcl`` reads at its end for the
``LEVEL`` that make passes (``strip`` by default, ``2to1`` for the ``derivative-*``
targets). A level holds only its die, its macro row (fixed gaps between pairs, shares of
the rest, and the row's height), its pin table, and its tuning values, each chosen from
that level's own reports:

.. list-table:: Tuning values of the levels
   :header-rows: 1
   :widths: 34 33 33

   * - value
     - strip
     - 2:1
   * - inputs whose port buffer is a hold buffer
     - ``cluster_data``, ``muon_data``
     - every stream input
   * - inputs with hold cells on their branches
     - ``cluster_valid``, ``muon_valid``, ``candidate_ready``
     - none
   * - rows searched for a port's cells
     - 12
     - 12
   * - tree skew target
     - 40 ps
     - 40 ps
   * - delay buffer of the macros' launch registers
     - BUFx4 RVT (the macro pins need about 50 ps of hold)
     - BUFx4 LVT (no macro input short of hold)
   * - root buffer of the fabric clock's tree
     - BUFx12f LVT
     - none

Port stage
----------

Right after scan insertion the port stage (``flow/ports.tcl``) gives every port but the
clocks a buffer of its own, named ``input_`` or ``output_`` and the port's name
(``output_candidate_data_5``), at the nearest free sites to its pin. Every buffer is placed
first, and then each register that a buffer alone serves or is fed by (the skid buffers'
input and output registers, the propagator's input register) is placed beside its buffer,
so that on a crowded edge a register never takes the sites that a later port's buffer
needs. The strip's west edge holds the AHB, reset and scan pins, and between y 6.8 and
42.6 um its rows start only beside pair 0's halo, 11.5 um from the edge. Each piece of a
row that the macros cut is therefore ranked by its own distance from the pin, and the
port's cells go to the nearest free sites of the 12 nearest pieces. Buffers and registers
stand FIRM, so that placement and legalization leave them where they are, and the buffer
and its net to the pin are dont_touch, so that repair and port buffering leave them alone.
The scan ports reach their chains only at stitching, so their buffers come in the same
way at detailed placement, where the flow's own port buffering is not run.

Every output and the AHB, reset and scan inputs take an LVT BUFx2. An input takes a hold
buffer (HB4xp67) as its port buffer only where its setup allows it, because the cell
behind an input port drives all of the port's loads (an HB4xp67 took 166 ps at SS on
6.9 fF). That suits the data bits, whose buffer feeds one port register and which keep
about 300 ps of setup to spare at 833 ps. On the strip the handshake inputs
(``cluster_valid``, ``muon_valid``, ``candidate_ready``) drive the tightest port paths,
and ``cluster_valid`` and ``cluster_ready`` stand 56 um apart, so they keep a BUFx2 and
take hold cells only on the branches that need them. The strip's data pins lie within
x 87 to 160 um, so the cluster writer and the propagator gather them over about 75 um.
On the 2:1 outline every stream input takes the hold buffer, as in release 4.0.

In the flow's own timing ``scan_en`` is free, so that shift paths get hold repair, and its
paths into the ``hclk`` registers would take the crossing bound of one compute period
without clock latency while its input delay counts from the compute clock's mean arrival.
The constraints bound those paths in the flow by one compute period with both clocks'
latency counted. Both sign-off modes hold ``scan_en`` constant and never time them.

Hold procedure
--------------

Each endpoint below the margin at FF, and then at SS, takes one hold cell in front of its
pin, round by round. An output's hold cell goes on the net from its register to the port
buffer, in front of the buffer's input, and the cell behind an input port's buffer goes
in after the buffer, so no hold or delay cell, gate or flop drives a port, and the output
driver rule of release 3.1 holds on the placed and the final layout of each outline
(``make check-output-drivers`` and ``make derivative-check-output-drivers``). The SS pass
was added when a scan enable path into a register of the later macro launch of the 2:1
layout fell 2.3 ps short at SS alone after global routing (run r42). An endpoint with too
little setup slack for a cell goes to the repair command, with a margin just under 0,
because with a positive margin that command pads every endpoint that meets hold narrowly.

At global routing, after setup repair, the repair command's power recovery sizes down or
moves to a slower threshold the cells of paths with more than 5 ps of setup slack, and
hold is mended after it. Without it the strip stood 0.27 nJ over the slice's own energy
goal (r60). Where the incremental update of the routes after repair leaves overflow, every
net is routed again.

Release 1.1's hold targets count hold cells added behind the input ports' own buffers
(at most 55) and on scan hops and register paths (at most 100). The inputs whose port
buffer is a hold buffer are reported beside that count with their delay and their area
against a BUFx2 (``make hold-report``, line ``port hold buffers``).

Clock trees
-----------

The input capture registers, which the stream inputs feed, are clocked at the mean clock
arrival of all registers or after it, never ahead, and within 10 ps of the registers that
they drive (review row W2). After the tree is built, a branch that holds a capture register
and arrives ahead of the mean at SS takes a delay buffer: at a clock gate's output, so that
all of its leaves move together, or in front of the capture registers of one leaf net of the
ungated tree. The buffer is sized down from BUFx2 to BUFx12f until the capture registers
land at or after the mean and within 10 ps of the registers that they drive, and is taken
out again where no size lands there. The smallest delay that a buffer adds is about 17 ps,
so a branch a few ps ahead keeps its clock.

The chip balances its clock trees to the insertion delays of each outline's views, so the
mean arrival of ``clk`` and of ``hclk`` at the port registers stays within 10 ps of the
outline's last release at SS and at FF (release 3.1 for the strip, 4.0 for the 2:1 layout),
measured on both layouts by ``scripts/clock_insertion.tcl``, one corner a session, and
compared by ``make check-insertion``. On the strip, the tree builder hung four weak
buffers of the fabric clock straight on its pin, to reach the AHB port registers fixed
along the west edge, and ``hclk`` arrived 10.7 ps later than in release 3.1 at SS (run
r54). The strip's level therefore puts one BUFx12f root buffer on the pin, as 3.1's tree
had, and keeps the tree builder's buffers below it. Sizing every buffer of that tree up
instead loaded the pin further and cost the slice's own energy goal (r57, r61).

IR drop shares
--------------

The chip's grid was planned to the IR drop that each outline's integration notes gave it:
0.50% (3.51 mV) per rail for the strip in the 1.2 GHz bin, 0.74% on VDD and 0.56% on VSS
for the 2:1 layout. Each outline's drop inside the slice stays within that share at both
grades, held by a goal on sign-off's figure of the worse rail (``ir_drop_share_mv``) and
by ``make check-ir-share``, which reads each rail in both grades' reports.

Netlist change on the routed layouts
------------------------------------

The mend of the AHB slave under ``hresetn`` came after both outlines had been laid out and
signed off (commit 9f77ee0, runs r64 and r65). It touches six inputs of registers and ports,
so both layouts keep their placement, tree and routes and take the new netlist as a change
(``flow/netlist_change.tcl``). The layouts of 9f77ee0 are rebuilt from that commit and held
to their final DEFs (``make base-layouts``). The change then starts from each routed database
before fill, keeps its scan cells and chains, places and routes the cells of the change, and
goes on through the flow's routed repair, fill and final stages. A layout of the new netlist
from the floorplan (``LAYOUT_CHANGE=0``) gave the strip a deeper clock trunk and 253 more hold
cells, which put it 0.73 nJ over the slice's own energy goal at 1.2 GHz (run r77).

The record's asynchronous clear, which came after release 5.0, is laid on the same base
layouts in the same way (run r91). Synthesis names a register anew when it gains a reset,
and no scan flop has one, so the change lets such a flop leave its chain and has the next
flop take its scan input. Any other flop that the new netlist lacks stops the change. The
``hclk`` chain thus holds 85 flops.


Sizes and margins
=================

Core size
---------

The core is sized from a cell estimate, which the first synthesis replaces. The estimate
counts 7,000 scan flops at 0.36 um² and 43,000 other cells at about 0.08 um², which
gives 5,968 um² of cells. With the eight macros (2,247 um²) that is 8,215 um², or
15,800 um² at 52%, and 282 x 56 um at 5:1. We expect the distance units to come out
smaller than their estimate, because the 2x2 neighbourhood bounds the differences (see
the d2 bound below).

.. list-table:: Unit estimates
   :header-rows: 1
   :widths: 46 18 18 18

   * - unit
     - flops
     - other cells
     - area (um²)
   * - ``ahb_bridge``, reset synchronizers
     - 180
     - 700
     - 121
   * - ``config_regs`` (table 1,024 flops)
     - 1,110
     - 3,000
     - 640
   * - ``muon_propagator``
     - 700
     - 7,500
     - 852
   * - ``cluster_writer`` (occupancy 1,024 flops)
     - 1,400
     - 3,800
     - 808
   * - ``search`` with eight distance units
     - 1,800
     - 13,000
     - 1,688
   * - ``energy_update``
     - 470
     - 1,500
     - 289
   * - ``bank_port`` (x4)
     - 600
     - 3,200
     - 472
   * - ``readout``
     - 700
     - 2,800
     - 476
   * - ``event_control``
     - 60
     - 500
     - 62
   * - clock tree and repair buffers
     -
     - 7,000
     - 560
   * - total
     - 7,020
     - 43,000
     - 5,968

The first synthesis (run r01) gave 21,028 cells, 6,484 of them registers and 154
clock gates, and 3,329 um² of cells besides the macros, with DISTANCE_UNITS at 8,
its largest legal value. The core is therefore 244.9 x 47.3 um at 52.3%. The
registers came out close to the estimate, but the logic between them is a third of
it, for three reasons. The 2x2 bound makes each distance unit an 8-bit and a 9-bit
square with a 17-bit sum and compare, about 460 cells, so the eight units and their
minimum tree take about 5,200 cells where 14,800 were estimated. The propagation
multiply is a single 16 x 16 radix-4 Booth array of about 1,400 cells, against 8,200
estimated. And most of the other units are registers with a few gates each (the
occupancy and table arrays, the pipeline stages). The clock tree and repair then add
about 5,400 cells (run r03), so the routed slice held 26,402 cells, and 23,639 once the
hold repair had been cut to its causes (run r06), and 23,423 with the LVT tree of
release 1.1 (run r09). We neither pad
nor cut the function to reach the first estimate of 50,000. The planned size is
therefore corrected to about 25,000 placed cells, and the limit on synthesized cells
is taken from that figure.

.. list-table:: First synthesis by unit (DISTANCE_UNITS = 8)
   :header-rows: 1
   :widths: 60 20 20

   * - unit
     - cells
     - flops
   * - ``cluster_writer``
     - 5,835
     - 1,262
   * - ``search`` (eight distance units of about 460 cells)
     - 5,248
     - 1,574
   * - ``config_regs``
     - 3,220
     - 1,191
   * - ``readout``
     - 2,371
     - 1,181
   * - ``muon_propagator``
     - 1,442
     - 457

Outline at RTL freeze
---------------------

The outline was sized once, at RTL freeze (commit 1d2941f), and is a constant of the
layout settings from then on, so that a later netlist cannot move the block's
footprint under the chip. The frozen netlist has 3,801.6 um² of standard cells when
every flop is counted at its scan twin's size, and the eight macros add 2,247.2 um²,
so 6,048.8 um² at 52% asks for a core of 11,632 um². Held to a 5:1 die with 1.08 um
margins, the core height comes out at 47.25 um, which is exactly 175 rows of 0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size (um)
     - area (um²)
   * - die
     - 247.05 x 49.41
     - 12,206.7
   * - core, inside 1.08 um margins
     - 244.89 x 47.25
     - 11,571.1
   * - starting utilization
     -
     - 52.3%

The floorplan stage computes the same cell area for whatever netlist it is given and
stops when it fills more than 55% of the frozen core. That leaves about 5% of growth
over the frozen netlist for a tool version or an ECO. Past it, the tree and repair
would carry the routed utilization well beyond the 57% that routed clean (run r03),
and the block would need a new plan rather than a squeeze. The floorplan check fails
on any other die or core outline.

Outline of the 2:1 derivative
-----------------------------

The 2:1 outline keeps the strip's die area, so the same cells and macros start at about
the same utilization, and its width over height must lie between 1.95 and 2.05. On the
row and site grid, with the strip's 1.08 um margins, a core of 279 rows (75.33 um) and
2,877 sites (155.358 um) gives the largest die within the area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size (um)
     - area (um²)
   * - die, width over height 2.033
     - 157.518 x 77.49
     - 12,206.1
   * - core, inside 1.08 um margins
     - 155.358 x 75.33
     - 11,703.1
   * - starting utilization (release 3.1's netlist, 5,996.1 um² with the macros)
     -
     - 51.2% (the strip's core 51.8%)

The floorplan stage measures the utilization of both outlines on the same netlist, and
``make derivative-check-floorplan`` holds the 2:1 outline to 52% within one point, as the
strip's check does. The wider of the two grid choices leaves the gap between pairs 1
and 2 at 16.88 um.
A core of 280 rows would be 0.54 um narrower and leave 14.34 um of rows in that gap,
close to the 14 um below which rows get no taps.

M7 read path
------------

The read data of the outer pairs travel about 130 um to the search unit. The macro has
a typical-only timing view (0.7 V, 25 C), so it is timed at SS and FF with a 10%
derate, and this budget is an estimate. The items are the same in both bins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 1.0 GHz bin (ps)
     - 1.2 GHz bin (ps)
   * - macro access, 218 ps with the 10% derate
     - 240
     - 240
   * - wire from the outer pair, about 130 um
     - 130
     - 130
   * - setup uncertainty
     - 30
     - 30
   * - capture flop setup
     - 10
     - 10
   * - total
     - 410
     - 410
   * - cycle
     - 1,000
     - 833
   * - left
     - 590
     - 423

What is left covers the skew between a gated macro clock and the capture flops.
The same distance bounds the M5 path to the far read registers and the M15 path to the
far write registers, each of which has a full cycle for the wire.

Timing budgets at 1.2 GHz
-------------------------

The layout is implemented at 833 ps, so the 1.2 GHz bin sets the budgets of the paths
that the pipeline fixes. The table below derives them again for that period. The M7
items are the planned ones above, and every other item is rounded from the worst path
of its kind on the final layout of run r15 at SS. A register path has the whole
period. A port path has the period less the port delay, counted from the mean clock
arrival at the port registers, which gives 433 ps for an input and 383 ps for an
output. The crossing and reset bounds are timed without clock latency against their
own limits.

.. list-table:: Budgets at 833 ps
   :header-rows: 1
   :widths: 24 10 52 14

   * - path
     - limit (ps)
     - items (ps)
     - left (ps)
   * - M7 read, macro to the search unit's capture registers (estimate)
     - 833
     - the four items of the M7 table above, 410 in all
     - 423
   * - M14 update loop in ``energy_update``
     - 833
     - clock to Q 110, 2:1 select 55, 16-bit subtract 330, saturate 25, setup 20,
       uncertainty 30
     - 263
   * - M15 write-back to the far bank's port registers
     - 833
     - clock to Q 145, fan-out of the request 220, wire and the port's write select
       230, setup 50, uncertainty 30
     - 158
   * - M0 to M1 table lookup, into the propagator
     - 833
     - clock to Q 145, index decode and fan-out 130, select of the 32 entries 310,
       setup 25, uncertainty 30
     - 193
   * - C1 valid-bit read-modify-write in ``cluster_writer``
     - 833
     - clock to Q 70, buffer and bin decode with fan-out 285, valid-bit select and slot
       choice 330, setup 20, uncertainty 30
     - 98
   * - stream input (``muon_valid`` to the ready register)
     - 433
     - input buffer and handshake logic 285, setup 20, uncertainty 30
     - 98
   * - stream output (``cluster_ready``)
     - 383
     - clock to Q 130, inverter and reset gate 90, output buffer 50, uncertainty 30
     - 83
   * - enable of a macro clock gate
     - 833
     - clock to Q 135, inverter 35, gate setup 70, uncertainty 30
     - 563
   * - crossing from ``clk`` to ``hclk``
     - 833
     - clock to Q 60, reset buffers and wire 220, setup 40
     - 513
   * - crossing from ``hclk`` to ``clk``
     - 833
     - clock to Q 105, logic 90, setup 30
     - 608
   * - reset pin ``rst_n`` to its synchronizer
     - 500
     - buffers and wire 125, recovery -15
     - 390

Run r15 is the first layout at 833 ps. The table below gives the worst path of each
kind at SS, in mode ``func`` with ``scan_en`` at 0, on the placed database with ideal
clocks and estimated wires and on the final layout with propagated clocks and
extracted parasitics. Figures through the macro are estimates.

.. list-table:: Worst paths at 833 ps in run r15 (SS, slack in ps)
   :header-rows: 1
   :widths: 16 32 9 34 9

   * - path
     - worst at placement
     - slack
     - worst on the final layout
     - slack
   * - M7 read (estimate)
     - ``bank[3]`` slot 1 macro to ``nearest.capture[7]``
     - 479.8
     - the same
     - 484.6
   * - M14 update loop
     - ``update.result_energy[11]`` to ``[6]``
     - 272.8
     - ``update.result_energy[1]`` to ``[7]``
     - 265.2
   * - M15 write-back
     - ``update.write_request[3]`` to ``bank[3].port.write_enable[0]``
     - 134.1
     - the same
     - 130.6
   * - M0 to M1 lookup
     - ``muons.eta_0[5]`` to ``muons.factor_1[8]``
     - 279.7
     - ``muons.eta_0[6]`` to ``muons.carried_1[6]``
     - 177.1
   * - C1 read-modify-write
     - ``clusters.input_buffer.out_data[22]`` to ``clusters.c1_occupied[0]``
     - 6.5
     - ``clusters.fill_pointer[1]`` to ``clusters.c1_occupied[0]``
     - 78.6
   * - stream inputs
     - ``muon_valid`` to ``muons.ready_held``
     - 24.2
     - ``candidate_ready`` to the enable of ``candidates.output_buffer.spare_gate``
     - 58.3
   * - stream outputs
     - ``compute_reset_sync.rst_n_out`` to ``candidate_valid``
     - 102.4
     - ``clusters.input_buffer.spare_valid`` to ``cluster_ready``
     - 57.1
   * - macro clock gates
     - ``bank[1].port.write_enable[1]`` to its slot 1 write gate
     - 578.7
     - ``bank[0].port.read_enable[1]`` to its slot 1 read gate
     - 500.3
   * - crossing, ``clk`` to ``hclk``
     - ``compute_reset_sync.rst_n_out`` to ``bridge.compute_reset_sync.first_stage``
     - 557.2
     - the same
     - 512.2
   * - crossing, ``hclk`` to ``clk``
     - ``bridge.request`` to ``registers.request_sync.first_stage``
     - 604.2
     - the same
     - 607.7
   * - reset bound
     - ``rst_n`` to ``compute_reset_sync.rst_n_out``
     - 249.4
     - the same
     - 389.6
   * - M5 to M6 read enable
     - ``muons.stage_valid[5]`` to ``bank[1].port.read_enable[0]``
     - 51.3
     - ``muons.carried_5[27]`` to ``bank[3].port.read_enable[0]``
     - 52.9

The slack on the final layout differs from what the budget leaves by the clock skew
between the two ends of a path, less the reconvergence pessimism. In run r15 it cost
most where the path ends on a clock gate, which sits higher in the tree than the
registers. The macro clock gates lose 64 ps against the bank port registers that
drive them, and the gate behind ``candidate_ready`` loses 92 ps against the mean
arrival that the input delay counts from. The M7 read gains about 60 ps instead,
because its wire took about 35 ps on the final layout and not 130. Its capture flop,
a scan flop, needed 32 ps of setup, and the gated macro clock reached the macro 23 ps
after the clock of the capture registers.

At placement the C1 read-modify-write and the ``muon_valid`` input were the tightest
paths, at 6.5 and 24.2 ps, and the repair behind the tree brought them to 78.6 and
60.9 ps. On the final layout the stream ports are the tightest of these budgets, with
57 to 86 ps on the six port groups. The worst setup path of the final layout belongs to
none of them. It is the sum of squares in a distance unit
(``nearest.one_cycle.unit[2].scorer.sum_row[0]`` to ``distance[16]``), at 24.3 ps. The
lookup from a table register itself (``registers.gen_table[21].entry[22]`` to
``muons.carried_1[6]``) has 334.6 ps, and the ``hresetn`` bound 478.8 ps. Timed at
1,000 ps, the same final layout has at least 191.3 ps of setup slack on ``clk`` and
224.1 ps at the stream ports.

Forwarding depth and write-back latency
---------------------------------------

The read is at the edge ending M6 (edge 7) and the write at the edge ending M16 (edge
17), so ten muons ahead are hidden from the read. One is covered by the select at M14
and nine (two to ten ahead) by the history at M13. The write is committed 17 cycles
after the input register, against the limit of 20 in the Statement of Work, Fixed by
the architecture, which leaves 3 cycles. At DISTANCE_UNITS = 4 it is at most 18.

Cluster and output cycles
-------------------------

A full event has 256 clusters and 16 muons. Each write-back takes one bank's write
port for one cycle and can hold one cluster write back by a cycle, so an event needs at
most 256 + 16 = 272 cluster cycles against 300, a margin of 28 cycles. The readout
emits at most 256 words an event, one per cycle, and its 32 row reads use cycles
without a muon read, of which there are at least 284 in each 300. Both the cluster
side and the candidate side therefore fit in 300 cycles, and the workload run measures
the figure (see Verification).

d2 bound
--------

The clusters of the neighbourhood and the muon itself lie within two bins in each
direction, so ``|d_eta|`` is at most 127 and ``|d_phi|`` at most 255. Hence
``d2 <= 127^2 + 255^2 = 81,154``, which fits in 17 bits. A distance unit needs an
8-bit and a 9-bit signed difference, 14-bit and 16-bit squares and a 17-bit sum. The
window register is 21 bits wide, and any window of 81,154 or more admits all valid
candidates.

Power and the grid
------------------

The macro's view charges 1.345 pJ on each edge at each of its two clock pins. Left on
the free-running tree, the clock pins alone would draw 5.4 mW a macro, or 43 mW for the
eight, and sign-off adds the specification's 3 mW per macro on top. Each macro clock
therefore has a gate of its own. On the workload a macro sees 48 read cycles (16 muons and 32 rows) and 34
write cycles (32 clusters and 2 write-backs on average) in 300, about 0.74 mW of
clock-pin power. With the access energy and the 3 mW added, that is about 3.8 mW a
macro.

.. list-table:: Power on the workload (estimates)
   :header-rows: 1
   :widths: 70 30

   * - part
     - mW
   * - eight macros at about 3.8 mW
     - 30
   * - logic and clock tree
     - 25
   * - total
     - 55
   * - measured by sign-off on the workload (run r04)
     - 33.8

These figures rest on the macro's typical-only view. The plan's 55 mW over the frozen
die of 247.05 x 49.41 um (0.0122 mm²) is about 4.5 W/mm², and the workload measured
34.9 mW at 1.2 GHz, about 2.9 W/mm² (run r22), so the grid is a dense mesh to M9 from the
first floorplan. It has M1 rails, M5 and M6 straps with at least two M5 straps of each net
across each macro to reach its M4 supply pins, and M8 and M9 straps, with the block's
supply pins on M9. At 0.7 V the slice draws about 80 mA, and the limit of 3% per rail
is about 21 mV. The IR check on the first routed layout read 0.50% on each rail (run r04), with the block's M9 pins as ideal supplies.
The M5 straps stand every 3.24 um. The first M5 strap beside a macro is cut by the macro
grid's halo, and at the earlier pitch of 5.4 um the M1 rails there ran up to 5.3 um past
their last via to M5. Clock buffers on such rail ends set the drop of release 2.0
(1.03%, run r17), and with a strap within about 2 um of every rail end the drop is back
at the macro pins (0.50%, run r22).


Verification
============

The specification and a bit-exact Python reference model come before the RTL. The
top-level testbench is self-checking against the model and is written from this
specification and *mds interface*. Its runs are below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - ``workload``
     - full events (256 clusters, 16 muons) back to back, bit-exact against the model.
       It prints ``FIGURE cycles_per_event N``, the steady-state spacing of event ends
       at the candidate port, which must be at most 300, and gives the activity for power.
   * - ``forwarding``
     - muons winning one cluster at all distances from 1 to 11 places, and one-muon
       events hitting the same bin and slot every fourth event, when a buffer is reused
   * - ``events``
     - unmatched last muon, empty muon event, empty cluster event, dropped last cluster
       and empty words inside an event, each followed by more events, producers that
       take back words not yet accepted, and 1,090 events, so that the event number
       wraps at 1,024
   * - ``extremes``
     - region edges and clamps, propagation saturation, phi clamps at both ends and
       round-half-even ties, residuals at and below zero, the threshold at both ends,
       equal distances, and ``candidate_ready`` low for hundreds of cycles at a time
   * - ``saturate``
     - the dropped-cluster and unmatched-muon counters up to saturation
   * - ``midconfig``
     - window, threshold and table writes while muons and rows are in flight, where
       the bench accepts each outcome that the model allows for the write's timing.
       A muon accepted after a window or table write has completed must use the new
       value. It starts with 16 window writes on muons back to back, issued 0 to 15
       ``clk`` cycles after the first muon of their event. At DISTANCE_UNITS = 4 some of
       them land between the two halves of a muon's search, and every muon there would
       give a third result if its halves were tested against different windows.
   * - ``compute_reset``
     - compute reset alone in mid-traffic at the minimum length and at random phases,
       in each cycle from three before an AHB transfer's address phase to eleven after
       it, an access at each of the first six ``hclk`` edges after it ends, a reset
       while a buffer is half filled, and the sticky status bit
   * - ``fabric_reset``
     - fabric reset alone in mid-traffic, with the streams checked bit-exact, an AHB
       access at every distance from the edge where the reset ends, and one at each of
       the second to seventh ``hclk`` edges after it, served from the fifth
   * - ``both_resets``
     - both resets together and released in either order, with an access right after
   * - ``ahb``
     - all registers, reset values, each ERROR case, IDLE and BUSY, ``hready`` low
       from another slave, back-to-back transfers, counter clears
   * - ``random`` (two runs)
     - random traffic with random gaps, backpressure and words taken back by the
       producers, and status reads checked against the ring order of the buffers and
       the states that the port events allow, one with ``hclk`` at 2,503 ps

Release 2.2's bench, which release 3.0 folded into ``tb/`` and the case generator, keeps
the twelve runs and adds to three of them. ``extremes`` gains four segments at
thresholds 3, 2, 1 and 0, each of 22 events with residuals of 0, of the threshold less
one, of the threshold and above it. The zeros come from clusters emptied by exactly one
or two deposits, from subtractions that saturate and from clusters that arrive with
energy 0. Five events in each segment have every stored cluster below the threshold,
and 10 to 15 have their last stored cluster below it (in row 31, in a row after every
survivor, in the survivor's own bin, and behind zeros over several rows).
``midconfig`` gains a segment of threshold writes 0, 2, 0, 1, 2, 1, 0 in traffic on rows
that hold residuals 0, 1, 2 and 3, each write followed by a read-back and by an event
checked at the new value. ``compute_reset`` writes 2 and reads it back, resets the
compute side alone, reads 0 back and then sends clusters of energy 0, none of which may
leave. Only the threshold-0 events fail on the 2.1 RTL, and ``extremes`` fails at
threshold 2 on a copy whose floored bit 0 is tied high (``make sim-bench-fail``).

Every run starts with both resets held for exactly the minimum length and released in
either order, and carries these checks at the ports:

* no handshake completes on a port while its reset pin is low, and the ready and
  valid outputs are low from the moment ``rst_n`` falls
* no control output is unknown after the first reset
* while ``hresetn`` is low, the slave shows ``hreadyout`` high and OKAY unless it took
  an address phase in the reset
* a decode error, or any transfer once the fabric side has seen a compute reset, gets
  ERROR without a wait state, and a transfer still open at the fourth ``hclk`` edge
  after ``rst_n`` falls ends with ERROR
* with both domains out of reset, a mapped transfer completes within 16 ``hclk``
  cycles

The simulator's synchronizers never resolve late, so the bench holds the slave to the
earlier of the two limits that *mds interface* gives for each reset.

Status reads during traffic cannot be checked for exact states. A read is performed in
some ``clk`` cycle between its address phase and its completion, and the cycles in
which a buffer becomes filling, filled, reading or free depend on the cluster writer's
waits and on the readout's row schedule (empty rows skipped, rows given up to muon
reads, rows held back by the candidate stream), which no port shows. The bench instead
holds each buffer's state to the range that the port events allow (*mds interface*,
Counters and status), which pins a buffer to filled while its event's muons are in
the pipeline.

``make sim-bench-fail`` shows the bench's checks at work. It runs the bench on 22
copies of the RTL with one planted fault each, such as a ready output that falls an
edge late, a table entry that the lookup keeps after a write, a second half of the
search that takes the window afresh, or a status view that shows a filled buffer as
searched. Each copy must fail the run that covers it with that check's message. A
fault that only the slice with four distance units can show runs on that top.

The same twelve runs also run with the slice built at DISTANCE_UNITS = 4 (``make
sim-du4``), which covers R2 and R10.

The events counter saturates only after 65,535 events, which takes far longer than
sign-off allows for the whole bench. A run of its own, ``event_counter``, is therefore
not among the twelve and runs with ``make sim-long``. It sends events with no cluster
and no muon and checks that the counter reads 0xFFFE one event before saturation,
0xFFFF at it and 700 events after it, 0 after a write, and counts again from there.
``make sim-bench-fail`` runs it on a copy whose counter wraps.

Sign-off's bench stays at the ports, and three of its mutants change nothing there. Two
of them are checked by the project's own runs instead (``make check-inside``), which
bind two checks into the slice and run ``compute_reset``, ``both_resets``,
``workload``, ``midconfig`` and a random run, each with eight and with four distance
units:

* no macro is read or written once the compute reset has held for a clock edge, which
  a bank port's read enable that loses its reset breaks (mutant 11)
* every clock gate's test enable is ``scan_en``, which an inverted test enable on a
  bank port's read address gate breaks (mutant 19)

``make sim-bench-fail`` also plants each of these two faults in a copy of the RTL and
shows that ``compute_reset`` then fails with the check's message. Both mutants stay survivors of sign-off's
draw, since its bench cannot see them. The third (mutant 29) sets bit 10 of the
compute side's address to 0 in the threshold compare. No port can show it, because
the bridge hands the compute side only the addresses of mapped registers, which all
lie below 0x100, so that bit is 0 in every access that reaches the compare.

Since release 1.2 the testbench follows the counters' rule, where release 1.1's bench
followed the clear. Each segment's counters are checked against the model's
totals less what software drained in the segment, and then emptied by writes of 0,
part of the value, a random word and the rest or 0xFFFF, each with random bits
[31:16] and each read back. ``event_counter`` checks at 0xFFFF that a write of 0
leaves 0xFFFF, a write of d leaves 0xFFFF - d and 0xFFFF clears. It also holds:

* in both ``random`` runs, eight more rounds of all segments while software reads each
  counter and writes back what it read, 33 to 41 pairs a counter, and the values
  written back plus the last read must equal the model's totals exactly. Timed writes
  steer one counting word (an event's last candidate word, a dropped cluster or an
  unmatched muon) into the ``clk`` cycle of a counter write of 0, part of the value,
  all of it or more, 43 to 71 a counter, and each is read back. A run with fewer than
  24 of either fails.
* in ``saturate``, 48 more passes with the dropped and unmatched counters at 0xFFFF
  under counts, with writes of 0 that must read 0xFFFF and small writes that must
  subtract
* in ``compute_reset``, ``rst_n`` falling in each ``clk`` cycle from three before to ten
  after the end of a counter write's address phase, then a counter write at each of
  the first six ``hclk`` edges after the release, and all counters reading 0
* in ``make check-inside``, a check bound into ``config_regs`` that holds each
  counter's next value to the rule in every cycle and counts the cycles in which a
  write meets a count. In the random run each counter must see at least eight of
  them, two with data above the value, and it sees 42 to 45.

A count added before the subtraction differs from the rule only where a write of more
than the value meets a count, or at 0xFFFF, and the ports cannot tell it from a count
one cycle earlier. Only the bound check catches it, as it alone catches a write that
beats the first cycle of a compute reset. The events counter is saturated only in
``event_counter``, and ``events_counter_wraps`` plants a counter that wraps when no
write meets the count.

Seven more runs stand beside the twelve in ``tests/extra_runs.txt`` (``make
sim-extra``), each with a planted fault in ``make sim-bench-fail`` that it must catch:

* ``far_candidates``, with eight and four distance units: candidates 128 to 255 phi
  counts away, near ties and window edges at six windows. A carry bit of a distance
  unit's squares that only such a difference reaches (mutant 5 of a second draw with
  another seed) changes the winner or the window test.
* ``history_edge``, with four distance units: muons that hit one cluster 10 to 12
  cycles apart, so that some muons read at the edge at which the muon 11 cycles ahead
  writes. The case cannot set the spacings, which come from the random run's gaps; a
  run gives about 500 pairs each of 11 and 12 cycles. A history one entry short at four
  units fails it.
* ``history_depth_8`` and ``history_depth_4``, with eight and four distance units: every
  hit on a cluster stands exactly at the history's depth behind the previous hit on it
  (10 and 11 cycles) or one cycle beyond (11 and 12). Bits [40:36] of each muon word,
  which the slice ignores, give its spacing from the muon ahead, and the bench top of
  these runs takes the word in that cycle and fails the run otherwise. A history one
  entry short fails each of them. With eight units an update a cycle later and no
  deeper history fails too, at the spacings of 11 only.
* ``ahb`` and ``compute_reset`` with a check bound into ``config_regs`` that the read
  holding register loads only at the end of a read access. A load on writes too
  (mutant 105 of the second draw) shows at no port, because the fabric side samples
  the register once, at the end of the read that loaded it, and no access can come
  between. ``make check-inside`` binds the same check in its runs, and its
  ``compute_reset`` run fails on that load.

``make check-inside`` also binds a check of the gates in the table of Clocks, clock
gating and scan. It rebuilds each gate's enable from the synchronized reset, the
configuration accesses, the counts, the candidate port, the cluster words leaving C0,
the buffer states and the valid bits, compares it with the enable that the gate
latches at every ``clk`` edge from the first reset on, and fails the run at the first
difference, naming the gate. Counting openings would not do, because a gate opened on
the wrong cycles can match a count (a bank's gate that opens on the writes to all four
banks of its buffer still opens no more often than that buffer is written). ``make
check-gates-fail`` runs it on nine copies of the RTL, each with one kind of gate
opened too often: every bank's occupancy gates on any write to their buffer, the
window gate on every configuration write, the threshold, table, events counter,
readout number and buffer number gates always, the unmatched counter's gate on every
configuration write, and the buffer number gates during reset. Each copy must fail on
both sizes with the planted gate's name and no other gate's.

At 1.2 GHz the bench runs its clock at 834 ps. It makes the clock from two equal halves
at 1 ps and places reset edges at multiples of its period, so at 833 ps its edges drift
from its own arithmetic. The register-file model compares access times in
``$realtime``, because ``$time`` rounds to whole ns and gives two edges of a clock
faster than 1 GHz the same time.

Short scripts of the project cover what the sign-off command does not: a scan shift
simulation through all nine chains on the netlist, a short four-state simulation in
which no control output is unknown after reset, an activity report of the macro clock
enables on the workload, and a script in CI that holds the placed design to the
floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation,
chains and routing layers), the spare check against the tables of Spare cells and
metal-only changes, and the digest check of a rebuilt release layout. The design is one level, so the flat timing is that of the
sign-off run.

Sign-off runs the sign-off command on the one level ``mds``, in modes ``func`` and
``shift`` at the SS and FF corners, once for each speed grade on the same layout
(``signoff/mds.toml`` at 1.0 GHz, ``signoff/mds_1200mhz.toml`` at 1.2 GHz). Each run also
compares the ports, pin shapes, pin order, outline and M9 straps with release 1.2's
layout, which make rebuilds from its commit, so that the slice stays a drop-in. It covers the testbench on RTL and netlists,
coverage and mutants, equivalence, the clock-domain crossings, timing with extracted
parasitics and 5% OCV, port budgets, electrical rules, the power grid and static IR
drop, DRC and LVS. CI runs the lock, design and bench checks at both periods, the
flow through global placement at 833 ps, an equivalence check of that netlist against
the RTL and the early sign-off check of the 1.2 GHz bin. A full rebuild from a clean checkout runs everything, and each miss
stays in the pending list with its figure until it is fixed.


Targets
=======

Timing targets are at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The
targets themselves come from the Statement of Work, Targets. Both speed grades are held
to every target below on the one layout, and they differ only in the compute clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - speed grades
     - 1.0 GHz and 1.2 GHz bins on one layout, implemented at 1.2 GHz and signed off at
       both, each with the testbench and the power workload at its own period
   * - compute clock
     - 1.0 GHz (1,000 ps) or 1.2 GHz (833 ps) by bin, setup uncertainty 30 ps
   * - fabric clock
     - 400 MHz, asynchronous, setup uncertainty 75 ps
   * - hold
     - 8 ps uncertainty, SS and FF
   * - stream ports
     - 400 ps input delay, 450 ps output delay in both bins, from the mean clock arrival
       at the port registers
   * - AHB-Lite ports
     - 55% of the ``hclk`` period each way
   * - modes
     - functional and scan shift, full scan and clock gating
   * - outline
     - 5:1, long edges north and south, 52% starting utilization, fixed at RTL freeze
       as 247.05 x 49.41 um
   * - drop-in
     - the 1.2 GHz slice keeps the die, the pins and the M9 supply straps of release 1.2
   * - 2:1 outline
     - release 4.0's second layout: a die of at most 12,207 um² with a width over height
       of 1.95 to 2.05, long edges north and south, every other target as above
   * - placed cells
     - about 25,000 (corrected from the first estimate of 50,000)
   * - die area
     - at most 12,207 um², the outline fixed at RTL freeze
   * - routing layers
     - signals M1 to M7, power M8 and M9
   * - static IR drop
     - 3% per rail with 3 mW per macro
   * - SLVT share
     - at most 32% of cells
   * - throughput
     - one full event every 300 cycles
   * - write-back latency
     - within 20 cycles of the input register
   * - results
     - bit-exact against the reference model

The README's table gives the measured result against each target, with the run and commit that measured it.
