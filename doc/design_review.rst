Jaipur-SFG design review
========================

The architecture of Jaipur-SFG was reviewed against its requirements before
any design work, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that could
be shown with a failing case were kept. The first review gave findings R1 to
R11. A second review of the port contract gave cases S1 to S6, and the
work on the RTL and its bench found D1 to D7. Every fix is
in the interface document or the specification, and each row names the test
or run that covers it. A cell marked planned names a test or run that does
not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writes had priority over lookups. An allocation in bank 0 moved the next bank-0 lookup by a cycle, its response then met an on-time bank-1 response at a round-robin arbiter, and the loser took 8 cycles. In the review's replay of 20,000 requests with 30% allocating, about three quarters of the responses took 8 cycles.
     - high
     - Lookups go before writes, with a write buffer per bank (two entries at this review, three since D1). On-schedule responses own their E6 slot and delayed ones take free slots, oldest first.
     - ``bench run test=spread`` and ``test=workload`` (``max_latency_cycles`` at most 7), and ``bench run test=review``, case ``r1_allocation_then_neighbours``
   * - R2
     - Request R0 was granted line X, but its response waited on ``rsp_ready``. A later request to the same set chose X as its victim, and the eviction of X reached the DCOH before the grant, which then left X in the device cache with no directory entry.
     - high
     - A command waits until every response registered before it has been transferred. Responses and completions wait on nothing.
     - ``bench run test=review``, cases ``r2_grant_before_eviction`` and ``r2_grant_before_flush``, with ``rsp_ready`` low while a later request evicts the granted line, and again with the walker flushing it
   * - R3
     - A host snoop to a line with a pending write-back held its bank until the completion. The host may hold that write-back until it has the snoop's answer, so the bank and then the intake stopped for good.
     - high
     - A snoop that hits the tracker is answered at once as ``SNOOP_HIT`` with the entry's TEE.
     - ``bench run test=review``, case ``r3_snoop_answered_with_completion_held``, with completions withheld until the snoop's response and a deadlock watchdog, and the message-level Murphi model
   * - R4
     - A device request that hit the tracker stopped its bank for the whole completion latency. One that read the entry in the cycle of its retire waited for a retire pulse that had already passed.
     - medium
     - One wait slot per bank, and the waiting request repeats its lookup once the entry's valid bit is low. The slot first kept its set busy, which S1 removed.
     - ``bench run test=review``, case ``r4_completion_in_cycle_of_hit``, with the completion retiring the entry in the cycle of the hit, and the pipeline Murphi model (``make model``, no error in 1,735,487 states in the model run of the RTL freeze)
   * - R5
     - TEE 5 and then TEE 2 locked. When TEE 5's walk ended, parked requests of TEE 2 replayed while TEE 2 was still pending, and one allocated a line in a set that TEE 2's walk had already read, so the line outlived the flush.
     - high
     - Parked requests replay only when no walk is active or pending, and a lock or run exit during a walk sets that TEE's pending bit.
     - ``bench run test=review``, case ``r5_second_lock_during_walk``, and ``bench run test=walk``, with two TEEs locking during one walk and a TEE leaving the run state again mid-walk, checked against the reference model that no line of a walked TEE remains
   * - R6
     - A full park queue lowered ``req_ready`` for every request during a walk of thousands of cycles. Host snoops then waited, while the host could hold the flush's write-back until its snoop was answered.
     - high
     - Held requests never lower ``req_ready``. A held device request that finds the park queue full goes to its bank, gets ``RETRY`` there in its set's order and is counted, and host snoops are never held.
     - ``bench run test=review``, case ``r6_full_park_queue_with_snoops``, filling the park queue during a walk and sending host snoops, with the deadlock watchdog
   * - R7
     - One reserved tracker entry per bank could not cover evictions in consecutive cycles, because a refill from the centre column takes two cycles.
     - medium
     - Two reserved entries per bank, refilled within two cycles.
     - ``bench run test=review``, case ``r7_back_to_back_evictions``, with back-to-back evictions in one bank, and the pipeline Murphi model (``make model``, no error in 1,735,487 states in the model run of the RTL freeze)
   * - R8
     - The tracker depth was set by cell count alone. At 0.27 evictions per cycle, 16 entries cover only about 44 cycles of completion latency, and a 30% run from a zeroed directory hardly evicts, so it could not show the shortfall.
     - medium
     - The depth is at least 0.27(L + 4) + 8 and otherwise set nearest 50,000 cells, at most 32. The interface fixes L = 48, and the 30% run uses a narrow footprint so that every allocation evicts. The depth is 24, one entry above the bound.
     - ``bench run test=workload`` (``alloc30_per_cycle`` at least 0.9 at L = 48, the DCOH model completing after exactly 48 cycles), and the run record of the first synthesis, which chose the depth
   * - R9
     - With the SRAM clock 30 ps ahead at SS, the offset shrinks to about 17 ps at FF and the 50 ps SRAM hold fails on all 2,208 SRAM inputs. With 60 ps at SS, the SRAM clock pins alone take most of the 80 ps skew limit.
     - medium
     - SRAM clock 30 to 40 ps ahead of its launching flops at SS, register tree spread at most 40 ps, and one hold delay cell budgeted per SRAM input.
     - The clock table (``make clock-table``) at SS and FF passed in run 8, with the worst FF input hold at +5.6 ps. The skew script (``make skew-insertion``) read 64.2 ps of skew and 321.0 ps of insertion delay at SS in run 8, with the registers spread over 46.3 ps against the planned 40 and 14 of the 16 SRAM offsets inside 30 to 40 ps. The hold-buffer share script (``make hold-buffer-share``) read 4.46% of the cell area in run 8.
   * - R10
     - The eight SRAMs of two bank slots draw about 2 W/mm2. With feeds 50 um apart, the kit's recorded drop scaled to this load gives about 3.1%, over the 3% limit.
     - medium
     - M8 straps twice as wide from the SRAM tiers up, M9 straps wide over the bank slots, and feeds on the straps under each bump pad at most 50 um apart, stated in the integration notes.
     - The ``signoff`` ir check with those feed points, 1.09% on VDD and 1.62% on VSS in run 8, and a run record of the drop map (planned)
   * - R11
     - The outline assumed 6,500 um2 of cells, less than the planned cells can occupy. At a realistic 7,700 um2 the 290 by 182 um outline starts at 57% utilization and leaves a 9.5 um south strip.
     - medium
     - The outline comes from the synthesized area (about 302 by 189 um at the planning estimate, a core of 317.952 by 198.720 um as frozen), with a south strip of at least 14 um.
     - Floorplan check script ``scripts/check_plan.py`` in CI for utilization, strip height and keep-outs, and the run record of the first synthesis
   * - S1
     - A device request waiting in its bank's wait slot for the write-back of its line kept that set busy. A host snoop to the set waited behind it, while the host could hold the write-back until that snoop was answered, so neither could finish.
     - high
     - The wait slot no longer keeps the set busy. A device request that finds the slot taken, or that must evict while its bank has no free tracker entry, gets ``RETRY``, so no request holds a set or a bank while it waits for a completion.
     - ``bench run test=review``, case ``case1_wait_slot_snoop_and_retry``
   * - S2
     - A read own of line X was granted but its response was delayed. A later snoop invalidate of X hit the new entry, removed it and was answered first, and the device then cached X, which the directory no longer held.
     - high
     - The set stays busy until the operation's write is done and its response has left the bank's queue for the response port register or the arbiter's spare register, which goes ahead of every other response.
     - ``bench run test=review``, case ``case2_delayed_grant_before_snoop_invalidate``
   * - S3
     - With a request in every cycle and no contention, every response slot belongs to an on-schedule response, so a delayed response could wait without bound.
     - medium
     - After a delayed response has waited a set time, ``req_ready`` falls for one cycle, which leaves a response slot free. A response waits at most 16 cycles with ``rsp_ready`` high.
     - ``bench run test=review``, case ``case3_delayed_response_within_16``
   * - S4
     - Traffic of other TEEs could take every lookup cycle of a bank, so the walker, which used only the cycles that lookups leave free, could hold up a lock flush indefinitely.
     - high
     - After 16 cycles of waiting for a bank, the walker takes the bank's next cycle ahead of lookups.
     - ``bench run test=review``, case ``case4_flush_bounded_under_one_bank_flood``
   * - S5
     - The reset pins were asserted asynchronously into flops with synchronous reset, on a path with no timing. A ring reset close to a ``ring_clk`` edge could clear some handshake flops and not others, and corrupt a TEE table write in flight.
     - high
     - Both assertion and release pass through the two synchronizer flops of each domain, and the minimum reset length of 40 ns covers them.
     - ``bench run test=review``, case ``case5_ring_reset_around_tee_write``, and ``bench run test=reset``
   * - S6
     - A core reset alone empties the directory while the device cache may still hold lines, so later snoops for those lines are answered ``FILTERED``.
     - high
     - The interface and the integration notes require ``core_rst_n`` to be asserted only together with the DCOH's reset, with the device cache invalidated and old commands dropped before requests resume.
     - None. The block cannot see the device cache, so this is a documented requirement on the integration with no test.
   * - D1
     - Found while the RTL was written and the bench run on it. With a two-entry write buffer, three allocations to one bank in consecutive cycles followed by two more requests to that bank three and four cycles later filled the buffer before the first free bank cycle, and a forced write delayed a request that the interface counts as uncontended.
     - medium
     - The write buffer holds three words. The specification and the microarchitecture document say so, and the contention rule of the interface keeps at most two requests to a bank in the four cycles before an uncontended one, and since D7 also the bank's load within 4.
     - ``bench run test=reset`` (the run that showed it), ``test=spread`` and ``test=workload``
   * - D2
     - A frame that started in the first ``ring_clk`` cycle after a ring reset ended was neither taken nor forwarded, because the frame history flop reset to 1.
     - medium
     - The frame history samples ``ring_in_frame`` during reset too. A frame already running at the end of reset is still ignored.
     - ``bench run test=reset``, sequence ``ring_reset_mid_traffic``
   * - D3
     - The interface listed no reason for ``req_ready`` to fall when requests to one set or one bank come faster than the bank can issue them, and it promised that every response of a set leaves in order, which the wait slot and the park queue break on purpose.
     - low
     - The interface now lists a full bank queue as a reason for ``req_ready`` to fall, and allows later requests of a set to overtake one that waits in the wait slot or the park queue. A request waiting in its bank's wait slot also counts as contention for the latency bound, because its repeated lookup takes a bank cycle.
     - ``bench run test=random`` and ``test=review``
   * - D4
     - Found while the bench was extended. A request that waits in its bank's queue can wait as long as a stream of new requests to that bank lasts. With 2,000 snoops to one bank in consecutive cycles a queued request waited 2,013 cycles, because the issue rule that lets old work go first also needs the bank to have almost nothing in flight. In the same way a lone buffered write of set s leaves only in a cycle with no lookup, so a stream to other sets of the bank holds every request to s.
     - medium
     - The queue head, the ready wait-slot request and the oldest buffered write become old after giving way to new requests for 16 cycles. Old work takes the bank's next cycle in which no new request can issue, or the cycle after three new requests in a row, so it never delays a request without contention, and an old request is judged against late responses only. The pipeline model then showed that forced writes, which reset the count of new requests, could still shut old work out, so a forced write now keeps that count. The interface bounds the answer of a request that is not parked and does not find its line pending at 128 cycles while ``rsp_ready`` and ``cmd_ready`` are high and no lock flush runs. What remains is a ready request in the wait slot, which loses every free cycle to a queue head that can issue, so the interface states no bound for it.
     - ``tests/test_model.py``, the issue-order tests of one bank, the pipeline model's bounded-wait check, and bench cases ``d4_old_work_under_one_bank_flood`` and ``model_forced_writes_hold_old_head`` (``test=review``)
   * - D5
     - Found by the message model. A parked evict whose line was flushed by the walk and then granted to another TEE is answered ``REJECT`` and logged as an ownership fault of a TEE that did nothing wrong.
     - low
     - A replayed ``EVICT`` that finds its line held by another TEE is answered ``FILTERED`` with no log record. The park queue marks replayed requests, and the mark goes with the request through the bank queue, the pipeline and the wait slot. A fresh ``EVICT`` of another TEE's line is still rejected and logged. The message model then found the same fault for an evict that waited in the wait slot while its line was written back, so a repeated lookup from the wait slot is treated as stale too. Such a stale evict of a line that its TEE never held now goes unlogged.
     - For the parked evict, ``tests/test_model.py``, ``test_parked_evict_after_flush_is_filtered``, the message model's blame check and bench case ``model_parked_evict_after_flush``. For the waiting evict, bench case ``model_waiting_evict_after_flush`` alone, since the message model answers only parked evicts as stale (both cases in ``test=review``)
   * - D6
     - Found by the bench. With ``rsp_ready`` high one cycle in ten and snoop misses streaming to banks 0 to 2, a bank-3 response waited 97 cycles with ``rsp_ready`` high, against the interface's bound of 16. The response arbiter's 5-bit ages saturated at 31 and ties went to the lower bank.
     - medium
     - Each queued response keeps a stamp of its push cycle, and the arbiter compares stamps modulo their range. Responses leave in push order, so the live stamps span at most the 24 queue entries and a 6-bit stamp orders them exactly.
     - bench case ``response_wait_slow_port`` (``test=review``)
   * - D7
     - Found by the mutant check and the bench. Requests to one bank at three in every five cycles that all write met the former no-contention conditions (at most two requests to the bank in the four cycles before) but need six SRAM cycles in five. The request of cycle 11 lost its cycle to a forced write and was answered after 26 cycles, and others up to 38 cycles later in the run. The DCOH cannot tell which requests will write.
     - medium
     - The interface counts a load per bank (2 for each request, 1 off each cycle, within 0 to 7). A request meets no contention only with the load at most 4 just after its transfer and with no request of its bank unanswered 8 or more cycles after its transfer. The limit of 4 comes from 2N SRAM cycles for N requests against the L cycles of their run and the three writes that the buffer holds past it. The RTL is unchanged.
     - bench cases ``one_bank_writing_runs``, ``contention_rule_boundary`` and ``contention_rule_sweep`` (``test=review``), the wider sweeps and the state search (``tests/cases/contention_search.py``) in the run record of bank contention

