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
when the write buffer empties, not when a write leaves. The next write then
becomes old at once instead of after its own 16 cycles, so it takes a cycle
that the interface's rules for old work give to a new request. This record
first argued that no test could see it at the ports. That was wrong: the
interface fixes the cycles in which old work issues, so the answer cycle of
each request of a directed run follows from it. The review run's case
``old_write_waits_its_own_16_cycles`` puts two writes into each bank's buffer
and then sends a snoop miss every cycle, and asserts the transfer and answer
cycle of all 38 requests. With the survivor applied by hand to every bank it
reports 12 errors, and the sign-off's mutant check then caught all 30 and 20
mutants (runs/contention.rst).

Three earlier survivors of the same draw were answered with directed cases
(``retry_head_beside_wait_replay`` and ``wait_replay_under_one_bank_flood``
in the review run).
