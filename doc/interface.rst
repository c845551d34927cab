Jaipur-SFG interface
====================

Jaipur-SFG is seen from outside through four valid/ready channels to the
device coherency engine (DCOH) on the south edge, a byte-wide register ring on
the north edge, and the scan ports. This document gives what is seen at those
ports and in the registers, which is what the testbench checks. The block's
internal structure is in the specification.

The document covers releases 1.0, 1.1 and 2.0. Release 1.1 bounds the wait
of a request in a bank's wait slot, and changes how an ``EVICT`` that waits
there or was parked is answered and logged. Release 2.0 is a new layout of
release 1.1's logic with four repairs at the ports. It keeps the 16-cycle
bound of a response while ``rsp_ready`` has gaps, bounds the wait of a
command while ``cmd_ready`` has gaps, holds a command back only for the
responses that were on their way out when it was made, grants tracker
entries to the banks in turn, and bounds the time of a lock flush. Releases
1.0 and 1.1 meet none of these rules. In them a response can wait without
bound while ``rsp_ready`` has gaps, a command can wait without bound while
``cmd_ready`` has gaps, no command leaves while the response arbiter's spare
register stays full (``rsp_ready`` low in every other cycle under steady
traffic), and a lock flush can stall while other TEEs keep the tracker full.
Where the releases differ, the text names the release.

All DCOH channels are clocked by ``core_clk``. A transfer takes place on a
rising edge of ``core_clk`` at which both ``valid`` and ``ready`` are high.
Every output field is zero in a cycle in which its channel's ``valid`` is low,
and ``ring_out_data`` is zero while ``ring_out_frame`` is low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``core_clk``
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous to ``ring_clk``
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - Request handshake
   * - ``req_op``
     - in
     - 4
     - Opcode
   * - ``req_tee``
     - in
     - 4
     - Requesting TEE (device requests only)
   * - ``req_qid``
     - in
     - 14
     - DCOH queue ID, returned in the response
   * - ``req_addr``
     - in
     - 46
     - Line address (host physical address bits 51:6)
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - Response handshake
   * - ``rsp_verdict``
     - out
     - 3
     - Verdict
   * - ``rsp_owner``
     - out
     - 4
     - Owning TEE, see the verdict table
   * - ``rsp_qid``
     - out
     - 14
     - ``req_qid`` of the request
   * - ``rsp_victim_valid``
     - out
     - 1
     - A valid line was displaced by the allocation
   * - ``rsp_victim_state``
     - out
     - 2
     - State of the displaced line, or of the snooped line
   * - ``rsp_victim_addr``
     - out
     - 46
     - Line address of the displaced line
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1, 1
     - Command handshake
   * - ``cmd_op``
     - out
     - 1
     - 0 eviction, 1 lock flush
   * - ``cmd_tid``
     - out
     - 5
     - Tracker index, to be returned in the completion
   * - ``cmd_tee``
     - out
     - 4
     - Owning TEE of the line
   * - ``cmd_addr``
     - out
     - 46
     - Line to write back and invalidate
   * - ``cmp_valid``, ``cmp_ready``
     - in, out
     - 1, 1
     - Completion handshake
   * - ``cmp_tid``
     - in
     - 5
     - Tracker index of the completed command
   * - ``cmp_status``
     - in
     - 2
     - 0 done, other values a failed write-back
   * - ``cmp_tee``
     - in
     - 4
     - ``cmd_tee`` of the command, echoed
   * - ``cmp_addr_low``
     - in
     - 5
     - ``cmd_addr[4:0]`` of the command, echoed
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - Ring bytes from the previous node, ``ring_clk``
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - Ring bytes to the next node, ``ring_clk``
   * - ``test_mode``
     - in
     - 1
     - Static, high in scan test only
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains 0 to 7 (chain 7 on ``ring_clk``)

The pin order on the south edge is fixed in the pin-order file at RTL freeze.

Addresses
---------

A line address ``A`` (``req_addr``, ``cmd_addr``) is split as below. The
directory holds 4 banks of 256 sets of 12 ways.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Bank
     - ``A[1:0]``
   * - Set
     - ``A[9:2]``
   * - Tag
     - ``A[45:10]``

Each directory entry holds a tag, a state and an owning TEE. The states are
I (0, invalid), S (1, shared), E (2, exclusive and clean) and M (3, exclusive,
to be written back).

