=============
mds interface
=============

The slice has three valid/ready streams on ``clk``, an AHB-Lite slave on ``hclk``, a
reset for each clock and a scan port. Inputs are sampled and outputs launched on the
rising edge of their clock. The design itself is described in *mds specification*.


Ports
=====

The ports are listed in the order of the module header. The edge is the side of the
block on which the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 8 49

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 1.0 GHz or 1.2 GHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - compute reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - none
     - west
     - fabric reset, active low, asynchronous
   * - ``cluster_valid``
     - in
     - 1
     - ``clk``
     - south
     - a cluster word is offered
   * - ``cluster_ready``
     - out
     - 1
     - ``clk``
     - south
     - the slice takes the offered cluster word
   * - ``cluster_data``
     - in
     - 64
     - ``clk``
     - south
     - cluster word
   * - ``muon_valid``
     - in
     - 1
     - ``clk``
     - south
     - a muon word is offered
   * - ``muon_ready``
     - out
     - 1
     - ``clk``
     - south
     - the slice takes the offered muon word
   * - ``muon_data``
     - in
     - 64
     - ``clk``
     - south
     - muon word
   * - ``candidate_valid``
     - out
     - 1
     - ``clk``
     - north
     - a candidate word is offered
   * - ``candidate_ready``
     - in
     - 1
     - ``clk``
     - north
     - the consumer takes the offered candidate word
   * - ``candidate_data``
     - out
     - 72
     - ``clk``
     - north
     - candidate word
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - west
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - west
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - west
     - transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - west
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - west
     - transfer size, only 2 (32 bits) is accepted
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - west
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - west
     - bus ready, high when the previous transfer on the bus ends
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - west
     - the slave's data phase ends
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - west
     - read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - west
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - [7:0] ``clk``, [8] ``hclk``
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 9
     - [7:0] ``clk``, [8] ``hclk``
     - west
     - chain outputs

The top has one parameter, ``DISTANCE_UNITS``, which is 8 by default and legal only at
4 or 8. At 4 the slice accepts at most one muon every second cycle and is otherwise
identical at its ports. The chains are stitched in the layout, so in the RTL
``scan_in`` is unused and ``scan_out`` is 0. ``scan_en`` is still a real input there,
because it drives the test enable of the clock gates and forces the macro enables off.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 60 40

   * - ports
     - budget
   * - ``cluster_valid``, ``cluster_data``, ``muon_valid``, ``muon_data``,
       ``candidate_ready``
     - 400 ps input delay
   * - ``cluster_ready``, ``muon_ready``, ``candidate_valid``, ``candidate_data``
     - 450 ps output delay
   * - AHB-Lite inputs and outputs
     - 55% of the ``hclk`` period (1,375 ps) each way
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of their clock's period

``cluster_ready``, ``muon_ready``, ``candidate_valid`` and ``candidate_data`` come
from registers, gated only by the synchronized compute reset.


Streams
=======

A word moves on a rising ``clk`` edge at which valid and ready are both high. The
slice's ready outputs do not depend on valid in the same cycle and may fall at any edge.
``muon_ready`` is high from the cycle after the buffer at the muon pointer becomes
filled until its event's last muon word is accepted, except at DISTANCE_UNITS = 4 in the
cycle after each accept. ``cluster_ready`` is low only in reset, while a word waits for
a buffer that is not free, and while a cluster write waits in C2. An idle slice
therefore has ``cluster_ready`` high and ``muon_ready`` low. A producer may take back a
word that has not been accepted, by lowering valid or by changing the data, and offer it
again later. The slice only takes the words that it accepts. The slice does not take
back a candidate word. Once ``candidate_valid`` is high it stays high with the same
``candidate_data`` until the word is accepted, except when ``rst_n`` falls.

Words and events
----------------

Bits 63 and 62 of both input words frame the events. ``last`` (bit 63) marks the last
word of an event, and ``empty`` (bit 62) marks a word that carries no object. An empty
word is consumed without being binned, searched or counted, and it still ends the event
when ``last`` is set. An event with no clusters or no muons is therefore a single word
with both bits set, and an empty word with ``last = 0`` is legal anywhere. Nothing in a
word names its event, so the cluster stream and the muon stream must carry the same
sequence of events.

