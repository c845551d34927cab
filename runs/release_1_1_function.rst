Function checks of release 1.1
==============================

Release 1.1 changes ``sfg_bank`` and ``sfg_pkg``. A request in a bank's wait
slot is answered within a bound of its line's completion, an ``EVICT`` that
starts to wait for another TEE's line or is replayed onto one is logged, and
an ``EVICT`` repeated from the wait slot no longer writes the directory. The
bench gains three cases for this in ``test=review`` and expects the release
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
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 301 s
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
     - 99.21% (376 of 379)
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20

The bench figures are those of release 1.0. The uncovered branches are the
parity-error branch of the lookup, which no port can reach, one ``else`` of
the ring framing, and a new one::

    not rtl/sfg_bank.sv:703 (elsif), rtl/sfg_bank.sv:718 (cond_then), rtl/sfg_ring.sv:147 (else)

Line 718 is the choice of code 7 for a parked ``EVICT`` that finds another
TEE's line pending as it enters the wait slot. No run reaches that case.

The review run prints the new cases as follows::

    [parked_evict_of_foreign_line] replayed EVICT X answered 0 at cycle 344281, walk over by cycle 344491; LOG_STATUS 00000001, oldest record code 7 TEE 2 address 000000169536
    [wait_slot_bound_two_sets] longest wait from the completion 31 cycles, bound 160
    [wait_slot_bound_own_set] longest wait from the completion 16 cycles, bound 160

In both bound cases a ``RD_SHARED`` of X in bank 0 waits in the wait slot
while 400 snoop misses to bank 0 are offered in every cycle, to two other
sets in turn or to X's set alone, and X's completion is released at eight
points of the stream. The own-set case also counts the snoops to X's set
that are transferred at or after the third edge after the completion and
answered before the ``RD_SHARED``. There were none.

Before and after
----------------

On the 1.0 RTL the review run fails 4 of its 42 sequences (29 errors). The
two bound cases fail in the way that release 1.0 allows, since the queue head
takes every free cycle and the ``RD_SHARED`` is answered only when the stream
ends. Every other run of the bench passes on 1.0. From the 1.0 log::

    ERROR 323596.3 ns cycle 343886 [parked_evict_of_foreign_line] LOG_STATUS 00000000 after the replayed EVICT X, expected one record (code 7, TEE 2, address 000000169536) and none lost
    ERROR 325938.4 ns cycle 346374 [wait_slot_bound_two_sets] RD_SHARED X (qid 4223) answered 1367 cycles after the completion of X, bound 160
    ERROR 341190.1 ns cycle 362582 [wait_slot_bound_own_set] 391 snoops to the set of X transferred at or after cycle 359814 answered before RD_SHARED X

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
     - BENCH FAIL, 4 of 42 sequences failed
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

and the other 11 runs in the same way.

Not run or not covered
----------------------

- Only the lock, design, bench, coverage and mutant checks were run. Gate-level
  simulation, equivalence, synthesis of the whole block and the layout checks
  were not, and release 1.1 has no layout.
- Placed timing of the changed logic in the block was not run. On unplaced
  netlists of ``sfg_bank`` alone the issue path through ``alt_head`` grows by
  one cell and keeps more than 180 ps of slack.
- No directed test covers a parked ``EVICT`` that finds another TEE's line
  pending (code 7 as it enters the wait slot, line 718 above), a fresh
  ``EVICT`` logged with code 1 as it starts to wait, or an ``EVICT`` repeated
  from the wait slot that finds a newer grant.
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