The first review also checked these and found them sound:

- the four SRAM orientations, which put every pin on the channel side with
  read data at the tier boundary,
- pin counts and pitch on both edges,
- cycle 6 and the tracker round trip, with over 300 ps to spare,
- the insertion delay, estimated at 300 to 330 ps,
- the SLVT share,
- the parity of the zero words written after reset.

It noted that cycle 1 is about 380 um of wire at worst and keeps about 180 ps
of slack only in LVT, so it must not be built in RVT. It also found that a ring
access while the core alone is in reset had no defined answer. The interface
now answers it with status 0x03.

Release 1.1
-----------

The release 1.1 change was reviewed on its own, from the requirements, the
release 1.0 interface document and the change alone. The change addresses
what D4 and D5 left open, the unbounded wait of a ready request in the wait
slot and the unlogged parked evict of a line that its TEE never held. The
review gave cases V1 to V10. The fixes are in the release 1.1 text of the
interface document and the microarchitecture document, and the bench cases
named below run in ``test=review``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A queue head of the set of a ready wait-slot request is held until that request issues, and every request queued behind the head waits with it, whatever its set. In the worked case, with the hold as first proposed, a request of another set was answered 217 cycles after its transfer, where the interface still gave it 128.
     - high
     - The hold of queue heads is kept, because without it queued requests of the set can pass the waiting request one after another. The hold now starts at the ready flag, and the interface bounds such a request from its transfer or from the answer of each wait-slot request of its bank that waited while it was unanswered, whichever is later.
     - Not covered by a directed test. The bench checks the restated bound on every request of every run, and in ``wait_slot_bound_own_set`` the snoops queued behind held heads took at most 39 cycles.
   * - V2
     - TEE 2's ``EVICT`` of X waits for the write-back of X for TEE 2. After the completion and before the evict issues again, a ``RD_OWN`` of X from TEE 2 allocates X in state M. The repeated evict hits its own TEE's line, is answered ``GRANT_HIT`` and invalidates the entry, so a later host snoop of X is answered ``FILTERED`` while the device holds X dirty. Release 1.0 behaves this way.
     - high
     - An ``EVICT`` repeated from the wait slot is answered ``FILTERED`` and never changes the directory, because its first lookup found the line pending. The set hold from the ready flag also keeps most later requests from issuing first.
     - Not covered by a directed test. The bench's random runs accept the new answer, and its branch is covered.
   * - V3
     - As first proposed, a record was written at every lookup that found the line pending for another TEE, also when the answer was ``RETRY``. An evict resent every 4 cycles while the slot is taken writes about 10 records in 40 cycles to a log of 8, and other records are lost. A stale evict resent after ``RETRY``, once the line has passed to another TEE, is logged with code 1.
     - medium
     - A record is written only as the evict enters the wait slot, never on ``RETRY``. The interface says that a resent evict is judged as fresh and that its record may then be stale, and the integration notes say how a DCOH avoids sending one.
     - Not covered by a directed test. The bench no longer expects a record on ``RETRY``.
   * - V4
     - The priority term puts ``head_ok`` and ``wait_ok``, both late, into one gate ahead of ``alt_head``, which selects the issue multiplexer on the cycle-1 path. The change had said that it added no logic level.
     - medium
     - No RTL change. In a trial timing of unplaced netlists of ``sfg_bank`` alone the path through ``alt_head`` grows from 9 to 10 cells and keeps more than 180 ps of slack. Registering the priority choice a cycle early is kept in reserve.
     - Not run in the block. Placed timing of the changed logic is still to be run.
   * - V5
     - With the hold as first proposed, from the old count, a ``RD_OWN`` of X from another TEE could allocate X after the completion, and a later allocation to the set could pick X's way and make X pending again. The waiting request's wait then began again, so the 160-cycle example did not hold.
     - low
     - The hold is gated by the ready flag (``wait_hold``), so without a lock flush the line cannot be pending again at the repeated lookup. The restart clause was removed from the interface.
     - The pipeline model with the revised rule, no error in 1,773,320 states. ``wait_slot_bound_own_set`` checks the hold with snoops to X's set, which do not allocate, so the restart itself has no directed test.
   * - V6
     - The derivation's step for the cycle counted one row of three new requests, while a row can come ahead of every request that goes first, and it left out the room after an old queue head.
     - low
     - The derivation counts a row ahead of every request that goes first and adds the room after an old head. It sums to about 122 cycles, and the stated bound of 160 is kept.
     - ``wait_slot_bound_two_sets`` and ``wait_slot_bound_own_set``, longest wait 31 and 16 cycles after the completion
   * - V7
     - TEE 2's ``EVICT`` of X is logged with code 1 as it starts to wait, and a request to the same set rejected two cycles later is logged with code 1 too. The log reads the evict first, although the evict takes effect after the rejected request.
     - low
     - The interface's ordering rule for the error log says that such a record takes the place of the lookup that wrote it.
     - Not covered by a directed test. The bench lets the record of an evict that may have waited come anywhere among the records of its set.
   * - V8
     - Two kept 1.0 passages said that the wait slot does not keep the set busy and that a snoop of a pending line is answered at once. In release 1.1 a snoop to the set transferred after the hold begins waits for the wait-slot request.
     - low
     - Both passages are reworded and name the release they hold for.
     - ``wait_slot_bound_own_set``, which fails on the 1.0 RTL with 381 to 391 such snoops answered before the wait-slot request
   * - V9
     - A parked ``EVICT`` of TEE 2 finds X pending for TEE 2 and waits, and X is then granted to TEE 5. At the repeated lookup one outcome row gave code 7 and another no record. The RTL writes none.
     - low
     - The code 7 row applies only at the first lookup after the replay, and the wait-slot row covers any owner. The RTL is unchanged.
     - Not covered by a directed test
   * - V10
     - The hold was stated from the moment that the wait-slot request becomes old, which is an internal count, so a testbench could not tell whether a request to the set transferred at C+10 or at C+20 must take effect after it.
     - low
     - The interface states the hold at the ports, from the third rising edge of ``core_clk`` after the completion is transferred. The ready flag is set at C+2, or C+3 if the request entered the slot at C+2, and a request transferred at edge T is chosen in the cycle after T.
     - ``wait_slot_bound_own_set``, which counts the snoops to X's set transferred at or after that edge and answered before the wait-slot request (none on release 1.1)

