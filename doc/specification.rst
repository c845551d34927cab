Jaipur-SFG specification
========================

Jaipur-SFG is the snoop filter guard of a confidential CXL Type 2 accelerator.
One instance sits beside the device coherency engine (DCOH) of each x16 port.
It keeps a directory of the host-memory lines that the device cache holds,
with the trusted execution environment (TEE) that owns each line. Host snoops
that miss the directory are answered as filtered, so the device cache need not
be snooped for them. A device request for a line owned by another TEE is
rejected and logged. When a TEE's interface locks or leaves the run state, the
block writes back and invalidates every line of that TEE.

The block takes one request per cycle at 1.0625 GHz (941 ps) and answers a
request that meets no contention in its bank exactly 7 cycles after its
transfer. It is implemented in ASAP7 as one flat level of sixteen
``fakeram_256x128`` SRAMs and about 67,000 standard cells after synthesis
(67,017 counted by the sign-off in run 8). The final layout of run 8 holds
77,164 placed cells, with the clock tree, repair and hold buffers. The ports,
the registers and every outcome seen at them are given in the interface
document, which this specification does not repeat. Here we describe the
structure behind them, the physical design and the budgets, with the
derivation of each size.

Release 1.1 changed the wait slot and the logging of ``EVICT`` requests.
Release 2.0 is a new layout of release 1.1's logic with four repairs to the
arbiters, the tracker and the banks. They bound the wait of a response or a
command while ``rsp_ready`` or ``cmd_ready`` has gaps, and the time of a lock
flush however other TEEs load the tracker. Where the releases differ, the
text names the release.

Units
-----

The directory is split into four banks by the two low bits of the line
address. Each bank looks up its own requests, and the units around the banks
sit in a centre column between bank 1 and bank 2.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Unit
     - Module
     - Function
   * - Request intake and bank steering
     - ``sfg_intake``
     - Port register, opcode decode, hold of TEEs being flushed (park queue of 8 entries), four bank queues of 4 entries
   * - Bank lookup (four copies)
     - ``sfg_bank``
     - Issue arbitration, set-busy scoreboard, four SRAMs, 12-way tag compare, ownership check, victim choice (invalid ways first, then an LFSR), read-modify-write, verdict
   * - In-flight address tracker
     - ``sfg_tracker``
     - ``TRACKER_DEPTH`` entries (24), one lookup port per bank, insert, retire on completion
   * - Response and command arbitration
     - ``sfg_response_arbiter``, ``sfg_command_arbiter``
     - Per-bank response queues, response port slots, command queue
   * - Lock flush walker
     - ``sfg_walker``
     - Pending-walk mask, drain, set scan, flush commands, request hold
   * - Ring interface
     - ``sfg_ring``, ``sfg_tee_table``, ``sfg_error_log``
     - Ring framing and registers, clock crossing, 16-TEE state table, error log
   * - Wrappers
     - ``sfg_sram``, ``sfg_clock_gate``, ``sfg_sync``, ``sfg_reset_sync``
     - SRAM, integrated clock gate, two-flop synchronizer, reset synchronizer

Pipeline
--------

A request that meets no contention is registered at the edges below, where
E0 is the rising edge of ``core_clk`` at which it is transferred and En is the
n-th edge after it. The DCOH's snoop tracker is sized for 7 cycles, so no
stage can be added on this path.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Place
     - Registered at this edge
   * - E0
     - South strip
     - Request in the intake port register
   * - E1
     - Bank, at the SRAM pins
     - SRAM address and control registers, after steering, issue arbitration and the set-busy check in cycle 1 and the run across the die
   * - E2
     - SRAM
     - Address sampled by all four SRAMs of the bank (read data 218 ps later, 240 ps with the 10% derate)
   * - E3
     - Middle band
     - Read words captured, lookup address sent to the tracker
   * - E4
     - Middle band
     - Per-SRAM 3-way tag compare, parity and owner checks, tracker hit
   * - E5
     - Bank
     - 12-way combine, verdict, victim and updated word
   * - E6
     - South strip
     - Response in the response port register (``rsp_valid`` high)
   * - E7
     - Port
     - Response transferred with ``rsp_ready`` high