.. list-table:: Cluster word
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [15:0]
     - energy
     - unsigned, 0.25 GeV per LSB
   * - [25:16]
     - eta
     - position in the region, 0 to 1023
   * - [35:26]
     - phi
     - position in the region, 0 to 1023
   * - [43:36]
     - em_fraction
     - carried to the candidate unchanged
   * - [51:44]
     - flags
     - carried to the candidate unchanged
   * - [61:52]
     - reserved
     - ignored
   * - [62]
     - empty
     - the word carries no cluster
   * - [63]
     - last
     - last word of the event

.. list-table:: Muon word
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [15:0]
     - curvature
     - signed two's complement
   * - [25:16]
     - eta
     - position in the region, 0 to 1023
   * - [35:26]
     - phi
     - position before propagation, 0 to 1023
   * - [61:36]
     - reserved
     - ignored
   * - [62]
     - empty
     - the word carries no muon
   * - [63]
     - last
     - last word of the event

.. list-table:: Candidate word
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [15:0]
     - energy
     - residual energy, 0.25 GeV per LSB
   * - [51:16]
     - eta, phi, em_fraction, flags
     - as in the cluster word
   * - [58:52]
     - bin
     - ``{eta_bin[3:0], phi_bin[2:0]}``
   * - [59]
     - slot
     - 0 for the first cluster of the bin, 1 for the second
   * - [69:60]
     - event
     - event number, counting input events since the compute reset from 0, wrapping at 1,024
   * - [70]
     - empty
     - the event has no surviving candidate
   * - [71]
     - last
     - last word of the event

An event gives one word per stored cluster whose residual is at or above the larger of
the threshold and 1, in order of row, then bank, then slot, where row is
``{eta_bin[3:1], phi_bin[2:1]}`` and bank is ``2*eta_bin[0] + phi_bin[0]``. The last of
them has ``last = 1``. An event without a survivor gives exactly one word, with bits 71
and 70 set, the event number in [69:60] and all other bits 0. Bins 0, 1, 8 and 9 (row 0) thus come
out before bins 2, 3, 10 and 11 (row 1), and within row 0 the order is bin 0, 1, 8, 9.


Registers
=========

The registers are 32 bits wide at word addresses. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 17 17 36 17 13

   * - address
     - name
     - bits
     - access
     - reset
   * - 0x000 + 4n, n = 0 to 31
     - table entry n
     - [15:0] propagation factor (unsigned Q4.12), [31:16] deposit (0.25 GeV per LSB)
     - RW
     - 0
   * - 0x080
     - window
     - [20:0] largest d2 that qualifies
     - RW
     - 0
   * - 0x084
     - threshold
     - [15:0] smallest residual that is emitted (0.25 GeV per LSB); a residual of 0 is
       never emitted, from release 2.2
     - RW
     - 0
   * - 0x088
     - status
     - [3n+2:3n] state of buffer n, n = 0 to 3 (0 free, 1 filling, 2 filled,
       3 searched, 4 reading), and [16] compute reset seen
     - [11:0] RO, [16] W1C
     - 0x0001_0000
   * - 0x08C
     - dropped clusters
     - [15:0] third and later clusters of a bin, saturating at 0xFFFF
     - RO, a write subtracts
     - 0
   * - 0x090
     - unmatched muons
     - [15:0] muons without a qualifying candidate, saturating
     - RO, a write subtracts
     - 0
   * - 0x094
     - events
     - [15:0] events whose last candidate word was accepted, saturating
     - RO, a write subtracts
     - 0

Bit 16 of status is set by each compute reset and cleared by writing 1 to it. A write
to a counter subtracts its data [15:0] from the counter, saturating at 0, and bits
[31:16] are ignored (release 1.2; in releases 1.0 and 1.1 a write cleared the counter
whatever the data). Reads have no side effects. A compute reset returns all registers
to the values in the table.