Requests
--------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Name
     - Kind
   * - 1
     - ``RD_SHARED``, device read shared
     - device
   * - 2
     - ``RD_OWN``, device read own
     - device
   * - 3
     - ``EVICT``, device evict
     - device
   * - 9
     - ``SNP_DATA``, host snoop data
     - host
   * - 10
     - ``SNP_INV``, host snoop invalidate
     - host
   * - 11
     - ``SNP_CUR``, host snoop current
     - host
   * - any other
     - undefined
     - answered ``ERROR``

``req_tee`` is read for device requests only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - ``rsp_verdict``
     - Name
     - ``rsp_owner``
   * - 0
     - ``FILTERED``, the device does not hold the line
     - 0
   * - 1
     - ``SNOOP_HIT``, the device holds the line or is writing it back
     - owner of the line
   * - 2
     - ``GRANT_HIT``, the request is granted on a line the TEE holds
     - ``req_tee``
   * - 3
     - ``GRANT_ALLOC``, the request is granted and the line allocated
     - ``req_tee``
   * - 4
     - ``REJECT``, the line is owned by another TEE
     - owner of the line
   * - 5
     - ``RETRY``, send the request again later
     - 0
   * - 6
     - ``ERROR``, undefined opcode
     - 0

``rsp_victim_valid``, ``rsp_victim_state`` and ``rsp_victim_addr`` are zero
unless stated below.

Outcome of a request
^^^^^^^^^^^^^^^^^^^^

A request to line ``X`` from TEE ``t`` has one of the outcomes below. "Hit"
means that the set holds ``X`` in a way whose state is not I, and "pending"
means that ``X`` has a command that has not completed (its tracker entry is
valid). A line that is pending is never in the directory.

.. list-table::
   :header-rows: 1

   * - Request
     - Case
     - Verdict
     - Directory change
   * - ``RD_SHARED``
     - hit, owner ``t``
     - ``GRANT_HIT``
     - none
   * - ``RD_OWN``
     - hit, owner ``t``
     - ``GRANT_HIT``
     - state becomes M
   * - ``EVICT``, from release 1.1 not repeated from the wait slot
     - hit, owner ``t``
     - ``GRANT_HIT``
     - entry invalidated
   * - any device
     - hit, owner not ``t``
     - ``REJECT``, error log record
     - none
   * - ``EVICT`` replayed from the park queue, or repeated from the wait slot, release 1.0
     - hit, owner not ``t``
     - ``FILTERED``
     - none
   * - ``EVICT`` replayed from the park queue, at its first lookup after the replay, from release 1.1
     - hit, owner not ``t``
     - ``FILTERED``, error log record (code 7)
     - none
   * - ``EVICT`` repeated from the wait slot, from release 1.1
     - hit, any owner
     - ``FILTERED``
     - none
   * - ``RD_SHARED``, ``RD_OWN``
     - miss, not pending
     - ``GRANT_ALLOC``
     - entry written with state S (read shared) or M (read own), owner ``t``
   * - ``EVICT``
     - miss, not pending
     - ``FILTERED``
     - none
   * - any device
     - pending
     - waits for the completion, then as above; ``RETRY`` if its bank's wait slot is taken
     - as above
   * - ``EVICT`` not repeated from the wait slot, from release 1.1
     - pending, command of another TEE, wait slot free
     - waits as any device request on a pending line, with an error log record as it starts to wait (code 1, or 7 if replayed from the park queue)
     - as above
   * - ``SNP_DATA``
     - hit
     - ``SNOOP_HIT``
     - E and M become S
   * - ``SNP_CUR``
     - hit
     - ``SNOOP_HIT``
     - M becomes E (the host takes the current data and writes it to memory)
   * - ``SNP_INV``
     - hit
     - ``SNOOP_HIT``
     - entry invalidated
   * - any snoop
     - pending
     - ``SNOOP_HIT``, ``rsp_owner`` from the pending command, at its lookup, without waiting for the completion
     - none
   * - any snoop
     - miss, not pending
     - ``FILTERED``
     - none
   * - undefined opcode
     -
     - ``ERROR``, error log record
     - none

For a ``SNOOP_HIT`` from the directory, ``rsp_victim_state`` is the line's
state before the snoop. For a ``SNOOP_HIT`` on a pending line it is zero.