Cycles 1 and 6 carry the long wires. Cycle 1 runs from the intake in the south
strip to the SRAM input registers, about 300 um of wire, and 380 um to the
farthest top-tier SRAM. Cycle 6 runs from the banks back to the response
register, about 250 um. Both are repeated on M5 to M7. By the review's
estimate cycle 1 keeps about 180 ps of slack in LVT at its worst and fails in
RVT, so its cells must stay LVT or faster. Cycle 6 and the tracker round trip
of cycles 3 and 4 have more than 300 ps to spare.

Updates
^^^^^^^

The SRAMs have no write mask, so every update is a read-modify-write of the
whole 128-bit word. Any subset of a bank's four SRAMs can be written in one
cycle. Lookups have the SRAMs before writes. The updated word enters a
three-entry write buffer in the bank and is written in the next cycle that has
no lookup, and a write is forced ahead of a lookup when the buffer is full.
With spread traffic each bank is idle three cycles in four, so writes do not
delay lookups. A writing request needs two SRAM cycles, and the DCOH cannot
tell which requests will write, so the interface counts a load for each bank
from the requests alone, two cycles for each, and a request meets no
contention only while that load stays within what the bank and its buffer
can serve (a long run at three requests in every five cycles does not). The
plan had two entries, which let a short burst of allocations to one bank
delay a request that the interface counts as uncontended (see the design
review).

A new request has its bank before older work, so that a request without
contention keeps its 7 cycles. The head of the bank queue, a wait-slot
request whose entry has retired and the oldest buffered write each count the
cycles in which they wait, and after 16 they are old. Old work takes the
bank's next cycle in which neither a new request nor a forced write issues,
or the cycle after three new requests in a row (a forced write between them
keeps the count), and an old request counts
only delayed responses against the room in its bank's response queue. In
release 2.0 new requests also wait while old work waits for that room, so
that a stream of new requests cannot take every cycle with room while
``rsp_ready`` has gaps. A new
request that loses to old work follows three requests to its bank in four
cycles, so it already meets contention. Without the counts, a stream of new
requests to one bank would hold a queued request for as long as it lasts,
because the stream's own responses never leave the room that a queued
request needs, and a lone buffered write would leave only in a cycle with no
lookup.

In release 1.0 the queue head goes ahead of the wait-slot request whenever
both can issue, so a stream that keeps the bank queue full can hold a
request in the wait slot without bound. From release 1.1 two rules apply. An old
wait-slot request goes ahead of a queue head that is not old, while an old
queue head still goes first. Once the wait-slot request's line has completed,
its set counts as busy for new requests and queue heads until it issues, so
later requests to the set can neither take every cycle in which the set comes
free nor allocate and evict the line again. The interface gives the bound
that results, and the microarchitecture document its derivation.

Ordering
^^^^^^^^

Three rules keep requests to one set in order without bypasses.

1. A bank issues no operation on set ``s`` while an earlier operation on
   ``s`` is between its issue and the end of its write, and until the
   earlier response has left its bank's response queue for the response port
   register or the arbiter's spare register, which is offered ahead of every
   other response. The first part removes the stale read of a
   read-modify-write. The second keeps a later snoop from being answered
   ahead of a delayed grant on the same line. It also keeps an eviction of
   the granted line behind the grant, because a command waits for a response
   that is in either register when its tracker entry is written (section
   Responses and commands). In releases 1.0 and 1.1 a response in the spare
   register holds back every command.
2. The tracker is checked at lookup time (E3 to E4), not at intake, so an
   eviction decided by an earlier request to the same set is already in it.
   A host snoop that hits the tracker is answered at once as a snoop hit with
   the entry's TEE, because the host may hold the write-back until it has
   that answer. A device request that hits moves to its bank's one-entry wait
   slot and repeats its lookup once the entry's valid bit is low. We test the
   level rather than the retire pulse, so a request that reads the entry in
   the cycle of its retire still leaves. The wait slot does not keep the set
   busy while the line is pending, and in release 1.0 not afterwards either.
   A device request that finds the line pending while the slot is taken gets
   ``RETRY``.