AHB-Lite behaviour
==================

A transfer is taken at an ``hclk`` edge where ``hsel``, ``hready`` and ``htrans[1]``
are all high, so NONSEQ and SEQ are treated alike and each beat of a burst stands on
its own. The slave then answers in the data phase that follows.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - case
     - response
   * - no transfer taken (``hsel`` low, ``hready`` low, IDLE or BUSY)
     - OKAY with no wait state, nothing accessed
   * - ``hsize`` other than 2, ``haddr[1:0]`` not 0, or an address above 0x094
     - two-cycle ERROR, nothing accessed
   * - any transfer while the fabric side sees the compute domain in reset
     - two-cycle ERROR, nothing accessed
   * - word transfer to a mapped address
     - wait states, then OKAY after the access has been performed

The two-cycle ERROR is ``hreadyout`` 0 with ``hresp`` 1 in its first cycle and
``hreadyout`` 1 with ``hresp`` 1 in its second, and it starts in the cycle after the
address phase. During wait states ``hresp`` is 0. ``hrdata`` is 0 except in the cycle
that completes a read with OKAY. ``hwdata`` is taken in the first cycle of the data
phase.

A mapped transfer waits while its request crosses to ``clk`` and its acknowledge comes
back. That is about five ``hclk`` cycles, depending on the phase of the two clocks, and
longer when a transfer follows closely on another, since the last handshake must first
return to zero. The count is not fixed, and the testbench must not rely on one. With
both domains out of reset, a mapped transfer must complete within 16 ``hclk``
cycles of its address phase.


Resets
======

The minimum length of each reset and its derivation are in *mds specification*,
Resets. Both clocks run during reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - while low
     - streams
     - AHB-Lite
     - state
   * - ``rst_n``
     - ``cluster_ready``, ``muon_ready`` and ``candidate_valid`` are 0 from the moment
       ``rst_n`` falls
     - a transfer in flight can still end with OKAY up to the third ``hclk`` edge after
       the fall, as below, and otherwise ends with the two-cycle ERROR, as does one taken
       while the fabric side sees the compute reset
     - events in flight discarded, buffers free, occupancy, configuration and counters
       cleared, status bit 16 set
   * - ``hresetn``
     - not affected
     - a transfer in flight is dropped without a response. ``hreadyout`` is 1 and
       ``hresp`` 0 from the moment ``hresetn`` falls, except as below, and ``hrdata`` is
       0 from the first ``hclk`` edge after the fall
     - not affected, and a write that the compute side has already captured is
       performed
   * - both
     - as for ``rst_n``
     - as for ``hresetn``
     - as for ``rst_n``

After ``rst_n`` rises, the compute domain leaves reset on the second ``clk`` edge.
``cluster_ready`` can be high from the cycle that begins at that edge, so the first word
can be accepted at the third edge. ``muon_ready`` stays low until the event's buffer is
filled, and ``candidate_valid`` until an event has been searched. The first words
accepted on each stream start a new event, numbered 0. The fabric side sees the release
through its synchronizer, so a transfer whose address phase ends at one of the first
four ``hclk`` edges after ``rst_n`` rises may still get ERROR. From the fifth edge on it
is served normally.

After ``hresetn`` rises, the slave leaves reset on the second ``hclk`` edge, or the
third when the synchronizer's first flop resolves late. No address phase may end while
``hresetn`` is low, since AHB-Lite has every master drive IDLE during reset. An address
phase that ends after ``hresetn`` rises and before the slave has left reset is recorded.
``hreadyout`` then stays low until the reset ends, and the transfer gets the two-cycle
ERROR with nothing accessed. The master therefore does not see OKAY for a transfer that
was not performed. While ``hresetn`` is low the record is cleared, so it is empty from
power-up, and a fall drops a recorded address phase like any transfer in flight.
``hreadyout`` is then 1 and ``hresp`` 0 from the fall, and no response follows. If no
address phase is taken during reset, ``hreadyout`` is high throughout.