A parked ``EVICT`` is replayed only after the walk of its TEE, which has
flushed every line that TEE held. If another TEE holds the line by then,
either the line was flushed and granted again, so the evict is stale, or its
TEE never held the line. The block keeps no history of earlier owners and
cannot tell these apart. In release 1.0 such an evict is answered
``FILTERED`` with no log record, and so is an ``EVICT`` that finds another
TEE's line when its lookup is repeated from the wait slot. Note that an
ownership fault of this kind goes unlogged in release 1.0. From release 1.1 the
parked evict is answered ``FILTERED`` and logged with code 7, TEE ``req_tee``
and address ``req_addr``, and software can judge the record by the line's
address. In every release a fresh ``EVICT`` of another TEE's line is rejected
and logged with code 1.

For example, TEE 5 holds line X, and TEE 2, which never held X, sends an
``EVICT`` of X while a lock flush of TEE 2 runs. The evict is parked, and when
it is replayed after the walk it finds X owned by TEE 5 and is answered
``FILTERED``. Release 1.0 writes no record. Releases 1.1 and 2.0 log code 7 with
TEE 2 and address X, and if X is pending for TEE 5 at the replay, they log the
evict with code 7 as it enters the wait slot and answer it after the
completion. The same ``EVICT`` sent outside a walk is answered ``REJECT`` and
logged with code 1.

From release 1.1 an ``EVICT`` that finds its line pending is judged at that
lookup. If the pending command is for a line of its own TEE, its TEE held the
line, and the evict waits without a record. If the command is for another
TEE's line, that TEE held the line last, and the evict is logged as it starts
to wait, with code 1, or with code 7 if it was replayed from the park queue.
An evict answered ``RETRY`` because the wait slot is taken writes no record,
and is judged again as a fresh request when it is sent again. Its record, or
its ``REJECT``, may then name a stale evict if the line has meanwhile passed
to another TEE. The integration notes say how a DCOH avoids sending such an
evict.

From release 1.1 an ``EVICT`` repeated from the wait slot never changes the
directory. Its first lookup found the line pending, so any entry found now was
made by a later request, and it is answered ``FILTERED`` without a record. In
release 1.0 such an evict that hits a line of its own TEE is answered
``GRANT_HIT`` and invalidates the entry, even if the entry is a newer grant of
the line to the same TEE.

An allocation writes the new entry into the lowest-numbered way whose state is
I. When every way is valid it replaces a way chosen by the bank's
pseudo-random generator. Replacing a valid line is an eviction: the response
carries ``rsp_victim_valid`` = 1 with the old line's state and address, and
an eviction command for the old line is sent on the command port, before or
after that response. An allocation that must evict while its bank has no free
tracker entry gets ``RETRY`` and changes nothing, so that no request ever
waits in a bank for a completion.

Each bank holds up to two free tracker entries for its evictions and
flushes, and asks the tracker for more while it holds fewer. In release 2.0
the tracker serves the asking banks in turn, starting after the bank that it
served first the last time. A bank that holds no free entry is given one
within 72 cycles, however the other banks load the tracker, while
``cmd_ready`` is high, ``rsp_ready`` is high and the DCOH completes each
command within L = 48 cycles of its transfer. In releases 1.0 and 1.1 the
lowest-numbered asking bank is served first, so a bank's allocations can get
``RETRY`` for as long as lower-numbered banks keep the tracker full.

In release 2.0 an allocation that must evict also gets ``RETRY`` while a lock
flush waits for the last free entry of its bank. The walker waits from the
pass that finds a line of the walked TEE in a set of that bank while the
bank holds no free entry, until its next pass of that set, which takes the
entry. Meanwhile an allocation of that bank evicts only while the bank holds
two free entries.

A device request that finds its line pending moves to its bank's wait slot
and repeats its lookup once the command has completed. While the command is
outstanding the wait slot does not keep the set busy, so host snoops and other
requests to the set go ahead. In release 1.0 this stays so after the
completion. In releases 1.1 and 2.0, from the third rising edge of ``core_clk`` after
the completion is transferred until the wait-slot request has issued, no later
request to its set issues. A request to that set transferred at or after that
edge takes effect after the wait-slot request, and for one transferred earlier
the order is free. A device request that finds the line pending while the wait
slot is taken gets ``RETRY``.

