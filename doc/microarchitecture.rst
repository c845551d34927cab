Jaipur-SFG microarchitecture
============================

The core is a fixed-latency pipeline from the request port register to the
response port register. A request is registered at E0, steered to its bank in
cycle 1 and issued into that bank's SRAM input registers at E1. The SRAMs
sample at E2, the read words are captured at E3, compared per SRAM at E4 and
combined into a verdict and an updated word at E5. The response arbiter
registers the response at E6, and the DCOH takes it at E7. Everything that
can delay a request (a busy set, a full write buffer, a pending line, the
walker) acts before E1 or after E5, so the stages in between never stall.
This document gives the internal design behind the interface document. The
unit list and the floorplan are in the specification.

Pipeline
--------

The table gives what each unit registers at each edge for a request that
meets no contention. A request transferred at edge ``n`` reaches edge E\ ``k``
at ``n + k``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Intake
     - Bank
     - Tracker
     - Arbiters
   * - E0
     - Request pins into the port register, as they are
     -
     -
     -
   * - E1
     -
     - Stage 1 register, SRAM address, chip enables and write enables
     -
     -
   * - E2
     -
     - SRAMs sample the address, stage 2
     -
     -
   * - E3
     -
     - Read words captured, stage 3
     - Lookup address registered from stage 2
     -
   * - E4
     -
     - Hit, target way, new state, parity changes and word parity errors,
       words copied
     - Hit, index and TEE of the matching entry
     -
   * - E5
     -
     - Response, write buffer entry, wait slot, new tracker entry, log record,
       walker result
     -
     -
   * - E6
     -
     -
     - New entry written, queued for the command port
     - Response port register
   * - E7
     -
     - Earliest SRAM write of the updated word
     -
     - Response transferred, earliest command offer (the command register
       follows at E8)

Only the ready inputs reach logic before a flop, and only the load enables of
the two output port registers. ``rsp_ready`` and ``cmd_ready`` select whether
their port register holds or loads, because a valid/ready output that moves
one transfer per cycle must know in the same cycle whether its word was
taken. In releases 1.0 and 1.1 the command register also takes ``rsp_ready``
into its load, for the ordering rule of the command port. In release 2.0 it
does not, because each tracker entry counts the responses ahead of it from
registered copies (see Commands). All other logic reads the ready inputs
from their registered copies in the next cycle. The remaining input pins are
registered as they are (the request, completion and ring pins), and the
valid of a registered request or completion is qualified afterwards with the
registered value of ``req_ready`` or ``cmp_ready`` at that edge. Every output
is a flop. The data fields of the response and command registers load zeros
whenever their valid does not rise, and are reset to zero, so they read zero
while valid is low.

Bank issue
----------

Each cycle a bank issues at most one operation into its SRAM input
registers. The candidates are the new request in the intake register, the
head of the bank's queue in the intake, the request in the wait slot, a
walker pass and the oldest buffered write. The first that is allowed in this
order wins.

.. list-table::
   :header-rows: 1

   * - Order
     - Candidate
     - Condition
   * - 1
     - Directory clear
     - The 256 cycles after reset
   * - 2
     - Buffered write, forced
     - Three writes buffered and an operation at E4 that may add a fourth
   * - 3
     - Walker pass, after 16 cycles of waiting
     - Set not busy. In release 2.0 a reserved tracker entry at hand only if
       the last pass found an owned way without one, in releases 1.0 and 1.1
       always
   * - 4
     - Old write, then queue head, then wait slot (release 1.0). Old write,
       old queue head, old wait slot, queue head, then wait slot (from
       release 1.1)
     - New requests issued in each of the last three cycles, and the
       candidate allowed as in rows 6 to 8
   * - 5
     - New request
     - Set not busy, no queued request of the same bank on the same set, room.
       From release 1.1 also not the set of a ready wait-slot request
   * - 6
     - Old write
     - The oldest buffered write has waited 16 cycles
   * - 7
     - Queue head
     - Set not busy, room. From release 1.1 also not the set of a ready
       wait-slot request, and not while an old wait-slot request can issue
       and the head is not old
   * - 8
     - Wait slot
     - Entry retired, set not busy, room
   * - 9
     - Walker pass
     - As in row 3
   * - 10
     - Buffered write
     - Any write buffered