3. Each bank keeps two free tracker entries in hand, refilled from the centre
   column within two cycles while the tracker has free entries, so
   evictions in consecutive cycles never wait for an insert slot. An
   allocation that must evict while its bank has no entry in hand gets
   ``RETRY`` and changes nothing. In release 2.0 the tracker serves the
   asking banks in turn, so a bank that holds no entry gets one within 72
   cycles however the other banks load the tracker, with ``cmd_ready`` and
   ``rsp_ready`` high and completions within L = 48 cycles (the
   microarchitecture document gives the derivation). Releases 1.0 and 1.1
   serve the lowest-numbered asking bank first, so a bank can go without an
   entry for as long as lower banks keep the tracker full.

With these rules no request holds a set or a bank pipeline while it waits for
a completion, and the DCOH can hold write-backs behind snoop answers without
a deadlock. The set hold that release 1.1 added begins only after the
completion, so it keeps this property.

Responses and commands
^^^^^^^^^^^^^^^^^^^^^^

A response is on schedule when its request met no write, set-busy, tracker or
walker delay in its bank. Intake takes at most one request per cycle and every
bank has the same depth, so on-schedule responses reach the response arbiter
at most one per cycle. Each of them takes its E6 slot, which keeps the 7-cycle
bound for every request without bank contention. A round-robin arbiter would
not. Delayed responses take the free slots, oldest first.

Under full-rate traffic without contention every slot belongs to an
on-schedule response. A delayed response that has waited a set number of
cycles therefore makes the intake lower ``req_ready`` for one cycle, which
leaves an E6 slot free six cycles later. A response waits at most 16 cycles in
which ``rsp_ready`` is high.

In release 2.0 an on-schedule response owns its slot only while ``rsp_ready``
has been high in each of the 14 cycles before the choice, which covers every
request that meets no contention. For 14 cycles after a cycle with
``rsp_ready`` low the oldest delayed response goes first, and responses leave
in the order in which they reached the arbiter. In releases 1.0 and 1.1 an on-schedule response
always goes first. With ``rsp_ready`` low in every other cycle, the request
stream locks in phase so that every edge at which the arbiter can choose
brings an on-schedule response, and a delayed response waits for as long as
the traffic lasts.

In release 2.0 a command waits only for the responses that were in the
response port register, not yet transferred, or in the arbiter's spare
register at the edge at which its tracker entry was written (E6 of the lookup
or walker pass that made it). At most two responses are ahead of a command,
and later responses never hold it back. With rule 1 of section Ordering this
is enough for the DCOH to see a grant before any eviction of the granted line.
Commands are offered in rotating tracker index order, so once the responses
ahead of it have left, a command is sent within 26 cycles in which
``cmd_ready`` is high. In releases 1.0 and 1.1 the command port register loads
only while the response port is empty or transfers and the spare register is
empty, so a command also waits for responses registered after it, and the
lowest queued index always goes first. Responses and completions wait on no
other channel.

Lock flush
^^^^^^^^^^

The walker serves one TEE at a time, lowest number first. From the cycle in
which a lock or run exit takes effect, that TEE's new device requests go to
the park queue, and a held request that finds the queue full is answered
``RETRY``. Host snoops are never held, and the hold never lowers
``req_ready``. The walker waits until every request of the TEE accepted before
the hold has left the bank pipelines and wait slots. It then reads sets 0 to
255, in each set banks 0 to 3 and ways 0 to 11, in bank cycles that lookups
leave free. Each owned entry gets a flush command, a tracker entry and an
invalidating write. After 16 cycles of waiting for a bank the walker takes
that bank's next cycle ahead of lookups, so traffic of other TEEs cannot stop
a flush. The walker never keeps a set busy while it waits for a tracker entry.

In release 2.0 a pass reads its set without a tracker entry. A pass that
finds an owned way while its bank holds no entry makes the bank keep the
next entry it gets for the walker's repeated pass, and evicting allocations
of the bank get ``RETRY`` meanwhile unless the bank holds two. With the
rotating grant of rule 3 of section Ordering that entry comes within 72
cycles, so the priority after 16 cycles of waiting takes effect however
other TEEs load the tracker, and the interface bounds the whole walk. In
releases 1.0 and 1.1 a pass needs an entry even to read its set, and a bank
that other TEEs' evictions keep without one stops the walk.