Commands and completions
------------------------

An eviction (``cmd_op`` = 0) or a lock flush (``cmd_op`` = 1) asks the DCOH to
write back line ``cmd_addr`` if it is dirty and to invalidate it in the device
cache. ``cmd_tid`` is a free tracker index, and the line stays pending until a
completion with that index is transferred.

A completion retires the tracker entry ``cmp_tid``. The echoed ``cmp_tee`` and
``cmp_addr_low`` are compared with the entry. A mismatch, or a non-zero
``cmp_status``, writes an error log record, and the entry is retired all the
same, because the index is what the DCOH tracks. A completion whose index
names no entry with a command sent (idle, not yet sent, or at or beyond the
tracker depth) writes an error log record and changes nothing.

Ordering and sharing
--------------------

These rules say what the testbench may rely on wherever requests meet on one
address or resource. Where a rule says that the order is free, either outcome
is correct.

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Same line, or same set
     - Requests take effect in the order in which they were transferred, except that a device request on a pending line takes effect after the completion and a parked request when it is replayed. A response reaches the response port before the response of any later request to the same set, except where the earlier request waits in the wait slot or the park queue, which later requests may overtake. From release 1.1 a request to the set of a request in the wait slot that is transferred while the set is held for it (see the wait slot in section Outcome of a request) takes effect after it, and its response comes after that request's response. Responses of one set reach the response port in the order in which their requests take effect.
   * - Same bank, other sets
     - The order of effect is free, and so is the order of their responses.
   * - Different banks
     - The order of effect is free, and so is the order of their responses.
   * - Tracker entry
     - An index is reused only after its completion has been transferred. Which free index a command gets is free.
   * - Response port
     - Responses of different sets leave in any order. A response waits for at most 16 cycles in which ``rsp_ready`` is high, counted from the fifth edge after the bank issues the lookup that answers it (edge ``n+6`` for a request without contention transferred at edge ``n``). Release 2.0 meets this bound for any pattern of ``rsp_ready``. Releases 1.0 and 1.1 do not meet it while ``rsp_ready`` has gaps, and a response can then wait for as long as requests keep coming (with ``rsp_ready`` low in every other cycle, for example).
   * - Command port
     - A command's tracker entry is written at the fifth edge after the bank issues the lookup or walker pass that makes it (edge ``n+6`` for an eviction by a request without contention transferred at edge ``n``). In release 2.0 a command is sent only after the responses that were on their way out at that edge have been transferred. These are the response held in the response port and not transferred at that edge, and the response chosen to follow it if there is one, so they are at most the first two responses transferred after that edge. Responses registered at that edge or later never hold the command back, and an eviction command can leave before the response that names its victim. The DCOH still sees a grant before any eviction of the granted line, because a later request of the same set issues only after the grant is on its way out. Once those responses have been transferred, or from that edge if there were none, the command is sent within 26 cycles in which ``cmd_ready`` is high. In releases 1.0 and 1.1 a command is sent only in a cycle in which the response port is empty or transfers and no chosen response waits behind it, so no command leaves while ``rsp_ready`` is low in every other cycle under steady traffic, and while ``cmd_ready`` has gaps the lower tracker indices go first and a command can wait without bound. Eviction commands leave in any order, also within one bank. Lock flush commands of one walk leave in set, bank and way order.
   * - Completion port
     - ``cmp_ready`` is high whenever the core is out of reset. Completions never wait.
   * - Error log
     - Each bank logs its records in the order in which its requests take effect, so records of one set follow that set's order and records of different sets of one bank come in either order. From release 1.1 a record written as an ``EVICT`` enters the wait slot takes the place of that lookup in the order, not of the evict's later answer. Codes 1, 2, 6 and 7 come from the bank of ``req_addr``, and codes 3 to 5 from the completion port, which logs in order. The order between sources is free.
   * - Walker against requests
     - See the lock flush below.

Responses and completions never wait on any other channel. A command waits on
responses only as stated. ``req_ready`` may fall while responses or commands
back up, while the queue of the bank of the request in the intake register is
full (requests to one bank or one set faster than the bank can issue them),
during the 256 cycles after a core reset, and for one cycle to let a parked or
delayed request through, including a request delayed because a walker pass
is reading its set.

Latency and throughput
----------------------

