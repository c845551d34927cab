Run 18: release 2.0 with the ECO round's wider setup margin
===========================================================

Run 18 is ``make signoff`` in a fresh clone at 64c175f with an empty HOME
and the Makefile's thread counts (8, and 12 for the detailed routes). It
builds the same RTL as run 17 with two changes from run 17's three misses
(runs/signoff_run17.rst), one in the ECO round and one in the testbench.

Causes and fixes
----------------

Setup. The ECO round repairs setup on the wires of the first detailed route
and then routes every net again. In run 17 the repair left the tracker's
lookup paths (``tracker.probe_line`` to ``tracker.lookup_tee``) at +6.7 ps
on those wires, and the new route took 7.6 ps from them, so the sign-off
read -0.91 ps. The round now repairs to a 15 ps margin (f5485d2). Run on
run 17's trimmed database without the reroute, the repair read +17.0 ps at
SS, with 24 endpoints repaired, 13 buffers, 23 cells resized and 129 hold
buffers.

Slew. The round puts a ``BUFx4f`` in front of every slow pin of a net. In
run 17 one buffer, placed beside the driver, took all 18 scan-enable pins of
the error log's record flops, and once routed its net reached 0.331 ns. The
round now groups the slow loads of a net by x, at most six to a buffer, and
places each buffer at the centre of its group (f5485d2). On run 17's
trimmed database the scan-enable net got three buffers.

Netlist simulation. The review run failed on run 17's final netlist from
two of four random starts, in ``case4_flush_bounded_under_one_bank_flood``.
The bench drove ``scan_in`` from ``$urandom`` in every cycle. Verilator
drops that assignment where nothing reads ``scan_in`` (the RTL and the
synthesized netlist), but keeps it in the final netlist, where the scan
chains read it, so every later draw of the shared random stream moved and
the final netlist got different traffic. Under that traffic an allocation
of TEE 1 took a TEE 9 line of bank 2 as its victim, and the case expected a
hit on it. The bench's reference model expected the allocation that came,
so the netlist was right. ``scan_in`` now comes from an 8-bit LFSR of its
own, and case 4 allocates again the TEE 9 lines that are gone before its
flood (64c175f). On run 17's netlists the new bench passed every netlist
simulation (``signoff run --only gatesim``, 24 of 24 items), and the review
log of the final netlist matched the RTL's line for line.

Run 18
------

``make signoff`` ran from 03:48 to 08:32 in a fresh clone under
``/var/cache/jaipur_sfg/rel22``. Before its sign-off step began, the clone
was fast-forwarded to 4c2865d, whose commits change only the README and
``signoff/pending``. The flow reads neither, so the layout is that of
64c175f, and the sign-off read the open items of 4c2865d.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 67,686 cells with scan (2.5 min), as in run 17
   * - Global route
     - no overflow; setup 28 endpoints repaired, 433 hold buffers; 261.7 um of total displacement after the slew repair, as in run 17 (19.6 min)
   * - Detailed route
     - 0 markers after 7 passes (21,495 at pass 0, as in run 17), 73 min, peak 37.4 GB
   * - Clock trim on extracted wires
     - 12 cells swapped
   * - ECO round
     - before it: setup -28.35 ps at SS, hold -6.80 ps at FF; 8 nets buffered for slew (net ``net13962`` with 18 of 24 loads behind three ``BUFx4f``), 13 setup buffers, 23 cells resized, 129 hold buffers, then every signal net routed again, 0 markers after 7 passes (88 min, peak 39.4 GB); its own extraction after the route read setup +8.62 ps at SS, hold +3.26 ps at FF, and 23 pins over the slew limit
   * - Sign-off, beside the own checks
     - SIGNOFF OPEN, 28 checks passed, ``electrical`` open under its pending row (60 min)
   * - Own checks
     - 6 of 6 passed