A lock or run exit seen during a walk sets that TEE's pending bit. Parked
requests replay in order only when no walk is active and no pending bit is
set, so a replayed request never allocates in a set that a walk of its own
TEE has already read.

A replayed ``EVICT`` that finds its line held by another TEE may be stale,
because the walk flushed the line and another TEE took it, or its TEE may
never have held the line. The block keeps no history of owners, so it answers
such an evict ``FILTERED`` in every release. Release 1.0 writes no record.
From release 1.1 it is logged with code 7, and an ``EVICT`` that finds its
line pending for another TEE is logged as it enters the wait slot (code 1,
or 7 if replayed). From release 1.1 an ``EVICT`` repeated from the wait slot never
writes the directory, since any entry that it finds was made by a later
request.

Memories
--------

Each bank holds 256 sets of 12 ways in four ``fakeram_256x128`` macros, 16 in
all. The set index is the SRAM address, and SRAM ``k`` of a bank holds ways
3k to 3k+2. A word holds three entries and two parity bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word bits
     - Content
   * - 41:0
     - Entry of way 3k
   * - 83:42
     - Entry of way 3k+1
   * - 125:84
     - Entry of way 3k+2
   * - 126
     - Even parity over bits 0, 2, 4 to 124
   * - 127
     - Even parity over bits 1, 3, 5 to 125

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry bits
     - Content
   * - 3:0
     - Owning TEE
   * - 5:4
     - State: I (0), S (1), E (2), M (3)
   * - 41:6
     - Tag (line address bits 45:10)

With bit 126 included, the even-numbered bits of a good word have an even
number of ones, and likewise the odd-numbered bits with bit 127. Splitting
the parity by bit position catches an error in two adjacent bits. A zero word
is a valid word of three invalid entries, so the directory is cleared by
writing zeros. After ``core_rst_n`` is released every bank writes zeros to all
256 sets, one set per cycle, while ``req_ready`` stays low.

The kit's SRAM view is typical only, with 218 ps clock-to-output and 50 ps
setup and hold at every corner. Timing derates it by 10%, and every figure
that rests on it is an estimate.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - Directory, tracker, queues, walker, TEE state table, error log, core half of the ring crossing
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring framing and the ring half of the crossing

The two clocks are asynchronous. Ring reads and writes cross by a
request/acknowledge handshake with two-flop synchronizers, and the data is
held stable on the sending side until the acknowledge returns.

Both resets are asserted asynchronously at the pins. Each domain has its own
reset synchronizer, through which both assertion and release pass two flops,
so every flop sees reset change only at a clock edge. Functional flops use
synchronous reset from that output because the kit's scan flops have no reset
pin. ``req_ready`` and ``cmp_ready`` are gated directly by the synchronized
core reset, so no DCOH port accepts a transfer while the logic behind it is
in reset. The effect of each reset alone is given in the interface document,
section Resets.

The minimum reset length of 40 ns is set by the ring domain. An asynchronous
assertion can just miss one ``ring_clk`` edge, two more edges pass it through
the synchronizer, and a fourth clears the synchronous-reset flops, so four
``ring_clk`` cycles are needed. The core domain needs four ``core_clk``
cycles (3.8 ns) for the same. The ring half of the crossing learns of a core
reset through a ``ring_clk`` synchronizer three ring cycles after the core's
own synchronizer output, about 33 ns after the pin, which also fits in 40 ns.

Scan is full scan with 8 chains. Chains 0 to 6 hold core flops and chain 7
the ring flops, so no chain mixes clocks. In ``shift`` mode both clocks run at
100 MHz. ``test_mode`` is static and high only in scan test. It bypasses the
reset synchronizers, so the reset pins control reset directly, and the clock
gates' test enables follow ``scan_en``. The reset synchronizer flops are kept
out of the chains.

Floorplan
---------