The slave's own copy of the compute reset starts out asserted and clears two edges
after the slave leaves reset, even when ``rst_n`` stayed high. A transfer whose address
phase ends at one of the first four ``hclk`` edges after ``hresetn`` rises therefore
gets the two-cycle ERROR with nothing accessed, and from the fifth edge on it is served
normally. When the synchronizer's first flop resolves late, both limits move one edge
later. When ``hresetn`` is released before ``rst_n``, transfers get ERROR until the
fabric side sees the compute domain out of reset. Released in the other order, the
compute domain runs while the slave is still in reset. Either order is legal.

A reset that falls during a transfer between the clocks has these outcomes:

* ``rst_n``: the fabric side sees the reset through a two-flop synchronizer, so a
  transfer whose acknowledge is already on its way can still end with OKAY at one of
  the first three ``hclk`` edges after the fall (four when the first flop resolves
  late). Its access was performed before the reset. Any other transfer ends with
  ERROR, and a write may or may not have been performed. The reset returns all
  registers to their reset values in either case.
* ``hresetn``: the transfer gets no response. A write is either performed in full or
  not at all, and a read has no effect.
* both: as for ``rst_n`` on the compute side, with no response on the bus.


Requests that meet
==================

The slice is *idle* when all buffers are free (status bits [11:0] read 0) and the last
word of each event has been accepted at the candidate port. Software changes the
configuration while the slice is idle when it needs results that do not depend on
timing. The cases below give the outcome wherever two requests can meet on one address
or resource.

Bank write port
---------------

A bank's two macros share one set of write registers. A write-back (requesting in M15)
and a cluster write (requesting in C2) for the same bank in the same cycle are served
write-back first, whatever their slots. The cluster write waits in C2 and tries again
in the next cycle, and ``cluster_ready`` falls while it waits. Slot choice is made in
arrival order, so a wait does not change which slot a cluster gets.

Cluster write and write-back
----------------------------

A cluster write and a write-back cannot reach one address, because the first goes to
the filling buffer and the second to a filled one, and the buffer bits are part of the
address.

Bank read port
--------------

A muon at M6 reads all four banks, and a word with ``empty = 1`` reads nothing. The
readout reads a row (one address in all eight macros) only in a cycle without a muon
read, so the two do not meet on a port. The row goes to the readout's row buffer,
and a muon's candidates stay in the search unit's registers until their last use, so
neither can overwrite the other, at DISTANCE_UNITS = 4 too.

Read and write of one macro address at one edge
-----------------------------------------------

A macro that reads and writes the same address at the same edge returns the stored
value in the bits not written and unknown bits where the write lands. The design does not
use such bits. The case arises between a muon's read, at the edge ending its M6, and
the write-back of the muon ten places ahead, at the edge ending its M16, when that
write lands in one of the rows being read. The write covers bits [15:0] only, so the
positions that the search uses are the stored ones. The energy is not taken from
that read, because the write-back of the muon ten ahead is still in the history at
M13, and the newest matching entry there replaces the read data. Cluster writes and
readout reads do not meet a muon read on an address, because they belong to other
buffers, and the readout reads a buffer only after its last write-back has been
committed.

Occupancy clear and read
------------------------

A buffer's 256 valid bits are cleared while the event's first word waits for the buffer
in C0, in every cycle in which the buffer is free, the last time at the edge that moves
the word into C1. That word sees all bits clear in C1, and its bit is set at the edge
that ends C1. No other unit reads the buffer's valid bits then, because M5 reads only a
filled buffer and the readout copies each row's valid bits into its row buffer before
the buffer becomes free.

Table entry and lookup
----------------------

A write to a table entry is performed in one ``clk`` cycle and takes effect at the edge
that ends it. A muon looks its entry up in the cycle after the edge that accepted it,
and the result is loaded into the registers of M1 at the end of that cycle. A muon
accepted at the edge that starts the write's cycle therefore uses the old entry, and
one accepted at the edge that ends it the new entry. Seen from the ports, a muon
accepted after the write has completed on the bus uses the new entry, and the muons
of an event whose last candidate word was accepted before the write's address phase
used the old one.