A new request that is not issued goes to its bank queue. The queue head, the
ready wait-slot request and the oldest buffered write each count the cycles
that they wait, and are old once the count reaches ``OLD_WAIT_LIMIT`` (16).
The head's count restarts when it issues or a new head takes its place, the
wait slot's when it issues, and the write count whenever a write leaves. An
old write goes ahead of the queue head and the wait slot, and an old request
needs less room (see below). From release 1.1 an old wait-slot request also goes
ahead of a queue head that is not old. Old work never goes ahead of a new
request except by rule 4, so it takes a cycle in which no new request can
issue, or the fourth cycle of a run of new requests. In release 2.0 an old
queue head or an old ready wait-slot request that lacks room also keeps new
requests from issuing (``old_blocked``), so that the responses in flight
drain and the room comes. Without it, with ``rsp_ready`` low in every other
cycle, the few cycles with room went to new requests, and a stream of at
most two new requests in four cycles to other sets kept a queued snoop
waiting for as long as the stream lasted (31,996 cycles in a directed case,
59 with the change). A request that meets no bank contention
as the interface defines it never loses to rule 4, because at most two
requests of its bank can arrive in the four cycles before it. The choice among
the other candidates is made beside the new request's set-busy check, and the
new request's select comes last in front of the stage 1 registers and the SRAM
address.

The priority that release 1.1 added is one term in the alternative chain,
``head_ok && (head_old || !(wait_ok && wait_old))``, and it adds one gate
level ahead of ``alt_head``. In a trial timing of unplaced netlists of
``sfg_bank`` alone, the path through ``alt_head`` grew from 9 to 10 cells and
kept more than 180 ps of slack. Placed timing of the change has not been run.
If it shows the path short, the choice ``wait_old && !head_old`` can be registered a cycle early to
take ``wait_ok`` out of ``alt_head``, at the cost of an idle cycle when the
wait slot then cannot issue.

The counts are needed because a stream of new requests to one bank never
leaves the room that rule 4 asks of an ordinary queued request, since the
stream's own responses keep five in flight. A lone buffered write of set ``s``
would also leave only in a cycle with no lookup, so the same stream to other
sets would hold every request to ``s``.

The set-busy scoreboard is a compare of the candidate's set with every place
that holds an operation between its issue and the later of its write and the
registration of its response. These are stages 1 to 4, the E5 response
register, the write buffer entries and the bank's queue in the response
arbiter, 14 sets in all. A response that has left the queue for the response
arbiter's spare register is not compared, because that register is offered
ahead of every other response. A later request of the set that evicts the
granted line writes its tracker entry five edges after it issues, when the
grant is in the port register or the spare register or already transferred,
so its command waits for the grant (see Commands). In releases 1.0 and 1.1 a
response in the spare register holds back every command. No bypass is
needed, because no operation reads a set whose update has not reached the
SRAM. A request in the wait slot holds no set while its line is pending, so
snoops and other requests to the set go ahead of it. In release 1.0 this
stays so once the entry has retired. From release 1.1 the set-busy checks of
the new request and of the queue head also compare their set with the wait
slot's set while ``wait_hold`` (``wait_valid && wait_ready``) is set, so from
the ready flag until the wait-slot request issues no later request of its set
issues. The compares sit beside the existing ones. A held queue head also
holds every request queued behind it, whatever its set.

Room is counted against the bank's response queue of 6 entries in the
response arbiter, since every response in flight may end there when
``rsp_ready`` is low. A new request issues while the responses in stages 1 to
5 and in the queue number fewer than 6. A queued or waiting request issues
only while they number at most 1. That leaves 4 entries for on-schedule
responses (three in flight and the new one), so a request that meets no
contention is never held back for room. An old queued or waiting request
issues while they number fewer than 6 and the late ones among them (every
response in the queue, and those in flight that were not issued on schedule)
number at most 1. At most two late responses are then in flight, which still
leaves an uncontended request the room that it needs.