The design is placed flat in a 1.6:1 rectangle with its long side on the
south edge, where the DCOH abuts. The outline is sized so that standard cells
plus SRAMs fill 53% of the core.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Standard cells with scan flops (planning estimate)
     - 7,700 um2
   * - SRAMs, 16 of 16.72 by 84 um
     - 22,472 um2
   * - Core area at 53%
     - 56,928 um2
   * - Outline at 1.6:1
     - 301.8 by 188.6 um, taken as 302 by 189 um
   * - Utilization of 302 by 189 um
     - 52.9%

The cell area is the planning estimate. The outline script replaces it by
the synthesized area plus the growth of the scan flops, and the outline was
fixed at RTL freeze (section RTL freeze). The south strip (below) stays at
least 14 um high only if the cells take at least about 7,020 um2. Below that
the outline script raises the height until the strip is 14 um, rather than
shrinking the outline. The height of 189 um is exactly 700 rows of 0.27 um,
and the frozen core height of 198.720 um is 736 rows.

SRAM tiers and bank slots
^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAMs have all their signal pins on one 84 um edge on M4, read data in
the 37 um nearest one end and clock, address and control at the other. They
stand upright in two tiers flush with the north edge, and every macro keeps a
1.5 um halo. The tiers take 84 + 84 um of macro, 3 um between the tiers (two
halos) and 1.5 um under the bottom tier, 172.5 um in all.

Each bank is a vertical slot with two SRAMs in each tier, facing a common
channel. West SRAMs are MY in the top tier and R180 in the bottom tier, east
SRAMs R0 and MX. Every pin then faces the channel, all read-data pins of the
bank lie at the tier boundary, where the 12-way compare sits, and the clock
and address pins lie at the outer ends.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Channel between the two SRAM columns of a bank
     - 20 um, 17 um of rows inside the halos
   * - Bank slot
     - 2 x 16.72 + 20 = 53.44 um
   * - Gap between neighbouring slots (two halos)
     - 3 um
   * - Banks 0 and 1, from the west core edge
     - 2 x 53.44 + 3 = 109.88 um, the same for banks 2 and 3 from the east edge
   * - Centre column, between the halos of banks 1 and 2
     - 302 - 2 x 109.88 - 3 = 79.2 um at the plan, 95.2 um in the frozen core

The channel width comes from its vertical wiring. A channel serves four SRAMs
of 138 inputs and 128 outputs each, and at the tier boundary each half of it
carries about 530 wires of read data, write data and address. A 20 um channel
has about 1,280 vertical tracks on M3, M5 and M7 together, so these wires take
under half of them with room for the power straps and the clock. The bank's
logic, about 5,500 cells, fills about a quarter of the channel's 3,450 um2 at
the planning estimate, which leaves the pin edges free for access.

From west to east the slots are bank 0, bank 1, the centre column, bank 2 and
bank 3. The centre column holds intake, steering and both arbiters at the
south, the tracker and the walker in the middle band at the tier boundary,
and the ring interface at the north.

South strip and pins
^^^^^^^^^^^^^^^^^^^^

The strip below the tiers is 189 - 172.5 = 16.5 um high (61 rows) at the
plan and 198.72 - 172.5 = 26.2 um (97 rows) in the frozen core. It holds the
DCOH port registers. A strip under 14 um leaves the rows beside the
macros too short for taps, so the floorplan check holds the strip to at least
14 um.

Pins are on M5 and M7. On the south edge ``core_clk`` and ``core_rst_n`` sit at
the centre, the ``req_`` and ``rsp_`` buses either side of them, and ``cmp_``
and ``cmd_`` further out. Each bus is in ascending bit order from west to
east, as the DCOH needs it. The order is written down at RTL freeze in the
pin-order file and kept from then on. Ring and scan pins sit on the north
edge over the centre column.

Clock tree
----------

The ``core_clk`` tree runs from the south pin up the centre column to the
middle band, across to the four bank channels, and up and down each channel.
Its insertion delay must stay at most 350 ps at SS (300 to 330 ps estimated),
and its skew at most 80 ps over every core sink, SRAM clock pins included.
The registers at the DCOH ports must see the clock within 30 ps of the mean
arrival, because the port budgets below count from that mean. ``ring_clk``
has a small tree of its own in the north of the centre column.

