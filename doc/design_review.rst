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
     - ``req_ready`` never falls because of a walk. A held device request that finds the park queue full gets ``RETRY`` and is counted, and host snoops are never held.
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
