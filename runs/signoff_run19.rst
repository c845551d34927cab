Run 19: release 2.0 with the scan-enable nets split before the reroute
=====================================================================

Run 19 is ``make signoff`` in a fresh clone at bb89fbe with an empty HOME
and the Makefile's thread counts (8, and 12 for the detailed routes). Its
RTL, bench and flow are run 18's (runs/signoff_run18.rst) with one change
in the ECO round.

Cause and fix
-------------

Run 18 missed the slew limit on 23 scan-enable pins of one net
(``net16192``, a ``BUFx10`` driving 90 ``SE`` pins of the error log's record
flops and two buffers). The net read 251 ps on the first route, below the
ECO round's buffering threshold of 0.294 ns, and 341 ps once the round had
routed every net again. The wire totals hardly moved, so the new route's
tree shape put the far pins behind more resistance. A net with that many
loads can swing by a third with its route, so the first route's slew is no
safe guide for it.

On run 18's trimmed database, 125 scan-enable nets of 24 loads or more read
over 200 ps, and they make up most of the high-fanout nets near the limit.
``scan_en`` is static (a false path from its port, and held by case
analysis in each sign-off mode), so buffering its nets costs no timing. The
ECO round now splits every scan-enable net that has a pin over 65% of the
limit on the first route, twelve loads to a ``BUFx4f`` placed at their
centre, before it buffers the slow pins of other nets (bb89fbe). Tried on
run 18's trimmed database without the reroute, the split took 100 nets,
every scan-enable pin then read under 208 ps on the estimate, and setup
(+15.21 ps at SS) and hold (+10.0 ps at FF) were as before.

Run 19
------

``make signoff`` ran from 15:50 to 19:48 in a clean clone under
``/var/cache/jaipur_sfg/rel23``. The flow is deterministic at these thread
counts, and every stage up to the ECO round repeated run 18: the trimmed
database that the round reads has the same checksum in both runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 67,686 cells with scan, as in run 18
   * - Global route
     - no overflow; 28 setup endpoints repaired (+2.07 ps on the estimate), 433 hold buffers, as in run 18
   * - Detailed route
     - 0 markers after 7 passes (21,495 at pass 0), 55 min, peak 36.5 GB
   * - Clock trim on extracted wires
     - 12 cells swapped
   * - ECO round (17:34 to 18:43)
     - before it: setup -28.35 ps at SS, hold -6.80 ps at FF; 101 scan-enable nets split (5,180 loads behind 481 ``BUFx4f``, ``net16192`` behind eight), 8 other nets buffered for slew, 13 setup buffers, 23 cells resized, 129 hold buffers, 1,202 cells changed; every signal net routed again, 0 markers after 7 passes (57 min, peak 38.7 GB); its own extraction after the route read setup +6.54 ps at SS, hold +2.73 ps at FF and no pin over the slew limit
   * - Sign-off step, beside the own checks
     - SIGNOFF FAIL on the open-item list alone (see below)
   * - Own checks
     - 6 of 6 passed

The sign-off step read ``signoff/pending`` as it stood at bb89fbe, with
run 18's slew row still in it. Every slew item passed, so the sign-off
failed that row::

    FAIL  electrical   13 of 14 items passed, 847 s
            fail pending/slew/*/*: nothing fails under the pending row jaipur_sfg:electrical:slew/*/*: remove the row
    SIGNOFF FAIL jaipur_sfg (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 3da26a0 empties the list and changes nothing else. The clone was
fast-forwarded to it once the ECO round's extraction had shown no slew miss,
and the release run and a second run of the sign-off step
(``make signoff-run``) read the same database there:

- ``signoff run signoff/jaipur_sfg.toml --release -j 6 --out
  build/signoff/jaipur_sfg_release`` at 3da26a0, 19:18 to 20:19, beside the
  end of the sign-off step::

      PASS  electrical   13 of 13 items passed, 893 s
      PASS  slack        36 of 36 items passed, 898 s
      PASS  gatesim      24 of 24 items passed, 2787 s
      PASS  rtl          6 of 6 items passed, 3128 s
      PASS  drc          3 of 3 items passed, 3646 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS jaipur_sfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``make signoff-run`` (``signoff run signoff/jaipur_sfg.toml -j 8 --out
  build/signoff/jaipur_sfg``) at 3da26a0, 20:01 to 20:46::

      PASS  electrical   13 of 13 items passed, 675 s
      PASS  slack        36 of 36 items passed, 684 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS jaipur_sfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the sign-off step at bb89fbe:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 18
   * - Setup, SS, both modes
     - +6.5 ps
     - +8.6 ps
   * - Hold, FF, both modes
     - +2.7 ps
     - +3.3 ps
   * - Worst slew (limit 0.32 ns)
     - 0.294 ns at SS (``place14299/A``); worst scan-enable pin under it
     - 0.341 ns at SS on 23 scan-enable pins of one net
   * - Worst load capacitance (limit 23.04 fF)
     - 19.1 fF at FF
     - within the limit
   * - Static IR drop, worst rail
     - 1.62% (11.37 mV)
     - 1.62%
   * - Power at TT, workload run
     - 133.9 mW (112.0 mW in the SRAMs)
     - 133.9 mW
   * - Synthesized cells, placed cells, cell area
     - 67,686, 76,845, 12,159 um2
     - 67,686, 76,364, 12,102.5 um2
   * - Wire length
     - 763,970 um
     - 759,484 um
   * - Skew and insertion delay, SS (own check)
     - 66.2 and 316.0 ps
     - 66.6 and 316.0 ps
   * - Skew and insertion delay, FF (own check)
     - 50.0 and 204.5 ps
     - 50.0 and 204.5 ps
   * - Clock table, worst SRAM input hold at FF
     - +3.4 ps, met
     - +3.3 ps, met
   * - Hold buffers, SLVT cells
     - 3.52% of cell area, 5.87% of cells
     - 3.53%, 5.91%

Setup lost 2.1 ps against run 18 in the reroute (+15.21 ps repaired, +6.54
ps routed). The split added 481 cells and 0.5% of cell area. DRC, LVS,
routing, IR, equivalence to the RTL (``equiv``, ``rtl``), crossings,
clocks, constraints, netlist simulation (24 of 24), coverage, mutants and
the bench with its figures passed, and ``record`` held run 19's figures to
run 17's within their tolerances (20 of 20).

The own checks on the final database passed 6 of 6: scan shift through all
8 chains (2,176 to 2,177 flops, and 67), four-state simulation of the final
netlist (3,676 cycles, 0 unknown), skew and insertion, clock table,
hold-buffer and SLVT share, and outline (1.600:1, 54.8%).

``make read-views`` read every view of run 19 with 0 readings that could
not be made, and ``make model-compare`` ended "every model figure equals
the netlist's or lies on its safe side" (3 min 22 s for both).

The worst slew is now 0.294 ns on a functional net, 8% inside the limit,
and was 287 ps on the ECO round's estimate. The scan-enable split does not
cover functional nets with many loads, so a later layout whose reroute moves
one of them as far as run 18's moved ``net16192`` could miss again.