The review also found these sound: the 7-cycle bound, which the change
cannot touch because a request whose bank has a request in the wait slot
already meets contention, the absence of a deadlock, and code 7 as the only
free code that fits the log registers.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's logic with repairs of five
liveness faults at the ports, L1 to L5, which releases 1.0 and 1.1 both have
with the same figures. L5 was found by a review of the repairs of L1 to L4,
worked through as concrete cases in simulation. In each of them every input is legal, and one
response, command or walk waits for as long as the DCOH keeps sending. The
fixes are in the release 2.0 text of the interface document, the
specification and the microarchitecture document. The liveness cases named
below run in ``test=review`` after its other sequences (or alone with
``test=liveness``), and each reports the first breach of its bound and the
worst wait.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A ``SNP_DATA`` miss in every cycle, spread over the banks, with ``rsp_ready`` at 1, 0. The request stream locks in phase so that every edge at which the response arbiter chooses brings an on-schedule response, and the responses of banks 0 and 2 that were delayed waited 3,000 cycles with ``rsp_ready`` high (4,499 with 1, 1, 1, 0), against the bound of 16. A host snoop left unanswered hangs the host.
     - high
     - An on-schedule response goes first only while ``rsp_ready`` has been high in each of the 14 cycles before the choice, which covers every request without contention. Otherwise the oldest queue head goes first.
     - ``liveness_response_rsp_ready_10``, ``liveness_response_rsp_ready_1110`` and ``liveness_response_rsp_ready_random`` (60%), each with the bound of 16 cycles. Worst waits 5, 3 and 8 cycles, and 395, 396 and 19 on release 1.1's RTL.
   * - L2
     - An evicting ``RD_SHARED`` in every cycle with ``cmd_ready`` high at random in 60% of cycles, then at 1, 1, 0. The command arbiter always offered the lowest queued index, so commands of high indices waited 3,614 and 3,996 cycles with ``cmd_ready`` high, until the requests stopped, and a request to such a victim line waited in the wait slot as long.
     - high
     - Commands are offered in rotating index order, and an offer that the port does not load is kept and offered again. A command is sent within 26 cycles with ``cmd_ready`` high once the responses ahead of it have left.
     - ``liveness_eviction_cmd_ready_random`` and ``liveness_eviction_cmd_ready_110``, which require each eviction command within 26 cycles with ``cmd_ready`` high of the transfer of the response that names its victim (the responses ahead of the command have left by then). Worst waits 22 and 19 cycles, and 605 and 662 on release 1.1's RTL. A case that queues 24 commands with ``cmd_ready`` low and then raises it with no other traffic, worst 23 cycles.
   * - L3
     - A TEE of 41 lines leaves RUN while snoop misses arrive in every cycle with ``rsp_ready`` at 1, 0. The command port loaded only with the response arbiter's spare register empty, which it never was at an edge with ``rsp_ready`` high, so no flush left in 41,700 cycles. With half of the requests evicting, eviction commands waited 4,194 to 4,230 cycles.
     - high
     - Each tracker entry counts the responses in the response port register or the spare register at the edge it is written, at most two, and its command waits only for them. ``rsp_ready`` no longer reaches the command register.
     - ``liveness_flush_rsp_ready_10``, which requires the walk within the interface's bound of 78,824 + 250 N cycles of the ring write (89,074 for N = 41), then snoops a line of the TEE. The walk ended after 6,735 cycles with all 41 flushes. ``liveness_eviction_rsp_ready_10``, bound 26 cycles, in which every eviction command left before or with the response that names its victim, and which waited 1,615 cycles on release 1.1's RTL.
   * - L4
     - A TEE of 60 lines leaves RUN while other TEEs send an evicting ``RD_SHARED`` in every cycle and the DCOH completes each command after exactly 48 cycles. The tracker granted freed entries to the lowest-numbered asking bank, and a walker pass needed an entry even to read its set, so the walker sat at set 0 of banks 2 and 3 and no flush after the first left in 15,000 cycles. A bank allocating once in 16 cycles beside three evicting banks got an entry for 3 of 250 allocations.
     - high
     - Reserve grants rotate over the banks, so a bank without an entry gets one within 72 cycles. A pass reads its set without an entry, and one that finds an owned way without one keeps the bank's next entry for the repeated pass, with evicting allocations of the bank answered ``RETRY`` meanwhile unless it holds two. The interface bounds the walk at 78,824 + 250 N cycles.
     - ``liveness_flush_full_tracker``, with the walk bound as in L3 (93,824 cycles), then probes every line of the TEE. The walk ended after 7,907 cycles with all 60 flushes and no line left, and on the old tracker and bank it was still active at the bound. Two bank-share cases: bank 3 allocating once in 16 cycles beside banks 0 to 2 evicting, where no bank may meet more RETRY answers in a row than the 72-cycle refill allows (bank 3 granted 250 of 250, and 4 of 250 with a longest run of 244 on the old tracker and bank), and one in which two banks that ask equally often must be granted within 10% of their sum of each other (795 and 797).
   * - L5
     - A stream of host snoop misses to bank 0, one in every cycle to sets that avoid those of the queued requests, with ``rsp_ready`` at 1, 0. A queued request that had waited 16 cycles issues only with room in the bank's response queue, the few cycles with room went to new requests, and at most two new requests in four cycles never make a run of three. A ``SNP_CUR``, a ``SNP_DATA`` and a ``RD_SHARED`` of a TEE being locked waited in the bank queue until the stream stopped, and the walk stayed in its drain (126,158 cycles against the walk bound of 81,074).
     - high
     - While old work waits for room in its bank's response queue, new requests of the bank wait too, so that the responses drain and the room comes. A request without contention never meets old work, so its 7 cycles stay.
     - ``liveness_queued_rsp_ready_10``, with the walk bound and a check that nothing is left unanswered 128 cycles after the stream stops. Worst latency 59 cycles and the walk ended after 6,744 cycles; on the old bank logic the worst latency was 81,578 cycles and the walk was still active at the bound.

Each case was seen to fail on the RTL before its repair: the L1 and L2 cases
and the eviction case of L3 on release 1.1's RTL, the L4 cases on the old
tracker and bank, and the L5 case on the old bank. The walk case of L3 was
seen to fail there against the bench's earlier, tighter walk bound, and was
not run there again against the interface's bound. The bench's other runs
pass with 7-cycle latency, 1.0 requests per cycle of spread traffic and 1.0
per cycle at 30% allocating with no ``RETRY``. The fair-share margin of 10%
is the bench's own reading of the turn rule, not a bound that the interface
states.