The sign-off's lines::

    PASS  slack        36 of 36 items passed, 1160 s
    PASS  gatesim      24 of 24 items passed, 2428 s
    PASS  record       20 of 20 items passed, 0 s
            fail slew/func/SS: 23 pins over; worst error_log.gen_records[2].record[41]$_DFF_P_/SE 0.3408 ns (at most 0.32), error_log.gen_records[3].record[43]$_DFF_P_/SE 0.3406 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 19 pins over; worst error_log.gen_records[2].record[41]$_DFF_P_/SE 0.338 ns (at most 0.32), ...
    SIGNOFF OPEN jaipur_sfg (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release run, ``signoff run signoff/jaipur_sfg.toml --release -j 6
--out build/signoff/jaipur_sfg_release`` on the same database at 4c2865d,
ran beside the sign-off step from 07:33 to 08:47. A release run takes no
open item, so it ended::

    FAIL  electrical   7 of 13 items passed, 1153 s
    PASS  slack        36 of 36 items passed, 1166 s
    PASS  gatesim      24 of 24 items passed, 3202 s
    PASS  rtl          6 of 6 items passed, 3724 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL jaipur_sfg (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with the same slew figures at each corner and mode.

Setup and the netlist simulations are repaired. Setup is met by 8.6 ps at
SS, so the reroute took 6.6 ps from the repair's +15.2 ps estimate. The
review run passed on every netlist from every start.

The slew miss is not the one that f5485d2 set out to repair. Run 17's
record put its 0.331 ns on the 18 loads that one ``BUFx4f`` took, but the
pins that miss, in run 17 and again here, are loads of another net:
``net16192``, driven by ``place16193`` (a ``BUFx10`` that the placement's
repair inserted), with 90 scan-enable pins of the error log's record flops
and two buffers. Both extractions of run 18 were read in sessions of their
own, on the trimmed database with the first route's parasitics and on the
final database with the ECO route's, under the flow SDC:

.. list-table::
   :header-rows: 1

   * - ``net16192``
     - First route
     - ECO route
   * - Wire capacitance, total resistance
     - 11.5 fF, 6.08 kohm
     - 12.0 fF, 6.11 kohm
   * - Slew at the driver's input and output
     - 218.7 ps, 158.3 ps
     - 209.6 ps, 151.9 ps
   * - Worst slew at a load (``gen_records[2].record[41]/SE``)
     - 250.6 ps
     - 340.8 ps

The totals hardly moved, but the new route's tree puts the far loads (15
to 17 um west of the driver) behind more of the resistance. On the first
route the net stayed below the round's buffering threshold (0.294 ns), so
the round never buffered it. A net of 92 loads over 18 um can swing by
90 ps with the shape of its route, so a repair has to split such nets before
the reroute rather than wait for the first route's slew to reach the
threshold. The sign-off notes that neither the Liberty nor the SDC limits
fanout. This is the second attempt at the slew limit on release 2.0's
layout, and it stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 17
   * - Setup, SS, both modes
     - +8.6 ps
     - -0.9 ps (3 endpoints)
   * - Hold, FF, both modes
     - +3.3 ps
     - +3.1 ps
   * - Worst slew (limit 0.32 ns)
     - 0.341 ns at SS on 23 scan-enable pins of one net
     - 0.331 ns at SS on 18 pins of the same net
   * - Netlist simulation from random starts
     - 24 of 24
     - 23 of 24
   * - Static IR drop, worst rail
     - 1.62%
     - 1.62%
   * - Power at TT, workload run
     - 133.9 mW
     - 133.9 mW
   * - Synthesized cells, placed cells, cell area
     - 67,686, 76,364, 12,102.5 um2
     - 67,686, 76,355, 12,101.5 um2
   * - Skew and insertion delay, SS (own check)
     - 66.6 and 316.0 ps
     - 66.6 and 315.9 ps
   * - Skew and insertion delay, FF (own check)
     - 50.0 and 204.5 ps
     - 50.2 and 204.4 ps
   * - Clock table, worst SRAM input hold at FF
     - +3.3 ps, met
     - +3.1 ps, met
   * - Hold buffers, SLVT cells
     - 3.53% of cell area, 5.91% of cells
     - 3.53%, 5.89%

DRC, LVS, routing, IR, equivalence to the RTL (``equiv``, ``rtl``),
crossings, clocks, constraints, coverage (99.52% of lines, 99.50% of
branches), mutants (30 of 30 and 20 of 20) and the bench with its figures
(1.0 requests per cycle spread, 7-cycle latency, 1.0 per cycle at 30%
allocating with no ``RETRY``) passed. ``record`` held run 18's figures to
the ones that run 17 wrote, within their tolerances.

The own checks on the final database passed 6 of 6 (scan shift through all
8 chains of 2,176 to 2,177 flops and one of 67, four-state simulation of
the final netlist, skew and insertion, clock table, hold-buffer and SLVT
share, outline).

The views of run 18 were read back after the own checks, in the clone:
``make read-views`` read every view with no reading left undone (0 readings
that could not be made, 23 s), and ``make model-compare`` ended "every model
figure equals the netlist's or lies on its safe side" (3 min 57 s).
