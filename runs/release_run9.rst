Release run on run 9's database
===============================

``signoff run signoff/jaipur_sfg.toml --release -j 6`` ran once on the
final database of run 9 (``-D flow=`` run 9's build folder), from a clean
clone at 2e2c073, beside run 9's own sign-off run. It took 67 minutes and
ended SIGNOFF FAIL on one check::

    PASS  equiv        6 of 6 items passed, 163 s
    PASS  bench        16 of 16 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 2593 s
    FAIL  rtl          5 of 6 items passed, 3891 s
            fail registers: 3353 of 15317 registers' next states differ from the RTL: g_bank[0].bank.hit_state, g_bank[0].bank.hit_tee, g_bank[1].bank.hit_state, g_bank[1].bank.hit_tee, g_bank[2].bank.hit_state and 3348 more
            note: 274 registers of the RTL have no partner: g_bank[3].bank.busy_set[23], g_bank[3].bank.hit_state[1], g_bank[3].bank.hit_tee[3], bank_rsp_set[31], g_bank[3].bank.buffer_head[1] and 269 more
            note: 34 registers of the final netlist have no partner: g_bank[0].bank.buffer_head[0], g_bank[0].bank.buffer_head[1], g_bank[0].bank.hit_state[0], g_bank[0].bank.hit_state[1], g_bank[0].bank.hit_tee[0] and 29 more
    PASS  mutants      2 of 2 items passed, 3938 s
    PASS  drc          3 of 3 items passed, 3991 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL jaipur_sfg (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of run 9's sign-off run.

The ``rtl`` check compares the final netlist with the RTL register by
register. In run 9's sign-off run, on the same database, it proves 15,544
of 15,570 registers and settles the other 26 compare points (the opcode
bits ``wait_op[2]`` and ``wait_op[3]`` of each bank's wait slot, and points
that depend on them) by 64 random runs of 20,000 cycles with no difference.
Its folder holds two readings of the RTL, ``read_verilog-written`` (which
stops on the packages, as Yosys' own reader does) and
``read_slang-written``.

The release run made the same two readings in its first two minutes and
then, 46 minutes in, a third, ``read_slang-optimised``, which runs
Yosys' coarse synthesis and ``opt -full`` on the RTL before the
comparison. It ran no random simulation. Its list of points
(``rtl/points.txt``) holds 3,344 unmatched registers, 308 signals found on
one side only, 13 undecided registers and 9 that differ, all ``hit_state``
and ``hit_tee`` of the four banks, which the netlist keeps as registers.
The check's figures therefore come from a reading in which the RTL's
registers were merged or renamed, and the 26 ``wait_op`` points that
started it are not among the differences.

We take this as the command's optimised reading failing on this design,
not as a difference of the netlist, but that was not shown: the merged
registers were not traced, and no other proof of the 26 points was made.
No row was added to ``signoff/pending`` for it, because the sign-off run's
``rtl`` check passes and such a row would stand under nothing that fails
there. The release bar stays open, and the README lists it.