Every clock pin sits exactly one leaf driver below the tree. The 139 clock
gates of the RTL are split in the layout into copies (``ICGx3``), each
driving at most 12 registers within 30 um, and the free-running registers
are grouped the same way behind ``BUFx4f`` leaf buffers. A gate that drove a
hundred registers directly would need a subtree of two or three buffer
levels, and its registers would come that much later than the free-running
ones. The copies share the gate's enable and test inputs, so the function is
unchanged.

The flow builds the ``core_clk`` tree above the leaf drivers itself, from
their placed locations. The leaf drivers (1,743 in run 8) are grouped into
taps (``BUFx16f``) of at most 12 drivers within 40 um, 175 taps in run 8.
The taps hang on a trunk of ``BUFx16f`` buffers in which each node drives at
most four nodes or taps and sits at the centre of what it drives. That gives
four trunk levels between the root near the middle of the die and the taps,
and a buffer beside the clock pin drives the root. The tree builder, whose
H-tree in run 6 stopped splitting at 15 sinks a region and left one node
driving 16 cluster buffers through 80 fF, is left only the small
``ring_clk`` tree. After the tree, delay buffers in front of early leaf
drivers, and stronger cells for late drivers with six loads or more, bring
every register group near the 90th percentile of the arrivals.

SRAM clock offset
^^^^^^^^^^^^^^^^^

Each SRAM clock pin is taken from a point of the tree that arrives 30 to 40 ps
before its address and write-data flops at SS. In the layout the pin has a
tap buffer of its own beside the macro, which hangs on the trunk two levels
above the taps, so it skips a trunk node and a tap. A tap that then comes
more than 8 ps too early gets delay buffers. One that still comes late stays
as it is, because a branch from higher up the trunk would load an upper net
and delay the registers below it. The early clock gives the short
paths into the macro their hold margin, and it also gives the read path into
the compare registers more time. The offset spends skew, so the rest of the tree
must stay tight.

The balance above is judged on placement estimates, and the routed tree
differs from them branch by branch (run 7 missed the skew limit by 3 ps
with 11 SRAM offsets outside the range). So the routed database is trimmed
once more on its extracted wires, before the ECO round. Each SRAM tap takes
the size and threshold that put its offset nearest 35 ps, since with one
pin to drive a tap's master moves its SRAM clock by 5 to 25 ps a step. A
leaf driver whose registers come more than 72 ps after the earliest end
(the limit less 8 ps for the second route) takes a faster master, and then
its tap does. Only masters change, so no clock wire moves. In run 8 the trim
retimed all 16 taps, and the skew came out at 64.2 ps at SS with 14 of the
16 offsets inside the range.

.. list-table::
   :header-rows: 1
   :widths: 55 22 23

   * - Budget item
     - SS
     - FF
   * - SRAM clock ahead of its launching flops
     - 30 to 40 ps
     - about 17 to 23 ps
   * - Spread of the register tree
     - at most 40 ps
     -
   * - Worst core skew (offset plus spread)
     - 80 ps, the limit
     -
   * - SRAM hold plus hold uncertainty
     - 58 ps
     - 58 ps
   * - Flop clock-to-output into one SRAM pin, early derate
     - about 80 ps
     - about 41 ps
   * - Hold slack at the low end of the offset, before delay cells
     - about 52 ps
     - about 0 ps

The clock-to-output figures are those of the kit's LVT Liberty for
``DFFHQNx1`` into 5 to 6 fF. The skew limit is met with nothing to spare when
the offset and the spread are both at their ends, so the tree is built to a
tighter spread where it can. At FF the derates of the unshared clock paths
turn the zero margin negative, so we budget one hold delay cell of 10 to 14 ps
for each of the 2,208 SRAM inputs (16 SRAMs of 138), about 160 um2 or 2.1% of
the planned cell area. Hold repair adds a second cell where the extracted
timing asks for it, and even two cells per input stay well within the
hold-buffer limit. The clock table reports, for each macro at SS and FF,
the clock arrival at the SRAM against its launching and capturing flops, with
the setup and hold slack of every pin.

