Function checks of release 1.1
==============================

Release 1.1 changes ``sfg_bank`` and ``sfg_pkg``. A request in a bank's wait
slot is answered within a bound of its line's completion, an ``EVICT`` that
starts to wait for another TEE's line or is replayed onto one is logged, and
an ``EVICT`` repeated from the wait slot no longer writes the directory. The
bench gains eight cases for this in ``test=review`` and expects the release
1.1 rules elsewhere. The RTL and bench change is one patch,
``eco/release_1_1.patch``. Release 1.1 has not been built into a layout.

The project applies the patch with ``make eco-source``, which patches a copy
of the sources under ``build/eco/src`` and writes a design file that names
the copy's files, and ``make eco-function`` runs the function checks of the
ECO's sign-off configuration (``signoff/jaipur_sfg_eco.toml``) on that copy.
The figures below come from ``make eco-function`` with the patch as
committed, run in a clone of the repository, where the lock check had nothing
to compare and was not applicable. The comparison with release 1.0 comes from
the bench alone on the 1.0 RTL with only the ``tb/`` part applied, to see
which cases the change is needed for.

Patched RTL
-----------

The function checks pass. From the output of ``make eco-function``::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 500 s
    SIGNOFF PARTIAL jaipur_sfg_eco (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, ...

The verdict is partial because only these checks were run, so this is not a
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - ``spread_per_cycle``
     - at least 1.0
     - 1.000
   * - ``alloc30_per_cycle``
     - at least 0.9
     - 1.000
   * - ``alloc30_tracker_peak``
     -
     - 15
   * - ``max_latency_cycles``
     - at most 7
     - 7
   * - Lines covered
     - 90%
     - 99.50% (986 of 991)
   * - Branches covered
     - 90%
     - 99.47% (377 of 379)
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20

The bench figures are those of release 1.0. The uncovered branches are the
parity-error branch of the lookup, which no port can reach, and one ``else``
of the ring framing::

    not build/eco/src/rtl/sfg_bank.sv:703 (elsif), build/eco/src/rtl/sfg_ring.sv:147 (else)

Line 718 of the patched ``sfg_bank``, the choice of code 7 for a parked
``EVICT`` that finds another TEE's line pending as it enters the wait slot,
was the third uncovered branch before the two wait-slot record cases below
were added. The case ``parked_evict_of_pending_foreign_line`` now reaches it.

The review run prints the new cases as follows::

    [parked_evict_of_foreign_line] replayed EVICT X answered 0 at cycle 344281, walk over by cycle 344491; LOG_STATUS 00000001, oldest record code 7 TEE 2 address 000000169536
    [parked_evict_of_pending_foreign_line] replayed EVICT X waits for the completion of X: LOG_STATUS 00000001, oldest record code 7 TEE 2 address 00000055dd69
    [parked_evict_of_pending_foreign_line] replayed EVICT X answered 0 at cycle 354418, 10 cycles after the completion of X
    [fresh_evict_of_pending_foreign_line] fresh EVICT X waits for the completion of X: LOG_STATUS 00000001, oldest record code 1 TEE 2 address 000000562569
    [fresh_evict_of_pending_foreign_line] fresh EVICT X answered 0 at cycle 357298, 10 cycles after the completion of X
    [fresh_evict_of_pending_own_line] fresh EVICT X waits for the completion of X: LOG_STATUS 00000000, oldest record code 0 TEE 0 address 000000000000
    [fresh_evict_of_pending_own_line] fresh EVICT X answered 0 at cycle 359902, 10 cycles after the completion of X
    [parked_evict_of_pending_own_line] replayed EVICT X waits for the completion of X: LOG_STATUS 00000000, oldest record code 0 TEE 0 address 000000000000
    [parked_evict_of_pending_own_line] replayed EVICT X answered 0 at cycle 368488, 10 cycles after the completion of X
    [repeated_evict_finds_newer_grant] fresh EVICT X waits for the completion of X: LOG_STATUS 00000000, oldest record code 0 TEE 0 address 000000000000
    [repeated_evict_finds_newer_grant] completion 0 cycles after RD_SHARED X of TEE 2, granted at cycle 370729; repeated EVICT X answered 0 at cycle 370736; SNP_CUR X owner 2 state 1; LOG_STATUS 00000000
    [repeated_evict_finds_newer_grant] completion 2 cycles after RD_SHARED X of TEE 3, granted at cycle 380612; repeated EVICT X answered 0 at cycle 380619; SNP_CUR X owner 3 state 1; LOG_STATUS 00000000
    [wait_slot_bound_two_sets] longest wait from the completion 31 cycles, bound 160
    [wait_slot_bound_own_set] longest wait from the completion 16 cycles, bound 160

The two wait-slot record cases follow the example of the interface document
(section Outcome of a request). TEE 5 fills set 90 of bank 1, and one more
allocation of TEE 5 evicts a line X of the set, whose completion the DCOH
model holds. In ``parked_evict_of_pending_foreign_line`` TEE 2, which holds 16
lines elsewhere and never held X, is locked, and its ``EVICT`` of X is sent
after the ring response of the lock, so it is parked. Once ``STATUS`` shows no
walk and no pending TEE, the evict is replayed and finds X pending for TEE 5.
In ``fresh_evict_of_pending_foreign_line`` the same ``EVICT`` of TEE 2 is
sent with no lock. In both cases the log is read through the registers while
the completion is still held and the evict is unanswered, and it must hold
exactly one record, code 7 for the replayed evict and code 1 for the fresh
one, with TEE 2 and address X. The completion is then released, and the evict
must be answered ``FILTERED`` with owner 0 and no victim after the
completion, with no further record. The bench elsewhere takes such a record
as optional, because it cannot tell when an evict meets a pending line, so
these two cases are what requires it.

The two own-line cases run the same steps with X a line of TEE 2 itself.
TEE 2 fills set 90 and its next allocation there evicts X, and the ``EVICT``
of X from TEE 2 is sent fresh or parked behind a lock of TEE 2. The interface
document (section Outcome of a request) says that an evict waiting for a
command of its own TEE writes no record, so ``LOG_STATUS`` must read
00000000, and the oldest record zeros, while the evict waits, and again after
it is answered ``FILTERED`` with owner 0 and no victim.

The answer check of the bench now expects no code 1 record for a fresh
``EVICT`` that is sent while its line is pending for its own TEE with no
older request of its set unanswered. Such an evict finds that command or no
line at its lookup, because nothing can grant the line to another TEE
ahead of it. Other evicts that may wait keep the optional record, and so does
every parked evict for code 7, since the bench does not see when a replay
looks the line up. As a check of the bench, the bank was changed in a scratch
copy to log every evict that starts to wait. The review run then failed in
``model_waiting_evict_after_flush``, whose evict waits for the lock flush of
its own TEE's line, in both own-line cases and in
``repeated_evict_finds_newer_grant``. The evict, walk and random runs still
passed on that copy, so only the directed cases exercise the tightened rule.

In ``repeated_evict_finds_newer_grant`` the fresh ``EVICT`` of X from TEE 2
waits for the eviction of X, TEE 2's own line, and a ``RD_SHARED`` of X is
transferred 0, 1 or 2 cycles before the completion, from TEE 2 and then from
TEE 3, six trials in all. The read looks X up after the completion has retired
the tracker entry and is granted ``GRANT_ALLOC``. The evict's repeated lookup
then finds that newer entry. The evict must be answered after the grant, so
that its repeated lookup met the entry, and as the interface gives it must be
``FILTERED`` with owner 0 and no victim, with no record at any point. A
``SNP_CUR`` of X must then find the grantee as owner in state S.

In both bound cases a ``RD_SHARED`` of X in bank 0 waits in the wait slot
while 400 snoop misses to bank 0 are offered in every cycle, to two other
sets in turn or to X's set alone, and X's completion is released at eight
points of the stream. The own-set case also counts the snoops to X's set
that are transferred at or after the third edge after the completion and
answered before the ``RD_SHARED``. There were none.

Before and after
----------------

On the 1.0 RTL the review run fails 7 of its 47 sequences and stops at the
bench's limit of 40 errors, in the seventh release point of
``wait_slot_bound_own_set``, the last sequence. The two bound cases fail in
the way that release 1.0 allows, since the queue head takes every free cycle
and the ``RD_SHARED`` is answered only when the stream ends. The two
wait-slot record cases fail because release 1.0 writes no record while the
evict waits. It then answers the evict ``FILTERED`` 10 cycles after the
completion, as release 1.1 does, so the record is the only difference that
they see. The two own-line cases pass on 1.0, which writes no record for any
evict that waits. ``repeated_evict_finds_newer_grant`` fails in its three
trials with a grant to TEE 2, because release 1.0 answers the repeated evict
``GRANT_HIT`` and invalidates the newer entry, and passes in the three with a
grant to TEE 3. Every other run of the bench passes on 1.0. From the 1.0
log::

    ERROR 323596.3 ns cycle 343886 [parked_evict_of_foreign_line] LOG_STATUS 00000000 after the replayed EVICT X, expected one record (code 7, TEE 2, address 000000169536) and none lost
    ERROR 331446.3 ns cycle 352228 [parked_evict_of_pending_foreign_line] LOG_STATUS 00000000 while replayed EVICT X waits, expected one record (code 7, TEE 2, address 00000055dd69) and none lost
    ERROR 333356.3 ns cycle 354257 [fresh_evict_of_pending_foreign_line] LOG_STATUS 00000000 while fresh EVICT X waits, expected one record (code 1, TEE 2, address 000000562569) and none lost
    [fresh_evict_of_pending_own_line] fresh EVICT X waits for the completion of X: LOG_STATUS 00000000, oldest record code 0 TEE 0 address 000000000000
    [parked_evict_of_pending_own_line] replayed EVICT X waits for the completion of X: LOG_STATUS 00000000, oldest record code 0 TEE 0 address 000000000000
    ERROR 345201.6 ns cycle 366846 [repeated_evict_finds_newer_grant] qid 4310 op 3 TEE 2 line 000000570169 sent at cycle 366151: verdict 2, the sequence expects 0
    ERROR 345416.3 ns cycle 367074 [repeated_evict_finds_newer_grant] SNP_CUR X after the repeated EVICT X answered owner 0 state 0, expected the grant to TEE 2 in state S
    ERROR 357058.2 ns cycle 379445 [wait_slot_bound_two_sets] RD_SHARED X (qid 4407) answered 1367 cycles after the completion of X, bound 160
    ERROR 372309.9 ns cycle 395653 [wait_slot_bound_own_set] 391 snoops to the set of X transferred at or after cycle 392885 answered before RD_SHARED X
    too many errors, stopping

.. list-table::
   :header-rows: 1

   * - Case (``test=review``)
     - 1.0 RTL, 1.1 bench
     - Patched RTL
   * - ``model_parked_evict_after_flush``, whose 1.0 stale-evict rule release 1.1 replaces
     - fails, no record
     - passes, record code 7, TEE 1, address 000000000414
   * - ``parked_evict_of_foreign_line``
     - fails, ``LOG_STATUS`` 00000000
     - passes, one record, code 7, TEE 2, address 000000169536
   * - ``parked_evict_of_pending_foreign_line``, log while the evict waits
     - fails, ``LOG_STATUS`` 00000000, answered ``FILTERED`` 10 cycles after the completion
     - passes, one record, code 7, TEE 2, address 00000055dd69, answered ``FILTERED`` 10 cycles after the completion
   * - ``fresh_evict_of_pending_foreign_line``, log while the evict waits
     - fails, ``LOG_STATUS`` 00000000, answered ``FILTERED`` 10 cycles after the completion
     - passes, one record, code 1, TEE 2, address 000000562569, answered ``FILTERED`` 10 cycles after the completion
   * - ``fresh_evict_of_pending_own_line`` and ``parked_evict_of_pending_own_line``
     - pass, ``LOG_STATUS`` 00000000 while the evict waits and after, answered ``FILTERED`` 10 cycles after the completion
     - pass, the same
   * - ``repeated_evict_finds_newer_grant``, grant to TEE 2
     - fails, evict answered ``GRANT_HIT`` owner 2 and the entry invalidated (``SNP_CUR`` finds no owner)
     - passes, evict answered ``FILTERED`` 7 cycles after the grant, entry kept, no record
   * - ``repeated_evict_finds_newer_grant``, grant to TEE 3
     - passes, ``FILTERED``, no record
     - passes, ``FILTERED``, entry of TEE 3 kept, no record
   * - ``wait_slot_bound_two_sets``, wait from the completion
     - fails, 1,304 to 1,367 cycles
     - passes, 26 to 31 cycles
   * - ``wait_slot_bound_own_set``, wait from the completion
     - fails, 2,713 to 2,767 cycles in the 7 release points run before the error limit
     - passes, 10 to 16 cycles
   * - ``wait_slot_bound_own_set``, snoops to X's set from the third edge answered first
     - 383 to 391 per release point
     - none
   * - ``test=review``
     - BENCH FAIL, 7 of 47 sequences failed, stopped at 41 errors
     - BENCH PASS, 47 sequences
   * - The other 11 runs
     - pass
     - pass

Commands
--------

The project's targets, from the repository::

    make eco-source
    make eco-function

The 1.0 log lines above come from the sign-off's own bench check, run after
``make eco-source`` with the 1.0 ``rtl/`` copied over the patched one in
``build/eco/src``, so that only the bench is patched::

    signoff run signoff/jaipur_sfg_eco.toml -j 4 --only bench --out build/signoff/bench_rtl10
    FAIL  bench        15 of 16 items passed, 60 s
            fail run/test=review: BENCH FAIL, after: ERROR 201656.3 ns cycle 214300 [model_parked_evict_after_flush] register 20 reads 00000000, expected 00000001 under mask 0000000f; ...

To see the release 1.1 cases whole on 1.0, the bench was also built by the
sign-off's build line on the 1.0 ``rtl/`` and run alone::

    bench +verilator+seed+1 +test=release_1_1 +period_ns=0.941

It runs the eight sequences of release 1.1 only, fails the six of them that
fail in the review run and reaches the end, with all eight release points of
``wait_slot_bound_own_set`` failing (2,704 to 2,767 cycles).

Not run or not covered
----------------------

- Only the lock, design, bench, coverage and mutant checks were run. Gate-level
  simulation, equivalence, synthesis of the whole block and the layout checks
  were not, and release 1.1 has no layout.
- Placed timing of the changed logic in the block was not run. On unplaced
  netlists of ``sfg_bank`` alone the issue path through ``alt_head`` grows by
  one cell and keeps more than 180 ps of slack.
- ``repeated_evict_finds_newer_grant`` checks an ``EVICT`` repeated from the
  wait slot that finds a newer grant of its line, to its own TEE or another,
  and the four wait-slot record cases check the log while the evict waits for
  another TEE's command or its own. Each is run with one line, one bank and
  seed 1. The newer-grant case sends the read 0 to 2 cycles before the
  completion, where the interface leaves the order of the read and the
  repeated lookup free. It relies on the read going first, as it does in this
  RTL, and fails rather than passes if a change of the bank's timing lets the
  evict go first.
- The answer check requires the absence of a code 1 record only for a fresh
  ``EVICT`` sent on a line pending for its own TEE with no older request of
  its set unanswered. Elsewhere an unwanted code 1 record of a waiting evict,
  and an unwanted code 7 record of any parked evict, would still be taken as
  optional. Only ``parked_evict_of_pending_own_line`` asserts that no code 7
  record is written for a replayed evict that waits for its own TEE.
- The bound cases drive snoop streams only, at 16 release points and with
  seed 1. Allocation streams and streams mixed with other banks were not
  driven by a directed case.
- The bound of 160 cycles is derived step by step and not proven. A copy of
  the pipeline model with the release 1.1 rule found no error in 1,773,320
  states (167 s) with an overdue limit of 16 cycles. With the limit of 7 that
  the repository's model uses it fails with "bounded wait: an old queue head
  is passed over for too long", because a queue head of the held set is
  passed over for the whole wait. The model's DCOH has one device request
  outstanding, so it never sends a request to a line whose ``EVICT`` is
  waiting.
- ``model/pipeline.m`` and ``model/protocol.m`` still model release 1.0. The
  message model was not updated for codes 1 and 7, and its blame check still
  treats every record as an accusation.
