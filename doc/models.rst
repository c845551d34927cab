Jaipur-SFG protocol models
==========================

Two Murphi models check the ordering and replay rules of the guard at the
smallest size at which requests collide. The message model
(``model/protocol.m``) has the guard, the DCOH with its device cache and the
host exchange messages, and treats any message that a state does not expect
as an error. The pipeline model (``model/pipeline.m``) runs one bank cycle by
cycle, with its set-busy scoreboard, write buffer, tracker reserve, wait slot,
park queue and walker. Both are checked with rumur by ``make -C model model``,
which builds each model into C, compiles it with ``cc -O2 -mcx16`` and runs it
on two threads. A run fails on any error, on a missing summary line and after
five minutes.

The same target then runs thirteen mutants. Each turns off one rule of the
specification through a constant at the top of its model, and passes only
if the run fails on the property that the rule protects. This shows that
every check can fail and which rule it depends on. Mutants run on
one thread, because with more the first error found can change from run to
run.

Message model
-------------

One bank holds one set of two ways. Three lines map to that set, so every
allocation into a full set evicts, and two TEEs own lines in it. The tracker
has two entries and the park queue one. Ports are queues: the response queue
holds two responses, and the command queue as many commands as there are
tracker entries. Lines and TEEs are scalarsets, so rumur folds states that
differ only by their names.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Guard
     - Directory, tracker, wait slot, park queue, pending bits, walker over
       the two ways
   * - DCOH
     - Cache state per line (not held, held by a TEE, leaving by its own
       evict), write-backs in progress, outstanding requests
   * - Host
     - One outstanding snoop, and the write-back of that line held until the
       snoop's response
   * - Environment
     - Device reads and evicts of either TEE, snoop data and invalidate, lock
       of either TEE

A request replayed from the park queue carries a replay mark, which it keeps
in the wait slot and in its response.

The guard looks up a request in the step that transfers it. The request port
holds one request, so this keeps every order that a deeper port could show.
The guard takes a completion in the step that the DCOH sends it. A command
leaves only after the responses that were in the response queue when it was
created.

The checks are these.

.. list-table::
   :header-rows: 1

   * - Property
     - Where it is checked
   * - Ownership: a line is never granted to a TEE while another TEE holds it
     - When the DCOH takes a grant
   * - Tracking: every line held by the device is in the directory or pending
       (or an invalidating snoop answer is on its way), so no snoop of it is
       answered ``FILTERED``
     - Invariant, and when the DCOH takes a ``FILTERED`` answer
   * - Order: a grant reaches the DCOH before any command of that line
     - When the DCOH takes a command
   * - Hold: no request of a held TEE takes effect before its walk ends, and
       none overtakes a parked request of its TEE
     - At every lookup
   * - Flush completeness: no line of the walked TEE remains, and the walker
       never passes one
     - At the end of the walk, and invariant
   * - Blame: a replayed ``EVICT`` is never rejected, so no log record
       accuses a TEE of an evict that its own walk made stale
     - When the DCOH takes a ``REJECT``
   * - Deadlock: unless all work is done, some step of the guard or the DCOH
       can be taken
     - Invariant
   * - Unexpected messages: a verdict, command or completion that the
       receiving state cannot explain, such as a ``FILTERED`` evict while the
       device holds the line, unless the evict was replayed and another TEE
       holds it
     - Each receiver

Every guard and DCOH step ends work that the environment started, so they
form no cycle. The deadlock invariant therefore means that every state
reaches the quiescent state once the environment stops.

Pipeline model
--------------

The bank holds one modelled set of one way with two lines of two TEEs, so an
allocation of the other line evicts. Requests to the other sets of the bank
(``OTHER``) never collide with each other. They occupy issue slots, SRAM
cycles and write buffer entries, and may evict with a reserved entry. Their
responses take room while they are in the pipeline and then leave, and their
commands are left out. The stages keep only the edges
that change protocol state: E1 (issue, set busy), E2 (SRAM read), E4 (tracker
sample) and E5 (verdict, write, tracker insert, wait slot), with the response
port register at E6.

.. list-table::
   :header-rows: 1

   * - Part
     - Size or rule in the model
   * - Tracker
     - Three entries, two reserved by the bank, one refill an edge, usable two
       edges after the eviction that used the entry
   * - Write buffer
     - Two entries, written at an edge with no read, forced when full
   * - Set-busy scoreboard
     - Any modelled-set operation in a stage, a buffered write of the set, or
       a response of the set not yet in the port register
   * - Wait slot
     - One entry, sets a ready flag when it sees the entry's pending bit low,
       does not keep the set busy
   * - Response path
     - Bank queue of two and the port register. A new request issues while
       fewer than 3 responses are in flight, and a queued or waiting request
       while at most 1 is
   * - Walker
     - One pass per set read, one flush per pass with a reserved entry, offered
       only while one is at hand, ahead of lookups after 2 edges of waiting
   * - Park queue
     - One entry, replay in a cycle with a free intake
   * - Issue order
     - A lookup of another set may come in any cycle and pass a waiting queue
       head, and it writes its word or leaves it unchanged. Work is old after
       1 cycle of waiting, and old work goes ahead of a new request after 1
       new request in a row. An old request needs fewer than 3 responses in
       flight and at most 1 late one
   * - DCOH
     - Takes the response when it chooses, a command as soon as it may leave,
       completes write-backs in any order, and the host holds a write-back
       behind its snoop