Power grid and IR drop
----------------------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps that also
reach the SRAMs' M4 supply pins, and M8 and M9 straps that carry power only.
The supplies are fed at the M9 and M8 straps under each bump pad of the
accelerator's grid, at most 50 um apart per rail (see the integration notes).
The M8 straps are twice as wide from the SRAM tiers up, where the SRAMs draw
the most current, and the M9 straps are 1.6 um wide over the bank slots and
0.8 um over the centre column.

The M5 and M6 straps come in VDD and VSS pairs every 5.4 um. Each gap
between M6 pairs holds one M8 strap of each net, 0.8 um wide below the SRAM
tiers and 1.6 um from the tiers up, so the M5 to M8 via stacks never land on
an M6 strap. Each stack has at most six rows of cuts, which keeps its M6 pad
within the 640 nm that the DRC deck allows for an M6 shape. Where a row ends
at an SRAM halo more than 1.5 um from the nearest M5 pair, it gets a pair of
its own, since the thin rails alone fed those row ends in run 6 and carried
half of its worst drop.

Static IR drop must stay within 3% per rail. The sign-off IR check runs at
the typical corner (0.70 V), so the budget is 21 mV per rail, measured from
the feed points.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - SRAM power assumed for IR
     - 4 mW each, 64 mW for 16
   * - SRAM current per rail at 0.70 V
     - 5.7 mA each, 91 mA for 16
   * - SRAM power density over the four bank slots
     - 1.56 W/mm2
   * - Density over the tiers with bank logic (estimate)
     - about 2 W/mm2
   * - Load on one feed point (50 by 50 um at 2 W/mm2)
     - 5 mW, 7.1 mA per rail
   * - Drop allowed per rail
     - 21 mV
   * - Resistance allowed from a feed to its farthest sink
     - 21 mV / 7.1 mA = 2.9 ohm
   * - Split of the 21 mV
     - 7 mV in the M8 and M9 straps, 7 mV in the M5 and M6 straps with their vias, 7 mV in the M1 and M2 rails

The density of 2 W/mm2 is an estimate. The sign-off power check of run 8 put
the block at 134.0 mW at TT on the workload (with the SRAMs at the assumed
4 mW each), and its IR check found 1.09% on VDD and 1.62% on VSS. The
3% is the block's own share from the feed points. The drop in the bumps, pads
and their vias belongs to the accelerator and adds to it.

Size and timing budget
----------------------

The cell counts below are planning estimates. The first synthesis replaces
them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Estimated cells
   * - Intake and steering
     - 4,000
   * - Banks (4)
     - 22,000
   * - Tracker (24 entries)
     - 9,000
   * - Arbiters
     - 3,500
   * - Walker
     - 1,500
   * - Ring interface, table, log
     - 4,000
   * - Wrappers and glue
     - 1,000
   * - Total
     - 45,000

Each tracker entry adds about 375 cells.

Tracker depth
^^^^^^^^^^^^^

An eviction holds a tracker entry from insert to retire, which is the DCOH's
completion latency L plus 4 cycles of command and completion registers. At
0.9 requests per cycle with 30% allocating, a full directory evicts 0.27
lines per cycle, so by Little's law 0.27(L + 4) entries are in use on average.
Each bank also keeps two entries in hand, 8 in all. The depth must therefore
be at least 0.27(L + 4) + 8.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Depth
     - Largest L it supports
   * - 16
     - 25 cycles
   * - 23
     - 51 cycles
   * - 24
     - 55 cycles
   * - 32
     - 84 cycles

The interface fixes L = 48 cycles, which needs 0.27 x 52 + 8 = 22.04, so at
least 23 entries. ``TRACKER_DEPTH`` is 24, which supports L up to 55 cycles
and leaves about two entries for the spread around the mean. The bound is an
average, so the 30% workload run at L = 48, with a footprint narrow enough
that every allocation evicts, is what shows the depth is enough. In the
sign-off of run 8 that run transferred 1.0 requests per cycle with no
``RETRY`` and at most 15 tracker indices in use.