A request that meets no bank contention is answered exactly 7 cycles after
its transfer: a request transferred at rising edge ``n`` has ``rsp_valid``
high from edge ``n+6`` and is transferred at ``n+7`` when ``rsp_ready`` is
high. A request R to bank ``b`` and set ``s`` meets no bank contention when
all of these hold:

- ``rsp_ready`` and ``cmd_ready`` were high from 8 cycles before R to R's response.
- No request to bank ``b`` and set ``s`` was transferred in the 8 cycles before R.
- At most two requests to bank ``b`` were transferred in the 4 cycles before R.
- The load of bank ``b`` was at most 4 just after R's transfer. The load falls
  by 1 at every rising edge of ``core_clk`` unless it is 0, and then rises by
  2, to at most 7, if a request to bank ``b`` is transferred at that edge,
  whatever the request turns out to do.
- R's line was not pending, no request to bank ``b`` in the 8 cycles before R
  met contention, and every request to bank ``b`` transferred 8 or more cycles
  before R had been answered before R was transferred.
- No request to bank ``b`` that found its line pending (one in the wait slot) was unanswered at any time from 8 cycles before R to R's response, because its repeated lookup takes a bank cycle.
- No lock flush was active or pending from 8 cycles before R to R's response, and no parked request was waiting.

The load counts two bank cycles for every request, a lookup and a write,
because the DCOH cannot tell which requests will write the directory. A run
of N requests in L cycles needs up to 2N SRAM cycles, and the bank has L of
them plus the three writes that its write buffer can hold past the run, so
2N must stay within L + 3, which is a load of at most 4. For example,
requests to one bank at three in every five cycles (cycles 0, 1, 2, 5, 6, 7
and so on) reach loads 2, 3, 4, 3, 4 and 5, so the request of cycle 7 and
those after it meet contention. If they all write, a forced write delays the
request of cycle 11. One request in two cycles, two in four or three in six
stays within the load.

Work that meets contention is not held back for long. A request waiting in its
bank's queue, a request in the wait slot whose line's command has completed,
and the SRAM write of an updated directory word give way to new requests of
their bank for 16 cycles. After that each takes the bank's next cycle in which
no new request of the bank can issue, or the cycle after three new requests of
the bank issued in a row. A cycle in which a full write buffer forces its
write does not break such a row. A new request delayed this way follows three
requests to its bank in the four cycles before it, so it meets contention,
and a request without contention is never delayed by this rule. In release
2.0, while such old work waits for room in its bank's response queue, new
requests of its bank wait as well, so the queue drains and the old work
issues next. In releases 1.0 and 1.1 new requests go on issuing, and with
``rsp_ready`` low in every other cycle a stream of new requests to other sets
can hold a queued request, a host snoop among them, for as long as it lasts.
While ``rsp_ready`` and ``cmd_ready`` stay high from a request's transfer to its
answer and no lock flush is active or pending, a request that is not parked
and does not find its line pending is answered within 128 cycles of its
transfer. From release 1.1 such a request may also wait behind a request of its
bank that found its line pending (see below). The bound then runs from the
latest of its own transfer and the answer of each request of its bank that
waited in the wait slot while it was unanswered.

In release 1.0 no bound is given for a request that found its line pending.
Once its line's command has completed, it takes a free bank cycle only when no
buffered write is old and the queue head cannot issue, so under steady
traffic to its bank the queue heads can keep taking those cycles ahead of it
for longer than the bound above. For example, a ``RD_SHARED`` of line X in
bank 0 finds X pending and waits in the wait slot, and X's command then
completes. If the DCOH keeps sending requests to bank 0, enough of them to
sets that are still busy that the bank queue never empties, every cycle that
new requests leave free goes to the queue head whenever the head can issue.
The ``RD_SHARED`` then issues only in a cycle in which the head waits for its
set or for room, and the interface gives no bound for when that cycle comes.

From release 1.1 a request that found its line pending is answered within 160
cycles of the transfer of its line's completion, while ``rsp_ready`` and
``cmd_ready`` stay high from that completion to its answer and no lock flush
is active or pending. Its set is held for it as described in section Outcome
of a request. In the example above, the ``RD_SHARED`` is then answered within
that time after X's completion, however many requests the DCOH keeps sending
to bank 0 or to X's set.

