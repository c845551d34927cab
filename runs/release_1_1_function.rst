Function checks of release 1.1
==============================

Release 1.1 changes ``sfg_bank`` and ``sfg_pkg``. A request in a bank's wait
slot is answered within a bound of its line's completion, an ``EVICT`` that
starts to wait for another TEE's line or is replayed onto one is logged, and
an ``EVICT`` repeated from the wait slot no longer writes the directory. The
bench gains five cases for this in ``test=review`` and expects the release
1.1 rules elsewhere. The RTL and bench change is one patch,
``eco/release_1_1.patch``. Release 1.1 has not been built into a layout.

The project applies the patch with ``make eco-source``, which patches a copy
of the sources under ``build/eco/src`` and writes a design file that names
the copy's files, and ``make eco-function`` runs the function checks of the
ECO's sign-off configuration (``signoff/jaipur_sfg_eco.toml``) on that copy.
The figures below come from ``make eco-function`` in the repository, with
the patch as committed. The comparison with release 1.0 comes from the bench
alone on the 1.0 RTL with only the ``tb/`` part applied, to see which cases
the change is needed for.

Patched RTL
-----------

The function checks pass. From the output of ``make eco-function``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 385 s
    SIGNOFF PARTIAL jaipur_sfg_eco (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The verdict is partial because only these five checks were run, so this is
not a sign-off.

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

In both bound cases a ``RD_SHARED`` of X in bank 0 waits in the wait slot
while 400 snoop misses to bank 0 are offered in every cycle, to two other
sets in turn or to X's set alone, and X's completion is released at eight
points of the stream. The own-set case also counts the snoops to X's set
that are transferred at or after the third edge after the completion and
answered before the ``RD_SHARED``. There were none.

Before and after
----------------

On the 1.0 RTL the review run fails 6 of its 44 sequences (31 errors). The
two bound cases fail in the way that release 1.0 allows, since the queue head
takes every free cycle and the ``RD_SHARED`` is answered only when the stream
ends. The two wait-slot record cases fail because release 1.0 writes no
record while the evict waits. It then answers the evict ``FILTERED`` 10 cycles
after the completion, as release 1.1 does, so the record is the only
difference that they see. Every other run of the bench passes on 1.0. From
the 1.0 log::

    ERROR 323596.3 ns cycle 343886 [parked_evict_of_foreign_line] LOG_STATUS 00000000 after the replayed EVICT X, expected one record (code 7, TEE 2, address 000000169536) and none lost
    ERROR 331446.3 ns cycle 352228 [parked_evict_of_pending_foreign_line] LOG_STATUS 00000000 while replayed EVICT X waits, expected one record (code 7, TEE 2, address 00000055dd69) and none lost
    ERROR 333356.3 ns cycle 354257 [fresh_evict_of_pending_foreign_line] LOG_STATUS 00000000 while fresh EVICT X waits, expected one record (code 1, TEE 2, address 000000562569) and none lost
    ERROR 335718.2 ns cycle 356767 [wait_slot_bound_two_sets] RD_SHARED X (qid 4267) answered 1367 cycles after the completion of X, bound 160
    ERROR 350969.9 ns cycle 372975 [wait_slot_bound_own_set] 391 snoops to the set of X transferred at or after cycle 370207 answered before RD_SHARED X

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
   * - ``wait_slot_bound_two_sets``, wait from the completion
     - fails, 1,304 to 1,367 cycles
     - passes, 26 to 31 cycles
   * - ``wait_slot_bound_own_set``, wait from the completion
     - fails, 2,704 to 2,767 cycles
     - passes, 10 to 16 cycles
   * - ``wait_slot_bound_own_set``, snoops to X's set from the third edge answered first
     - 381 to 391 per release point
     - none
   * - ``test=review``
     - BENCH FAIL, 6 of 44 sequences failed
     - BENCH PASS
   * - The other 11 runs
     - pass
     - pass

Commands
--------

The project's targets, from the repository::

    make eco-source
    make eco-function

The comparison with release 1.0, on a worktree with only ``tb/`` applied,
with the bench built by the sign-off's build line on the 1.0 ``rtl/``::

    bench +verilator+seed+1 +test=review +period_ns=0.941

and the other 11 runs in the same way. The 1.0 log lines above come from the
sign-off's own bench check, run after ``make eco-source`` with the 1.0
``rtl/`` copied over the patched one in ``build/eco/src``, so that only the
bench is patched::

    signoff run signoff/jaipur_sfg_eco.toml -j 4 --only bench --out build/signoff/bench_rtl10
    FAIL  bench        15 of 16 items passed, 47 s
            fail run/test=review: BENCH FAIL, after: ERROR 201656.3 ns cycle 214300 [model_parked_evict_after_flush] register 20 reads 00000000, expected 00000001 under mask 0000000f; ...

Not run or not covered
----------------------

- Only the lock, design, bench, coverage and mutant checks were run. Gate-level
  simulation, equivalence, synthesis of the whole block and the layout checks
  were not, and release 1.1 has no layout.
- Placed timing of the changed logic in the block was not run. On unplaced
  netlists of ``sfg_bank`` alone the issue path through ``alt_head`` grows by
  one cell and keeps more than 180 ps of slack.
- No directed test covers an ``EVICT`` repeated from the wait slot that
  finds a newer grant. The two wait-slot record cases always find X absent at
  the repeated lookup, and each is run with one line, one bank and seed 1.
- The bench accepts an optional code 1 record for an ``EVICT`` that may have
  waited, also where the pending command was for the evict's own TEE. The
  interface says that no record is written there, so the bench would not
  catch one.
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