The depth is set after the first synthesis, between the bound and 32 (the
reach of the 5-bit ``cmd_tid``), to come nearest 50,000 cells. At the
planning estimate of 45,000 cells with 24 entries, that rule would have
given 32 entries. The first synthesis counted 64,506 cells with scan at 24
entries (run base-1), so the rule gives the smallest depth that the bound
allows, 23. We keep 24, which costs about 375 cells (0.6%) and supports
L up to 55 cycles, so the DCOH's 48 cycles keep a margin of one entry.

The plan's size of about 50,000 cells was therefore an underestimate, not a
fault of the design. The planning estimate of 45,000 cells undercounted the
units, and the frozen RTL synthesizes to about 67,000 cells
(67,017 counted by the sign-off in run 8) with ``TRACKER_DEPTH`` at 24, one
entry above the smallest depth that L = 48 allows. The final layout of run 8
has 77,164 placed cells. Nothing was padded or cut to meet the planned
figure, and the outline was sized from the real cell area at freeze
(section RTL freeze).

Port timing
^^^^^^^^^^^

Every DCOH port is registered at the pins. The port budgets count from the
mean clock arrival at the registers, and the registers at the ports lie
within 30 ps of that mean. The data path is derated by 5%.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Input port
     - Output port
   * - Period
     - 941 ps
     - 941 ps
   * - External delay
     - 380 ps
     - 330 ps
   * - Setup uncertainty
     - 28 ps
     - 28 ps
   * - Register clock away from the mean
     - 30 ps
     - 30 ps
   * - Left inside the block
     - 503 ps
     - 553 ps
   * - Path delay allowed at 5% derate
     - 479 ps
     - 527 ps
   * - Path contents
     - Input buffer, wire, register setup
     - Clock-to-output, output buffer, wire, 4 fF load

These budgets hold an input buffer, a short wire and a register in the south
strip with a wide margin, but not the steering logic and the 300 um run to a
bank, which is why nothing is placed between the pins and the port
registers. The minimum external delays are zero, so hold at the ports rests
on the register spread and the 8 ps hold uncertainty, and hold repair pads
these paths at FF. The ring ports, and the scan ports in ``shift`` mode,
have 4.5 ns of external delay in a 10 ns period, which leaves about 5.2 ns
inside the block.

Targets
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Core clock period at SS, 0.63 V, 100 C
     - 941 ps
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
   * - On-chip variation derate
     - 5%, 10% on the SRAMs
   * - Hold
     - met at SS and FF
   * - Core clock skew
     - at most 80 ps
   * - Core clock insertion delay
     - at most 350 ps
   * - SRAM pins
     - setup and hold met at every pin at SS and FF, shown in the clock table
   * - Hold buffers
     - under 10% of standard-cell area
   * - SLVT cells
     - at most 32% of cells
   * - Static IR drop
     - at most 3% per rail
   * - Utilization at the start of placement
     - 53%

LVT is the main threshold voltage, for flops and clock buffers, and SLVT is
used only on critical paths. The hold-buffer share is planned near 7% of the
cell area, with the SRAM inputs' cells and the scan paths' hold cells. Run 8
came out at 4.46% of the cell area in hold buffers and 5.44% of the cells
in SLVT.

RTL freeze
----------

The RTL is frozen at commit 81084cd, after the fixes of findings D4 to
D6 of the design review. Any later RTL change needs a reason from a report, a
review or a failing test, and is made as an ECO patch on the frozen design.

The outline is fixed with it. Synthesis of the frozen RTL gives 10,855 um2 of
standard cells with scan after placement (run freeze-5), and the outline
script sizes the core for 53% utilization with the SRAMs at 1.6:1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height (um)
     - Area (um2)
   * - Die
     - 322.272 x 203.040
     - 65,434.1
   * - Core
     - 317.952 x 198.720
     - 63,183.4

The placed utilization of run freeze-5 is 52.7% (53.1% with taps). The pin
order is ``flow/jaipur_sfg/pin_order.txt``: every DCOH bus in ascending bit
order from west to east on the south edge, with ``core_clk`` and
``core_rst_n`` at the centre, and the ring, scan and test pins on the north
edge over the centre column. CI compares the placed pins with this file.