The interface's bound of 128 cycles for a request that does not find its line
pending rests on the queue depth. While a new request of a bank arrives in
every cycle, ``req_ready`` keeps that bank's queue at two requests or fewer,
so a request has at most one other ahead of it. Each becomes old 16 cycles
after it reaches the head and issues within four more cycles once its set and
room are free. Its set may wait for the buffered writes, which then leave at
least one in every 20 cycles, and for a response that leaves the arbiter's
queue within 16 cycles. For two requests this adds up to about 2 x (16 + 4 +
20) cycles, plus 7 for the pipeline and up to 16 in the response queue, which
is about 103 cycles. When new requests leave cycles free the queue can hold
four, but the free cycles then serve the queue head and the writes.

The bound of 160 cycles that releases 1.1 and 2.0 give a request in the wait slot is
counted from edge C, at which the completion of its line's command is
transferred, with ``rsp_ready`` and ``cmd_ready`` high and no walker pass
competing. Each step below is the worst case of its own rule.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reached by
   * - The pending bit clears at C+1 and the ready flag and the set hold start at C+2, or at C+3 if the request entered the slot at C+2
     - 3
     - C+3
   * - At most one operation of the set is in flight. It reaches E5 and pushes its write
     - 4
     - C+7
   * - That write leaves the buffer. A full buffer loses a write within 5 cycles, and below three entries the oldest write leaves within 20 cycles of the one before. The request is old from C+19
     - 45
     - C+52
   * - Room, once the late responses issued before C+52 have left
     - 21
     - C+73
   * - An old queue head of another set takes the room first
     - 11
     - C+84
   * - Room again. The other late response in flight comes from a head at least 17 cycles older, so it leaves within 4 cycles
     - 4
     - C+88
   * - The cycle. A row of three new requests, an old write and a second row with up to four forced writes can go first
     - 11
     - C+99
   * - Issue to E5, up to 16 cycles in the response queue, and the transfer
     - 23
     - C+122

The steps are worst cases taken one at a time and some cannot happen together,
so the sum of about 122 cycles is pessimistic. It is not a proof, and the
stated 160 keeps a margin like that of the 1.0 bound (about 103 derived, 128
stated). Once the wait-slot request has issued, every request still waiting
in its bank is in a state that a request transferred at that issue can meet
in release 1.0, only further ahead in the queue, so the 1.0 bound applies
again from that issue. The interface counts it from the answer, which comes
at least 6 cycles later.

Lookup and update
-----------------

An entry is 42 bits: tag in bits 41:6, state in bits 5:4 and owning TEE in
bits 3:0. Entry ``k`` of a word is in bits ``42k+41:42k``. Bit 126 is the even
parity of the even bit positions of 125:0 and bit 127 that of the odd ones, so
a word of zeros is correct. SRAM ``k`` of a bank holds ways ``3k`` to
``3k+2``.

At E4 each bank registers the hit ways, whether any way hits, is free or is
owned by the request's TEE, the state and TEE of the hit entry, and whether
any of the four words fails its parity check. It also chooses at E4 the way
that an update would change (the target): the lowest owned way for a walker
pass, the hit way for a hit, and otherwise the lowest invalid way or the
random way. With it go the new state and, for every way, the change of the
two parity bits if that way were the target. The new word's parity bits are
the old ones corrected by that change, so no parity tree runs over the new
word. At E5 the bank only selects the target's word, puts in the new entry
and takes the first outcome below that applies. Whether the word is written
is decided by the outcome, so the data path to the write buffer does not wait
for it.

.. list-table::
   :header-rows: 1

   * - Order
     - Case
     - Outcome
   * - 1
     - Walker pass
     - Flush the lowest-numbered valid way owned by the walked TEE if a reserved
       entry is at hand, and report whether owned ways remain. In release 2.0
       the pass also sets ``walk_needs_entry`` if it found an owned way with
       no entry at hand, and clears it otherwise
   * - 2
     - Undefined opcode
     - ``ERROR``, log code 2
   * - 3
     - Held request that met a full park queue
     - ``RETRY``
   * - 4
     - Parity error in any of the four words
     - ``ERROR``, log code 6, no write
   * - 5
     - Tracker hit
     - Snoop: ``SNOOP_HIT`` with the entry's TEE. Device request: wait slot if
       free, else ``RETRY``. From release 1.1 an ``EVICT`` that enters the wait
       slot for an entry of another TEE is logged there, with code 7 if it is a
       parked replay and code 1 if it was not replayed (a repeat from the wait
       slot is not logged again)
   * - 6
     - Directory hit
     - As in the interface outcome table, with a write only when the entry
       changes. From release 1.1 an ``EVICT`` repeated from the wait slot is
       answered ``FILTERED`` with no write, and a parked ``EVICT`` that hits
       another TEE's line is logged with code 7
   * - 7
     - Miss, read shared or read own
     - ``GRANT_ALLOC`` into the lowest invalid way, or into the random way with
       an eviction when a reserved entry is at hand that the walker does not
       wait for, else ``RETRY``. In release 2.0 that means two entries while
       ``walk_needs_entry`` is set (``evict_allowed``), in releases 1.0 and
       1.1 any entry
   * - 8
     - Miss, other requests
     - ``FILTERED``