Window and threshold
--------------------

Each muon uses one window value for all eight of its candidates, the one that stood in
its window test cycle (M10). That cycle ends at the eleventh ``clk`` edge after the
edge that accepted the muon. At DISTANCE_UNITS = 4 candidates 0 to 3 are tested in M10
and candidates 4 to 7 in M11, against a copy of the same value that the search unit
takes at the end of M10. A write that lands between the two halves therefore applies
from the next muon on. Each candidate is compared with one threshold value. A write
applies from the cycle after it is performed, so the new value takes effect from one
muon (or one candidate, in output order) on, and all later ones use it too. Seen from
the ports:

* A muon accepted after the window write has completed on the bus uses the new window.
  The muons of an event whose last candidate word was accepted before the write's
  address phase used the old one. The muons in between may use either, split at one
  point.
* The candidates of an event whose last muon word is accepted after the threshold write
  has completed use the new threshold. Candidates accepted before the write's address
  phase used the old one. The candidates in between may use either, split at one point.

From release 2.2 the readout compares each residual with the larger of the threshold
and 1, so a residual of 0 never leaves the slice. At threshold 0, a cluster that a muon
emptied, one whose subtraction saturated and one that arrived with energy 0 are all
dropped, and an event whose stored clusters all read 0 gives the one empty last word.
The register reads back the value written, 0 included, and a compute reset returns it
to 0, which the readout again takes as 1. Releases up to 2.1 emitted residuals of 0 at
threshold 0.

Counters and status
-------------------

From release 1.2 a write to a counter subtracts and does not clear. In the ``clk``
cycle of the write's access, the counter's next value is its value minus the write
data [15:0], or 0 where the data is larger; a count in that same cycle is then added,
saturating at 0xFFFF. So:

* software that reads a counter and writes back the value it read loses no count as
  long as the counter stays below 0xFFFF in between: the counts that arrived between
  the read's ``clk`` cycle and the write's stay in the counter, and a count in the
  write's own cycle is kept too. A counter that saturates in between keeps only what
  it counted above the value read (read 0xFFFE, five counts, write back 0xFFFE: the
  counter holds 1), and a read of 0xFFFF means counts were already lost;
* writing 0xFFFF still clears the counter, a count in the write's own cycle aside,
  which then leaves it at 1;
* writing 0 changes nothing, and a counter at 0xFFFF stays there under a count.

A compute reset clears the counters and wins over a write in flight: in every
``clk`` cycle in which the synchronized compute reset is asserted the counters are
cleared whatever is written or counted, and a write whose access comes after the
reset subtracts from 0, which leaves 0, or 1 with a count in that cycle. How a
transfer in flight ends under the reset is given under Resets. Reads keep no side
effects, and no other register changed in release 1.2.

In releases 1.0 and 1.1 a write cleared its counter whatever the data, and a count in
the write's own ``clk`` cycle was lost with the counts between the read and the write.

A read of the status register returns the buffer states that stood in the ``clk``
cycle of the access, which lies between the transfer's address phase and its
completion. The first event after a compute reset goes to buffer 0 and each later one
to the next buffer of the ring, so event n uses buffer n mod 4. Seen from the ports,
a buffer is filled in the cycle in which its event's first muon word is accepted and
stays filled until the 17th ``clk`` edge after the last muon word is accepted (the
18th at DISTANCE_UNITS = 4), where it becomes searched. The readout has started it
before the event's first candidate word is offered, and it is free again before the
last one is offered. The other changes (to filling, to filled, and from searched to
reading) follow the waits of the cluster writer and the row schedule of the readout,
which the ports do not show.

AHB handshake
-------------

The fabric side raises a new request only after the synchronized acknowledge of the
previous transfer has fallen. A transfer taken before then waits with ``hreadyout``
low. No transfer is lost, merged or reordered. A transfer that gets ERROR needs no
handshake and is answered at once, even while an earlier handshake is still returning
to zero.