With a request offered in every cycle at addresses spread over the banks, one
request is transferred per cycle. With 30% of requests allocating and every
allocation evicting, at least 0.9 requests are transferred per cycle while the
DCOH completes each command within L = 48 cycles of its transfer.

Lock flush
----------

Each TEE has an interface state in the TEE state table: UNLOCKED (0),
LOCKED (1), RUN (2) and ERROR (3). A register write that moves a TEE into
LOCKED from another state, or out of RUN, starts a flush of that TEE's lines.

1. The TEE's pending bit is set. From the cycle in which the write takes
   effect, new device requests of that TEE are held in the park queue
   (8 entries). A held request that finds the park queue full goes to its
   bank and is answered ``RETRY`` there, in its set's order, like any request
   of that bank, and it is counted in ``RETRY_COUNT``. Host snoops are never
   held, and held requests never lower ``req_ready``.
2. The walker serves one TEE at a time, lowest number first. It waits until
   every request of that TEE transferred before the hold has been decided by
   its bank (its response may still wait at the response port) or parked,
   then reads sets 0 to 255, in each set banks 0 to 3. For every way
   0 to 11 whose owner is that TEE and whose state is not I it sends a lock
   flush command, takes a tracker entry and invalidates the way.
3. After the scan the TEE's pending bit clears. A write that starts a flush
   of a TEE while its own walk runs sets its pending bit again, and it is
   walked once more.
4. Parked requests are replayed in order only when no walk is active and no
   pending bit is set. They then take effect as new requests, except for a
   replayed ``EVICT`` of another TEE's line (see the outcome table).

After the walk of TEE ``t`` ends, the directory holds no line owned by
``t``. Requests of ``t`` that were transferred after the ring response of the
triggering write are held. For those transferred between the write frame and
its response, holding is free. The walker never keeps a set busy while it
waits for a tracker entry, and after 16 cycles of waiting for a bank it takes
the bank's next cycle ahead of lookups.

In release 2.0 a walk that starts while no other walk is active or pending
ends within 78,824 + 250 N cycles of ``core_clk``, counted from the last byte
of the request frame of the register write that starts it. N is the number
of the TEE's valid lines in the directory when the scan begins. The bound
holds while ``cmd_ready`` is high, ``rsp_ready`` is high in at least one
cycle of every two and the DCOH completes each command within L = 48 cycles
of its transfer, however other TEEs load the banks and the tracker. The end
of the walk is seen in ``STATUS`` (walk active low and the TEE's pending bit
clear). While the walker waits for the last free tracker entry of a bank,
evicting allocations of that bank get ``RETRY`` (section Outcome of a
request). Releases 1.0 and 1.1 give no such bound, and their walk can stall
while other TEEs' evictions keep the tracker full, or while ``rsp_ready`` is
low in every other cycle under steady traffic.

Register ring
-------------

The ring carries frames of bytes on ``ring_clk``. A frame is a run of
consecutive cycles with the ``frame`` bit high, one byte a cycle.

A request frame has 7 bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request frame
     - Response frame
   * - 0
     - Node ID
     - 0x00 (the ring master)
   * - 1
     - Command: 0x00 read, 0x01 write
     - Status
   * - 2
     - Register address
     - Register address
   * - 3 to 6
     - Write data, bits 7:0 first (ignored for a read)
     - Read data, bits 7:0 first (zero for a write)

Jaipur-SFG's node ID is 0x01. A frame whose first byte is another node ID is
forwarded: each byte appears on ``ring_out`` one ``ring_clk`` cycle later,
with its frame bit. A frame to this node is not forwarded. Its access is made
and a response frame is sent on ``ring_out`` once the access is done. A frame
to this node shorter than 7 bytes is dropped without a response, and bytes
after the seventh are ignored. The ring master sends a frame only after the
response to the previous one has come back, so forwarded frames and responses
never overlap. A frame to this node that arrives while its previous access is
still in progress is dropped.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - Done
   * - 0x01
     - Undefined register, or an access that the register does not allow (no effect)
   * - 0x02
     - Undefined command (no effect)
   * - 0x03
     - The core is in reset (no effect, read data zero)

Registers
^^^^^^^^^