It checks ownership, tracking, order and flush completeness as the message
model does, and adds these.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - No stale read of a read-modify-write
     - At E2, no buffered write and no earlier operation of the set in flight
   * - No lost retire
     - A waiting request never watches an index that has been taken for
       another line
   * - Reserve
     - An eviction gets ``RETRY`` only when every free entry outside the
       reserve retired at the last edge
   * - No request or walk waits for ever
     - Liveness: from every state, a state with no queued, waiting or parked
       request, no walk and no pending entry is reachable
   * - Bounded wait: old work is not held back by a stream of new requests
     - At every edge, an old queue head, an old ready wait-slot request and an
       old buffered write must issue within 7 cycles in which the DCOH takes
       every response offered and no walk is active or pending

A stuck write, response or command would keep a later request of the set in
the queue or an entry pending, so the liveness target need not name them. The
wait slot's count also restarts while a request is queued, because the queue
head goes first (see the findings below).

Results
-------

The figures come from the model run of the RTL freeze (commit 81084cd), one
run of ``make -C model model`` with rumur v2025.02.02, the models on two
threads and the mutants on one. The model files have not changed since.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message
     - 8,062,042
     - 33,381,789
     - 152 s
     - No error
   * - Pipeline
     - 1,735,487
     - 8,462,110
     - 189 s
     - No error, liveness proved