Release 1.1 logs its new case under code 7, the only free code that fits the
existing log registers. Bit 3 of every log code is zero in release 1.0, so
synthesis keeps only the three low bits, and code 8 or above would add 16
flip-flops (the four bank log registers, four holding registers and eight
records) and the readback path.

The random way comes from a 16-bit LFSR per bank
(x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1) that steps every
cycle. Its state modulo 4 picks the SRAM and its state modulo 3 the entry, so
the way is a one-to-one function of the state modulo 12. Over a period of
65,535 states three ways come up 5,462 times and nine ways 5,461 times, which
is the only bias. The way is registered as a one-hot vector a cycle before
the target is chosen at E4.

Every update changes one entry, so it writes one SRAM word. The updated word
enters the bank's write buffer at E5 and leaves it, oldest first, in the next
cycle with no lookup. A write is forced ahead of lookups only when the buffer
is full and the operation at E4 may add another write.

The buffer holds three words. With two, requests that the interface counts as
uncontended can be delayed: three allocations to one bank in consecutive
cycles, then two more requests to that bank three and four cycles later, fill
two entries before the first free cycle comes. The third entry removes that
case. A long run at three requests in five cycles that all write cannot be
served by any buffer, because it needs six SRAM cycles in five, and the
interface's bank load counts such a run as contended.

Wait slot
^^^^^^^^^

A device request that hits the tracker at E5 is stored in its bank's wait
slot with the entry's index, and holds neither a set nor a response slot.
From the next cycle the slot reads the entry's pending bit, and once it is low
a ready flag is set and stays set. Reading the level rather than the retire
pulse means that a request whose entry retires between its lookup and E5
leaves at once. The ready flag is needed because the index can be reserved
and reused two cycles after its retire. The slot is freed when its request
issues again, and the request then goes through the whole lookup. A second
device request that hits the tracker while the slot is taken gets ``RETRY``.

From release 1.1 the ready flag also holds the slot's set against later
requests (see Bank issue). The hold starts at the ready flag rather than when
the request becomes old. Starting it later would let a later request allocate
the line again, and a following allocation to the set could then evict it, so
the repeated lookup would find the line pending and the wait would begin
again. With the hold from the ready flag, at most one operation of the set is
in flight when the hold begins, and without a lock flush the line cannot be
pending again at the repeated lookup.

Tracker
-------

Each of the ``TRACKER_DEPTH`` entries (24, and the RTL is written for any
depth from 16 to 32) holds a line address, a TEE, the command kind and these
flags.

.. list-table::
   :header-rows: 1

   * - State
     - Flags
     - Left by
   * - Free
     - none
     - A reserve grant
   * - Reserved by bank ``b``
     - reserved, bank ``b``
     - The bank's E5 eviction or flush
   * - Queued
     - pending, queued
     - Loading into the command port register
   * - In the command port
     - pending
     - The command's transfer
   * - Sent
     - pending, sent
     - A completion with its index