Registers are 32 bits. Bits not listed read as zero and are ignored on
write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x5346_4701
   * - 0x01
     - ``STATUS``
     - read
     - [0] directory initialized, [1] walk active, [5:2] TEE being walked (free while bit 1 is low), [31:16] pending walk mask
   * - 0x02
     - ``RETRY_COUNT``
     - read, write clears
     - [15:0] held requests that found the park queue full and were answered ``RETRY``, saturating
   * - 0x10 + t
     - ``TEE_STATE[t]``
     - read, write
     - [1:0] interface state of TEE ``t`` (t = 0 to 15)
   * - 0x20
     - ``LOG_STATUS``
     - read
     - [3:0] records held (0 to 8), [15:8] records lost, saturating at 255
   * - 0x21
     - ``LOG_RECORD_LOW``
     - read
     - Oldest record: address bits 31:0
   * - 0x22
     - ``LOG_RECORD_HIGH``
     - read
     - Oldest record: [13:0] address bits 45:32, [19:16] TEE, [27:24] code
   * - 0x23
     - ``LOG_POP``
     - write
     - Any write removes the oldest record

Error log
^^^^^^^^^

The log holds 8 records, oldest first. A record that arrives while the log is
full, or while its source still has a record waiting to enter the log, is
lost and counted. Reading an empty log gives zeros.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - TEE
     - Address
   * - 1
     - Device request rejected for ownership, or from release 1.1 an ``EVICT`` that started to wait for a command of another TEE
     - ``req_tee``
     - ``req_addr``
   * - 2
     - Undefined opcode
     - ``req_tee``
     - ``req_addr``
   * - 3
     - Completion whose TEE or address bits differ from its entry
     - ``cmp_tee``
     - entry's line address
   * - 4
     - Completion for no sent command
     - ``cmp_tee``
     - ``cmp_tid``
   * - 5
     - Completion with non-zero status (code 3 wins if both)
     - ``cmp_tee``
     - entry's line address
   * - 6
     - Parity error in a directory word (the request is answered ``ERROR`` and the word is left unchanged)
     - ``req_tee``
     - ``req_addr``
   * - 7
     - From release 1.1. ``EVICT`` replayed from the park queue that found its line held by another TEE at its first lookup after the replay, in the directory or by a pending command. It may be stale or an ownership fault.
     - ``req_tee``
     - ``req_addr``

Resets
------

Both resets are asserted and released through two-flop synchronizers in their
own domain, so every flop sees reset change only at a clock edge. A pin edge
inside the setup window of the first synchronizer flop can be seen one clock
edge late, and the edges given below allow for that. With
``test_mode`` high the synchronizers are bypassed, and the reset pins act on
the flops directly at the next clock edge, so that scan test controls reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the directory (256 cycles of writes after release, ``req_ready`` low), the tracker, all queues, the walker, the TEE state table (all UNLOCKED), the error log and ``RETRY_COUNT``. ``req_ready`` and ``cmp_ready`` are low while the core is in reset. Requests transferred in the two cycles before the internal reset takes effect are dropped without a response. A ring access during a core reset is answered with status 0x03.
   * - ``ring_rst_n``
     - Clears the ring framing and the ring half of the clock-crossing handshake. A frame in progress is lost without a response. The TEE state table, the log and all core state are kept, and a register write already handed to the core is completed.

A core reset takes effect at the third or fourth rising edge of ``core_clk``
after ``core_rst_n`` falls. From just after that edge until the reset ends,
``req_ready``, ``cmp_ready``, ``rsp_valid`` and ``cmd_valid`` are low. Before
that edge responses and commands still go out as usual, so one transferred
there is a real one. At power-up every core output is undefined
until the first core reset has taken effect, and the DCOH must ignore it.

The ring takes a frame whose first byte is on ``ring_in`` at the fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later, and the rest
of a frame that was running when the ring reset ended is ignored. After a
core reset ``cmp_ready`` rises within four rising edges of ``core_clk`` after
``core_rst_n`` rises, and ``req_ready`` once the directory is cleared. A ring
frame that ends within 40 ns after ``core_rst_n`` rises may still be answered
with status 0x03.

The minimum length of each reset is 40 ns (four ``ring_clk`` cycles) with both
clocks running, which lets each domain see the other's reset through its
synchronizers. ``core_rst_n`` must be asserted only together with the DCOH's
reset, because the device cache must be empty when the directory is cleared
(see the integration notes).
