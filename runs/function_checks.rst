Function checks of the frozen RTL (make ci on ee3b3e4)
======================================================

The first CI step, ``signoff run --only lock,design,bench,coverage,mutants``,
ran on a clean clone of commit ee3b3e4, which holds the frozen RTL of
81084cd. From its output::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 316 s
            note: survivor 22 (all): rtl/sfg_bank.sv:353: g_bank[3].bank.pick_write
            stuck at 0 in '!rst_n || !(|buffer_valid) || pick_write', in the logic
            of g_bank[3].bank.write_waited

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
   * - ``max_latency_cycles``
     - at most 7
     - 7
   * - Lines covered
     - 90%
     - 99.5% (979 of 984)
   * - Branches covered
     - 90%
     - 99.5% (374 of 376)
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20

The uncovered lines are the parity-error branch of the bank lookup, which no
port can reach, and one ``else`` of the ring framing.

Survivor 22 makes the wait count of a bank's oldest buffered write clear only
when the write buffer empties, not when a write leaves. The write can then
become old early, so it is written a few cycles sooner, ahead of the queue
head, the wait slot, the walker, or a new request that follows three new
requests of its bank in four cycles. Such a new request meets contention by
the interface's definition, and the set-busy rule keeps every outcome and
the order of each set, so only the timing of contended requests moves, which
the interface leaves free. No test can catch it at the ports, and none was
added. This is an argument from the RTL and the interface, not a proof.

Three earlier survivors of the same draw were answered with directed cases
(``retry_head_beside_wait_replay`` and ``wait_replay_under_one_bank_flood``
in the review run).