An entry is pending (the line's command has not completed) in the last three
states. A pending line is never in the directory, because the same E5 that
inserts it also removes it from its set.

Each entry compares its line with the lookup of its own bank only, so every
entry has one 44-bit comparator and a select on its stored bank. The lookup
address is registered at E3 from stage 2 and the result at E4.

Each bank keeps two reserved entries. A bank with fewer than two asks, and
each cycle the tracker grants up to two free entries. In release 2.0 the
asking banks are taken in turn from a 2-bit turn register. The first asking
bank in that order gets the lowest free entry and the last asking bank the
highest when two are free, and the turn then moves to the bank after the one
served first. A bank that keeps asking is therefore served by the fourth
cycle in which an entry is free. The order is decoded from the register, so
the path from the banks' requests to the grants is no deeper than with a
fixed priority. In releases 1.0 and 1.1 the lowest free entry goes to the
lowest-numbered asking bank and the highest to the highest-numbered one, so
under evictions in every bank banks 2 and 3 get almost none. A bank that
used an entry is refilled within two cycles unless the tracker is short of
free entries. The new entry's fields are written at E6 from the bank's E5
registers. An entry only ever takes data from the bank that reserved it, so
the write select is the stored bank and not a decode of four indices.

The interface's refill bound of 72 cycles for a bank that holds no reserved
entry, with ``cmd_ready`` and ``rsp_ready`` high and completions within
L = 48, is counted from that moment (edge 0). The other banks then hold at
most six reserved entries and one of the bank's own may be in transit, so at
least 17 of the 24 entries are free or pending. By the turn order the bank
is served by its fourth grant cycle, so by the seventh entry to come free.
At most 13 new entries can be queued ahead of the pending ones meanwhile,
and the command port sends one command a cycle, so seven older ones are
sent by edge 22, complete by edge 70 and retire at edge 71, and the entry is
granted and counted at edge 72.

A completion is registered at its port and checked in the next cycle. It is
known when its entry is sent, or when the command port transfers that entry in
the cycle before (the transfer sets the sent flag one cycle late). A known
completion retires the entry. An unknown one (free, reserved, queued, in the
port, or an index at or beyond the depth) changes nothing. Log records are
written as the interface gives, code 3 taking precedence over code 5.

Responses
---------

A response is on schedule when its request issued in the cycle after its
transfer. On-schedule responses reach the arbiter at most one per cycle,
because the intake offers one request per cycle. Such a response is offered
straight to the response port register at E6. Every other response (late
issue or wait slot) enters its bank's queue of 6 entries and takes a free E6
slot. The oldest queue head wins, and all pairs of heads are compared at
once. Each entry keeps a 6-bit stamp of its push, counted in cycles with a
push, and two heads are compared by the difference of their stamps modulo
64. Responses leave each queue in push order, so the live stamps span at most
the 24 queue entries, well within half the range. Ties go to the lower bank.

The arbiter does not see ``rsp_ready`` in the cycle that it chooses. Each
offer is also loaded into a spare register, and if the port register did not
load it (which the registered ``rsp_ready`` shows in the next cycle) the spare
register holds it and offers it again ahead of everything else. Meanwhile
the arbiter offers nothing new, every response from the banks enters its
queue, and the spare response counts among those that wait for a slot.

Under full traffic without contention every E6 slot is taken, so a late
response needs a slot to be made. The arbiter counts the responses that wait
(queued, plus late ones at E5) and the slots known to come free (cycles of the
last five in which no on-schedule request issued, plus slot requests of the
last three cycles). While more wait than will come free, it asks the intake
for a slot each cycle, and the intake holds ``req_ready`` low for one cycle
per request. That bubble reaches E6 eight cycles after the request. So with
``rsp_ready`` high a response waits about nine cycles at most in the queue,
within the interface's limit of 16.

With gaps in ``rsp_ready`` the made slots do not help, because they can fall
on edges at which the spare register is offered again. In releases 1.0 and
1.1 an on-schedule response always takes its slot, so with ``rsp_ready`` low
in every other cycle a request stream locked in that phase brings an
on-schedule response to every edge at which the arbiter can choose, and a
queue head waits for as long as the stream lasts. Release 2.0 gives the
on-schedule response its slot only while ``rsp_ready`` has been high in each
of the 14 cycles before the choice (edges ``n-8`` to ``n+5`` for a request
transferred at edge ``n``), which a 4-bit count of cycles in a row with the
registered ``rsp_ready`` high shows. Every request that meets no contention
has ``rsp_ready`` high over that window, so it keeps its 7 cycles. Otherwise
the oldest queue head goes first and the on-schedule response enters its
bank's queue, so responses leave in the order in which they reached the
arbiter. An on-schedule response still takes its slot when no head waits.
The 16-cycle limit under gaps is not derived. Over about 700 runs of
periodic and random ``rsp_ready`` patterns the longest wait measured was 12
cycles with ``rsp_ready`` high, counted as the interface counts it. The
count and the select add about 137 cells to the response arbiter (the module
synthesized alone).

Commands
--------

In release 2.0 each tracker entry counts the responses that must leave before
its command. In the cycle after the entry is written and queued at E6, it
takes the number of responses that were in the response port register and not
transferred at that edge, or in the response arbiter's spare register, 0 to 2,
from registered copies of the port state. Every later response transfer takes
one off, and the entry is ready at 0. Responses registered at E6 or later are
never counted. In releases 1.0 and 1.1 the command port register loads only in
a cycle in which the response port register is empty or transfers and the
spare register is empty, so with ``rsp_ready`` low in every other cycle under
steady traffic the spare register is full at every edge at which the port
transfers and no command loads at all.

Each cycle the command arbiter registers an offer, the first ready entry
after the current offer in index order, wrapping round, other than the
current offer and the entry loaded at the last edge. The offer register
holds only an index, and the command's fields are read from the tracker
entry behind it. The command port register loads the current offer whenever
it is free. An offer that the port did not load is kept in a 5-bit spare
index and offered again until it loads, and the rotation goes on from it.
The tracker and the walker learn of a load in the next cycle, from the
registered ready inputs and the port register's own index. A queued entry
therefore reaches the port register two cycles after it is queued at the
earliest. In releases 1.0 and 1.1 the offer is always the lowest-numbered
queued entry and an offer that was not loaded is replaced by a new choice,
so while the queue never empties a high index waits behind every lower one
queued after it. The low indices, which the tracker grants first, come back
soonest.

Once the responses ahead of it have been transferred, or from the edge its
entry was written if there were none, a command is sent within 26 cycles with
``cmd_ready`` high. The offer never skips a ready entry, so at most 24
commands go first, the one already in the port register and at most one from
each other entry. When the port is empty up to two more cycles pass before the
command reaches the port register, and a lone command already takes three
such cycles. Over about 700 runs with random and periodic ``cmd_ready`` the
longest wait measured was 25 cycles. The counts, the rotation and the spare
index add about 139 cells to the command arbiter (the module synthesized
alone).

Eviction commands leave in any order, also within one bank or one set. An
eviction command can leave before the response that names its victim,
because that response is registered at the same edge as the entry or later.
With gaps in ``rsp_ready`` this is common.

The R2 case of the design review (a grant waiting at the port while a later
request of the same set evicts the granted line) is covered by this rule
together with the set-busy scoreboard. The scoreboard keeps the later request
from issuing until the grant has left the bank's queue for the port register
or the spare register, and the later request writes its entry five edges after
it issues, so the grant is counted ahead of the eviction unless it has
already been transferred.

Flush commands of one walk leave in set, bank and way order because the
walker has at most one flush outstanding and waits until it is in the command
port before the next pass.

Intake
------

The intake offers the registered request to its bank in cycle 1. A device
request of a held TEE (pending walk, or a TEE with requests in the park queue)
goes to the park queue of 8 entries. A TEE is held from the cycle after its
flush start, which the interface allows because its ring response comes much
later. When the park queue is full the request goes to its bank marked for
``RETRY``, so the answer keeps the order of its set and its slot, and
``RETRY_COUNT`` counts it. Every request steered to a bank is copied into the
free entry at that bank queue's write pointer, and the entry becomes valid
only if the bank does not issue the request. The set of each queue's head has
a register of its own, which follows the entry at the read pointer, so the
bank's set-busy check of the head starts from a flop. A replayed request
carries a replay bit through the bank queue, the pipeline and the wait slot,
so that E5 can answer a replayed ``EVICT`` of another TEE's line
``FILTERED``. The pipeline's ``stage_replay`` is set for a parked replay and
for a repeat from the wait slot alike. Release 1.1 adds ``stage_parked``
beside it in stages 1 to 4, set only when a parked replay issues from the
queue head, because E5 must tell the two apart. A parked replay is logged with
code 7, and a repeat from the wait slot is neither logged nor allowed to
write. This adds four flip-flops per bank. The TEE compare of the evict
record starts from ``lookup_tee``, which is a tracker register. The park queue
entries and the replay register keep only the low two opcode bits, because
they hold device requests alone (opcodes 1 to 3), and the same holds for the
wait slot. ``req_ready`` is a flop and is low for the reasons below.

.. list-table::
   :header-rows: 1

   * - Reason
     - Length
   * - Core reset, then the 256-cycle directory clear
     - Until the clear is done
   * - A bank queue that could not take two more requests without an issue
     - While it lasts
   * - A parked request replays in the free cycle
     - One cycle per replay
   * - A slot request from the response arbiter
     - One cycle per request

The bank queue rule needs two entries in hand, because ``req_ready`` is
decided a cycle before the transfer it allows and the request transferred in
between is not yet known. The request in cycle 1 counts as queued whether or
not its bank issues it, so ``req_ready`` does not wait for the banks' choice.
With 4-entry queues ``req_ready`` therefore falls while a bank queue holds
three requests, or two and the request in cycle 1 is for the same bank.

Replays start only when no walk is active or pending, and go one per cycle in
order. A parked request is fetched into a replay register in the cycle in
which ``req_ready`` is low for it, and in the next cycle, which brings no
request from the port, it is written into its bank's queue. It then issues
as a queued request. So the banks see only the port register in cycle 1, and
a replay's order against later requests to its set is kept by the queue.

Walker
------

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next
   * - Idle
     - Take the lowest pending TEE
     - Drain
   * - Drain
     - Wait until no device request of the TEE is in a bank queue, a pipeline
       stage or a wait slot (requests marked for ``RETRY`` do not count, since a
       steady stream of them would keep the walk from starting)
     - Issue, at set 0 of bank 0
   * - Issue
     - Offer a pass to the bank
     - Read, in the cycle after the bank takes it (the set-busy check keeps
       the pass from issuing twice)
   * - Read
     - Wait for the pass's E5 result
     - Flush if it flushed a way, else Issue (same place if owned ways remain
       or no entry was at hand, else next place)
   * - Flush
     - Wait until the flush is loaded into the command port
     - Issue (same place if owned ways remain, else next place)

A pass reads the whole set and flushes only the lowest-numbered owned way,
using one of the bank's reserved entries. A pass takes about six cycles, so a
walk of a TEE that owns nothing takes about 6,200 cycles, plus about eight
cycles for each flushed line. After the last place the TEE's pending bit
clears, unless a flush start of the same TEE came during the walk, in which
case it stays set and the TEE is walked again. Host snoops are never held,
and a parity error does not stop a pass.

In release 2.0 a pass reads its set without a reserved entry
(``walk_ok = walk_valid && (reserve_count != 0 || !walk_needs_entry) &&
!set_busy``). A pass that finds an owned way with no entry at hand sets the
bank's ``walk_needs_entry`` at E5, and every pass sets or clears it, so it
is clear before the walker moves on. While it is set, the next pass waits for
an entry and an evicting allocation needs two (``evict_allowed = reserve_count
> walk_needs_entry``), so the entry that the bank gets next stays for the pass
and is still there at its E5. Without the flag an eviction issued just ahead
of the pass takes the entry at E5 and the pass runs again without a flush. In
releases 1.0 and 1.1 the walker offers a pass only while its bank has a
reserved entry, and with the fixed grant order a bank that other TEEs'
evictions keep empty never meets ``walk_ok``, so the 16-cycle priority never
applies. In every release the walker never holds a set while it waits for an
entry. The flag and the compare add about 68 cells to each bank, and the turn
order takes about 18 cells off the tracker (each module synthesized alone).

The interface's walk bound is the sum of the steps below after the drain,
77,824 + (208 + Dq) N cycles for N lines, with 1,000 cycles added for the
register write to reach the core and for the drain. Each step is a worst case
of its own rule, so the sum is loose.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Each place. From 16 cycles after the walker reaches it, the pass takes the bank's first cycle with the set free and no forced write due. The set frees within 50 cycles (one operation in flight reaches E5 and its write leaves within the 45 cycles of the wait-slot derivation), and forced writes take at most 4 more, so the pass issues within 70 cycles and takes 6 more
     - 76 a place, 77,824 for the 1,024 places
   * - Each flushed line. The pass that finds it without an entry (70), the wait until the retried pass issues, within 131 cycles of the failed one because the entry comes within 72 cycles of the failed pass's E5 (see Tracker), the flushing pass (7), and the wait in the Flush state until the flush is in the command port register (Dq, the longest wait of a queued command for the port register)
     - 208 + Dq a line

With ``rsp_ready`` high in one cycle of two, Dq is at most about 30 cycles, and
the interface takes 250 cycles a line for 208 + Dq with a margin. Measured
with 60 lines, an evicting request in every cycle from other TEEs and every
command completed 48 cycles after its transfer, the walk took 7,727 cycles
after the drain (6,324 without traffic).

Reset and clock gating
----------------------

All functional flops use the synchronous core reset from the core reset
synchronizer. Only control state is reset (valid bits, pointers, counts,
states, the LFSR and the port registers). After reset the intake steps a set
counter through the 256 sets and every bank writes zeros to all four SRAMs,
with the write data register cleared by the reset. ``init_done`` rises after
the last set and ``req_ready`` one cycle later. ``cmp_ready`` rises in the
first cycle after reset.

Registers that load in few cycles are clocked through ``sfg_clock_gate``,
with ``scan_en`` as the test enable.

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
   * - Read words (E3), per SRAM
     - A lookup at E2
   * - Copied words (E4), per SRAM
     - A lookup at E3
   * - Write buffer entries and the SRAM write data
     - Push to the entry, write issue (and reset)
   * - Wait slot
     - Load at E5
   * - Tracker entry fields
     - Insert into the entry
   * - Bank queue entries
     - Request steered or replayed to the bank, entry at the write pointer
   * - Park queue and response queue entries
     - Push to the entry
   * - Replay register
     - Fetch from the park queue

Sizes
-----

The sizes below are set in the package. Besides them the design uses the
specification's depths (tracker 24, park queue 8, bank queues 4).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``WRITE_BUFFER_DEPTH``
     - 3
     - Write bursts that the interface counts as uncontended, see above
   * - ``RESERVED_ENTRIES``
     - 2
     - Evictions in consecutive cycles of one bank
   * - ``RSP_QUEUE_DEPTH``
     - 6
     - Four on-schedule responses beside two late ones in each bank
   * - ``RSP_QUEUE_LATE``
     - 1
     - Late issue leaves the four entries of on-schedule responses free
   * - ``WALK_WAIT_LIMIT``
     - 16
     - Cycles a walker pass waits before it goes ahead of lookups
   * - ``NEW_STREAK_LIMIT``
     - 3
     - New requests in a row before a queued or waiting request goes first
   * - ``OLD_WAIT_LIMIT``
     - 16
     - Cycles that a queued or waiting request or a buffered write gives way
       to new requests before it is old

An early trial synthesis of the whole block, on the RTL before the cycle-1
changes (Yosys 0.69 with ABC at 941 ps on the ASAP7 LVT and SLVT slow-corner
libraries, flattened, before scan insertion), gave 50,513 cells, 15,155 of
them flip-flops, and 16 SRAMs. The flow's synthesis of the frozen RTL gives
about 67,000 cells (67,017 counted by the sign-off in run 8), which is the
size the specification uses.

Limits of the contention rule
-----------------------------

Two patterns of traffic to one bank can still be delayed or slowed.

- Requests to one bank at three in every five cycles that all write need six
  SRAM cycles in five. The write buffer absorbs such a run only for a while,
  and then a forced write delays a lookup. The interface's bank load, two
  cycles for each request and one off each cycle, counts the run as contended
  from its sixth request on.
- Requests to one set closer than six cycles apart must wait for the set. The
  interface counts them as contended, and a burst of them to one bank fills
  the bank queue, so ``req_ready`` falls for a cycle or two, also during a
  walk.

A stream of requests to one bank with a request waiting is contended and runs
below one request per cycle. Each old issue adds a late response, which fills
the sixth entry of the bank's response queue until it gets a slot, so new
requests of the bank queue up meanwhile and ``req_ready`` falls now and then.