.. list-table::
   :header-rows: 1

   * - Mutant (rule turned off)
     - Fails on
     - States to the error
     - Case file
   * - ``COMMAND_WAITS``: a command waits for earlier responses
     - Order (a flush overtakes the grant of its line)
     - 322
     - ``model_flush_after_grant``
   * - ``SNOOP_ANSWERED_WHEN_PENDING``: a snoop of a pending line is answered
       at once
     - Deadlock (snoop waits for the write-back, the host holds the
       write-back for the snoop)
     - 7,333
     - ``model_snoop_on_pending_line``
   * - ``HOLD_WHILE_PARKED``: a TEE stays held while it has parked requests
     - Order, the second part of the hold property (a new request overtakes
       its TEE's parked one)
     - 2,143
     - ``model_hold_until_replayed``
   * - ``REPLAY_AFTER_ALL_WALKS``: replay only with no walk active or pending
     - Hold (replay between a lock and the start of its walk)
     - 72
     - ``model_replay_after_pending_walk``
   * - ``REPLAYED_EVICT_FILTERED``: a replayed evict of another TEE's line is
       answered ``FILTERED``
     - Blame (a parked evict is rejected after its line was flushed and
       granted to the other TEE)
     - 397,009
     - ``model_parked_evict_after_flush``
   * - ``BUSY_UNTIL_REGISTERED``: set busy until the response is in the port
       register
     - Order (a flush leaves before a grant that waited behind another
       response)
     - 84,880
     - ``model_grant_behind_port_register``
   * - ``BUSY_UNTIL_WRITTEN``: set busy until the write is done
     - Stale read
     - 6,132
     - ``model_write_before_read``
   * - ``WAIT_ON_VALID_BIT``: the wait slot reads the level, not the retire
       pulse
     - No lost retire
     - 114,105
     - ``model_completion_in_hit_cycle``
   * - ``WAIT_SLOT_LATCHES``: the wait slot keeps its ready flag
     - No lost retire (the freed index is reused while the set is busy)
     - 114,110
     - ``model_wait_slot_index_reuse``
   * - ``TWO_RESERVED``: two reserved entries per bank
     - Reserve (eviction in the next cycle finds the reserve empty)
     - 16,137
     - ``model_back_to_back_evictions``
   * - ``OLD_WRITE_FIRST``: an old buffered write goes ahead of new requests
     - Bounded wait (lookups that do not write hold the write back)
     - 22,180
     - none
   * - ``OLD_REQUEST_ROOM``: an old request counts only late responses
       against the room
     - Bounded wait (the stream's own responses hold the queue head back)
     - 18,408
     - none
   * - ``FORCED_WRITE_KEEPS_STREAK``: a forced write keeps the count of new
       requests in a row
     - Bounded wait (new requests between forced writes hold the queue head
       back)
     - 18,962
     - ``model_forced_writes_hold_old_head``

The case files are in ``tests/cases`` as ordered port events for the
testbench.

Findings and decisions
----------------------

The models found three more cases, listed at the end of this section. The
first two are fixed in the RTL and the third stays open. The mutants show that each
rule is needed, including two that the interface does not state. Writing the
models also required the decisions below.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision in the models
   * - When the hold of a TEE ends
     - Not before its walk has ended and none of its requests is parked. The
       interface states only when the hold begins, and without the second
       condition a new request overtakes its TEE's parked one
       (``HOLD_WHILE_PARKED``).
   * - How the wait slot sees the retire
     - It sets a ready flag on the first low pending bit and keeps it. Its
       repeated lookup waits for the set, so a test at issue time can miss
       the retire once the index is reused (``WAIT_SLOT_LATCHES``).
   * - What a response "registered before" a command is
     - A response in the response port register when the command is
       registered. This suffices only because the set stays busy until the
       grant is in that register (``BUSY_UNTIL_REGISTERED``).
   * - A parked evict whose line was flushed and then granted to another TEE
     - Answered ``FILTERED`` without a log record, as the interface now
       gives. With a ``REJECT`` the record would accuse a TEE that did
       nothing wrong, and the blame check fails (``REPLAYED_EVICT_FILTERED``,
       case ``model_parked_evict_after_flush``).
   * - DCOH behaviour that the guard cannot see
     - At most one outstanding request of a TEE per line, and an evict only
       when no request of the line is outstanding. With two requests of one
       TEE to one line the device cache's state is ambiguous, not the
       guard's.

The pipeline model now reaches the starvation that the old-work rule
removes, because a lookup of another set may pass a waiting queue head and
may leave its word unchanged. Without the old write going first
(``OLD_WRITE_FIRST``), a lone buffered write waits for as long as a stream of
lookups that do not write lasts, and so does every request to its set.
Without the room of an old request (``OLD_REQUEST_ROOM``), the stream's own
responses keep the queue head from ever having the room that an ordinary
queued request needs.

These cases were found after the old-work rule and the stale-evict answer
were added.

- Forced writes ended the run of new requests. The RTL cleared its count of
  new requests in every cycle in which none issued, and a forced write takes
  the cycle. New requests that write and arrive only in the cycles that the
  forced writes leave free make every cycle either a new request or a forced
  write, so the count never reaches three and an old queue head never
  issues, against the interface's bound of 128 cycles. The bank issue model
  in ``model/sfg_model.py`` shows the same at the RTL's depths (case
  ``model_forced_writes_hold_old_head``). The RTL and both models now keep
  the count through a forced write (``FORCED_WRITE_KEEPS_STREAK``).
- An ``EVICT`` that finds its line pending waits in the wait slot. When the
  line is flushed and then allocated by another TEE before the evict repeats
  its lookup, the evict is rejected with an ownership record, although its
  TEE held the line when it sent it. The RTL and the reference model now
  answer a lookup repeated from the wait slot as a replayed one. The message
  model was not changed with them. It still answers only evicts replayed from
  the park queue as stale, so its blame check does not cover this case. The
  testbench case ``model_waiting_evict_after_flush`` checks it.
- Open: an old ready wait-slot request still loses to every queue head, so
  requests that keep the bank queue filled can hold it. The interface bounds
  no request that found its line pending, and the model restarts the wait
  slot's count while a request is queued.

What the models leave out
-------------------------

Both models were cut until each run takes under four minutes. These parts
are not covered.

- Line states S, E and M. ``RD_OWN`` and ``SNP_CUR`` act like ``RD_SHARED``
  and ``SNP_DATA`` here, because no checked property depends on the state.
  The pipeline model has only ``SNP_INV`` among the snoops.
- Parity errors, undefined opcodes, the error log beyond the outcome above,
  the ring and resets.
- More than one bank, the response arbiter across banks and the latency
  bound. Within one bank, responses leave in the order of E5.
- In the message model, a second lock of the TEE being walked. Its requests
  are held for the whole walk, so the second walk finds no line.
- In the pipeline model, a lock while another walk is pending or active (the
  message model covers it), more than one outstanding device request,
  evictions in other sets during a walk, and more than one pending entry of
  another set. Such an entry completes at the first free completion edge.
- In the pipeline model, the third write-buffer entry and the look-ahead of
  the forced write. Lookups of other sets pass a waiting queue head only
  while no walk is active or pending, and evict only while the bank queue is
  empty.
- In the pipeline model, the old-work rule at its full size. Work is old
  after 1 cycle instead of 16, old work goes first after 1 new request in a
  row instead of 3, and the room is 3 responses with 1 late instead of 6
  with 1. The bound of 7 cycles is the model's own and says nothing about
  the interface's 128.
- In the pipeline model, the replay mark. One device request is outstanding
  at a time, so a parked evict cannot meet another TEE's grant of its line
  there.
- The walker's lowest-first order. Both models let it pick any pending TEE,
  which includes that order.
- The reserve as a count. A freed index may be reused at the next eviction,
  sooner than the refill path allows, which only adds behaviours.
- The tracker entry is written at E5 in the model and at E6 in the RTL. The
  set-busy scoreboard keeps every later lookup of the set behind both.
- The walker pass and the reserve grant of release 2.0. The pipeline model
  has one bank and offers a pass only with a reserved entry at hand, as
  releases 1.0 and 1.1 do, so the rotating grant, the pass that reads its set
  without an entry and the ``RETRY`` of an eviction that would take the
  walker's entry are not modelled.
- Fairness beyond old work. The liveness check asks that the quiescent state
  can be reached. Only the bounded-wait check asks that work is served while
  others keep arriving, and only once the work is old.
