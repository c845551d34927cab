Runs 15 to 17: release 2.0, a new layout with the liveness repairs
===================================================================

Release 2.0 is built from synthesis by the same flow as release 1.0, on RTL
that holds release 1.1's logic and the repairs of five liveness faults at
the ports (design review, section Release 2.0). Each run is ``make
signoff`` in a fresh clone under ``/var/cache/jaipur_sfg/rel20`` with an
empty HOME and the Makefile's thread counts (8, and 12 for the detailed
routes).

Runs 15 and 16 were stopped
---------------------------

Run 15 started at e8bec97 and was stopped in global routing, 35 minutes in.
CI on the same commit failed its four-state simulation of the RTL, because
Icarus could not elaborate the tracker's new grant order::

    rtl/sfg_tracker.sv:171: error: A reference to a net or variable (`a') is not allowed in a constant expression.
    rtl/sfg_tracker.sv:171: error: Array index expressions must be constant here.

The order is now decoded by continuous assignments, and Yosys proved the
new module equal to the old text (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``: 4,368 of 4,368 points proven). Run 16 started at
9cd54de and was stopped in placement, 13 minutes in, when a review of the
repairs showed fault L5 in the bank's issue choice. Run 17 started at
124b286, which holds its fix.

Run 17
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 67,702 cells with scan (2.6 min)
   * - Placement and clock tree
     - worst setup -268.9 ps before the tree's repair, +2.6 ps after it; hold +9.9 ps (flow estimate)
   * - Global route
     - no overflow; 433 hold buffers; setup 11.3 ps short on 28 endpoints, at ``command_arbiter.cmd_tee[1]`` (18.5 min)
   * - Detailed route
     - 0 markers after 7 passes (21,495 at pass 0), 72 min, peak 37.7 GB
   * - Clock trim on extracted wires
     - 13 SRAM taps changed, 12 cells swapped
   * - ECO round
     - before it: setup -28.4 ps at SS (``tracker.lookup_tee``), hold -0.04 ps; slew buffers, 8 setup buffers and 3 threshold swaps, 129 hold buffers, then every signal net routed again, 0 markers after 7 passes; its own extraction after the route read setup -0.91 ps at SS
   * - Fill, GDS, views
     - as release 1.0
   * - Sign-off (``--record``), beside the own checks
     - SIGNOFF FAIL, 25 checks passed, ``gatesim``, ``slack`` and ``electrical`` failed (44 min)
   * - Own checks
     - 6 of 6 passed
   * - Release run, beside the sign-off
     - see below


``make signoff`` ran from 20:15 to 00:19 and ended with exit status 2 at its
sign-off step::

    FAIL  electrical   9 of 13 items passed, 814 s
            fail slew/func/SS: 18 pins over; worst error_log.gen_records[2].record[41]$_DFF_P_/SE 0.331 ns (at most 0.32), error_log.gen_records[3].record[43]$_DFF_P_/SE 0.3308 ns (at most 0.32)
            fail slew/func/FF: 13 pins over; worst error_log.gen_records[2].record[41]$_DFF_P_/SE 0.3266 ns (at most 0.32), ...
    FAIL  slack        35 of 36 items passed, 823 s
            fail setup/func/SS: -0.000912 ns (at least 0), tracker.probe_line[150]$_DFF_P_/QN to tracker.lookup_tee[1]$_DFF_P_/D; 3 of 34471 endpoints miss, by 0.00184 ns in all
    FAIL  gatesim      23 of 24 items passed, 1847 s
            fail final/test=review: fails from seed1, ones: BENCH FAIL, after: ERROR 42980.6 ns cycle 45676 [case4_flush_bounded_under_one_bank_flood] qid 2796 op 1 TEE 9 line 0000003c0372 sent at cycle 45669: verdict 3, the sequence expects 2
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jaipur_sfg (not signed off): 25 passed; failed: gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The setup miss is the one that the ECO round's own extraction saw after its
reroute (-0.91 ps). The round repairs with a 5 ps margin on the wires of
the first route, and the reroute then took 6 ps from three tracker lookup
paths. The slew miss is on the scan-enable net of error log record flops:
the round buffers slow nets before its reroute, and the reroute lengthened
this one. Both are the kind of miss that release 1.0's flow met and cleared
by its margins. Neither has been repaired on this routed database, and a
scripted repair stage after the round is the next step.

The ``gatesim`` miss is in an older bench sequence, not in the liveness
cases. From two of its four random starts on the final netlist, a TEE 9
line of bank 2 that the sequence expects to find was replaced before the
flood reached it. The same runs pass on the RTL and on the synthesized
netlist from every start, and ``equiv`` and ``rtl`` prove the final netlist
equal to the RTL. The sequence depends on the directory state that the
earlier sequences leave, and the starts change the bench's random stream,
but the cause was not traced. All three misses stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 13 (release 1.0)
   * - Setup, SS, both modes
     - -0.9 ps (3 endpoints)
     - +10.8 ps
   * - Hold, FF, both modes
     - +3.1 ps
     - +2.9 ps
   * - Worst slew (limit 0.32 ns)
     - 0.331 ns at SS on 18 scan-enable pins
     - 0.294 ns
   * - Static IR drop, worst rail
     - 1.62%
     - 1.61%
   * - Power at TT, workload run
     - 133.9 mW
     - 133.2 mW
   * - Synthesized cells, placed cells, cell area
     - 67,686, 76,355, 12,101.5 um2
     - 67,477, 76,994, 12,071 um2
   * - Coverage, lines and branches; mutants
     - 99.52% and 99.50%; 29 of 30, 20 of 20
     - 99.49% and 99.47%; 30 of 30, 20 of 20
   * - Skew and insertion delay, SS (own check)
     - 66.6 and 315.9 ps
     - 68.3 and 341.1 ps
   * - Skew and insertion delay, FF (own check)
     - 50.2 and 204.4 ps
     - 52.3 and 232.8 ps
   * - Clock table, worst SRAM input hold at FF
     - +3.1 ps, met
     - +2.9 ps, met
   * - Hold buffers, SLVT cells
     - 3.53% of cell area, 5.89% of cells
     - 4.39%, 6.33%
   * - Outline
     - 1.600:1 at 54.7%, plan check passed
     - 1.600:1 at 54.5%

DRC, LVS, routing, IR, equivalence to the RTL (``equiv``, ``rtl``),
crossings, clocks, constraints and the bench with its figures (1.0 requests
per cycle spread, 7-cycle latency, 1.0 per cycle at 30% allocating with no
``RETRY``) passed. The sign-off ran the bench of 124b286, so it holds
liveness cases 1 to 4 with the bounds of that commit. Cases 5 to 9 and the
interface's bounds came in later commits, which change only the bench and
the documents. They passed on the same RTL in CI at da20772 (7 of 7 steps,
1,482 s, mutants 30 of 30 and 20 of 20) but were not run on this run's
netlists.

The release run (``signoff run signoff/jaipur_sfg.toml --release -j 6``,
from 23:36 in its own folder) ended at 00:35 with the same three misses and
26 checks passed, ``record`` among them (20 of 20 against the figures that
the sign-off had written)::

    PASS  mutants      2 of 2 items passed, 3533 s
    PASS  drc          3 of 3 items passed, 3547 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL jaipur_sfg (not signed off): 26 passed; failed: gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the final database passed 6 of 6 (scan shift through all
8 chains of 2,176 to 2,177 flops and one of 67, four-state simulation of
the final netlist, skew and insertion, clock table, hold-buffer and SLVT
share, outline). The views were built. ``make read-views`` and ``make
model-compare`` were not run on them.

