Run 14: clean ``make eco-signoff`` at b7f5188, release 1.1
=========================================================

Run 14 is the clean build of release 1.1. ``make eco-signoff`` ran in a
fresh clone of b7f5188 under ``/var/cache/jaipur_sfg/rel11``, with the
Makefile's thread counts (8, 4 for the patched synthesis and the layout
stage, 12 for the detailed routes). It rebuilt release 1.0 beside the
patched copy's synthesis, ran the ECO's stages on that database, and then
ran the ECO's sign-off beside the views and the own checks.
``signoff run signoff/jaipur_sfg_eco.toml --release -j 6`` ran from the same
clone, into its own folder, beside the sign-off step.

A first start at 0429593 was stopped after three minutes, in synthesis:
``runs/signoff.csv`` had no row for ``jaipur_sfg_eco``, and a trial of the
``record`` check showed that it then fails
("runs/signoff.csv has no row for jaipur_sfg_eco: run once with --record,
and commit it"). From b7f5188 the ECO configuration's first sign-off writes
its figures, and later runs are held to them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - Release 1.0's flow, synthesis to GDS
     - 23:06
     - 3 h 8 min
     - same final database and DEF as run 13 (checksums below); detailed route 0 markers after 7 passes (63.6 min, peak 36.8 GB)
   * - Patched synthesis, beside it
     - 20:00
     - 2.8 min
     -
   * - Netlist compare and layout stage
     - 23:38
     - 32 min
     - 3,129 cells added, 2,284 removed, 122 kept cells resized in place, none moved; rounds at +27.8, +37.5 and +50.3 ps of setup, +7.2 ps of hold on the merged estimate
   * - Netlist check, beside the route
     - 23:41
     - 2 min
     - 20,246 of 20,246 endpoints of the patched netlist proven equal to the patched synthesis
   * - Full route of every signal net
     - 00:51
     - 72 min
     - 0 markers after 7 passes (22,897, 2,826, 1,985, 54, 5, 5, 0), peak 36.2 GB
   * - Extraction and repair on its wires
     - 00:58
     - 6.4 min
     - no slew or capacitance miss, setup +12.97 ps (SS), hold -0.36 ps (FF); 4 buffers on nets near the slew limit and 5 hold buffers added, 27 nets to route again
   * - Second full route
     - 02:12
     - 74 min
     - 0 markers after 8 passes (23,232, 2,919, 1,928, 57, 9, 5, 5, 0), peak 36.0 GB
   * - Fill, final report, GDS
     - 02:21
     - 9.6 min
     -
   * - Sign-off, beside views and own checks
     -
     -
     -

The layout stage wrote the same database, byte for byte, as the scratch
trial at d264c63 on run 10c's final database (runs/eco_1_1_route.rst,
section Third trial)::

    d5e7ecdab44b45aa8d7f7a13571d2fa2  5_5_eco_1_1.odb

Release 1.0 rebuilt
-------------------

The release 1.0 part of the run gave run 13's files::

    5806fcec552c0f81ff9520a1bb8d86df  1_2_yosys.v
    b892eee09f1147536893316b233d4f5a  5_2_route_drt.odb
    27b93445cd6f28bef48882508f1099de  6_final.def
    d0d424bf51af5d6dbb69e544f0b642ce  6_final.odb

Repair on the first route's wires
---------------------------------

The first full route's extraction read setup 13 ps to spare at SS, where
the third trial (40 ps margin in the layout stage) had missed by 11.4 ps.
It read hold 0.36 ps short at FF on 5 endpoints, and no pin over a slew or
capacitance limit::

    [INFO FLW-1175] ECO 1.1 on extracted wires: 0 slew or capacitance misses, worst setup slack 12.97 ps, worst hold slack -0.36 ps.
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-1177] ECO 1.1 repair on extracted wires: 9 cells added, 0 resized; 27 nets to route again, 9 of them for wires over changed cells.

Four of the nine cells are buffers on nets over 95% of the slew limit.
Since nets changed, the stage routed every signal net a second time.

Own checks
----------

``make eco-views`` and the own checks on the final database ran beside the
sign-off and passed 6 of 6:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
   * - Scan shift, final netlist
     - 8 chains (2,170 to 2,172 flops, and one of 67) shift and compare
   * - Four-state simulation, final netlist
     - 3,672 cycles, no control output unknown after reset
   * - Skew and insertion delay (limits 80 and 350 ps)
     - 78.0 and 343.6 ps at SS, 62.1 and 237.9 ps at FF
   * - Clock table
     - met; worst SRAM input hold +7.2 ps at FF, input setup 383.0 ps at SS
   * - Hold buffers, SLVT share
     - 4.48% of cell area (7,418 ``BUFx2``), 6.71% of cells
   * - Outline and plan
     - 1.600:1 at 54.7%; plan check 8 of 8

The skew at SS, 78.0 ps, is 2 ps inside the limit (run 13: 68.3 ps).

Sign-off
--------

``signoff run signoff/jaipur_sfg_eco.toml -j 8 --record`` (the ECO
configuration's first run, so it writes its figures) ran beside the views
and the own checks from 02:21, and the release run started beside it a
minute later. Both failed ``electrical`` on one kept net at FF::

    FAIL  electrical   11 of 13 items passed, 534 s
            fail slew/func/FF: 15 pins over; worst _073747_/A1 0.3284 ns (at most 0.32), _078168_/A1 0.3283 ns (at most 0.32)
            fail slew/shift/FF: 15 pins over; worst _073747_/A1 0.3284 ns (at most 0.32), _078168_/A1 0.3283 ns (at most 0.32)

All 15 pins are loads of ``net14399``, which the ``BUFx10`` cell
``place14400`` drives to 61 pins of bank 1's tag compare. At SS the worst
of them reads 0.3099 ns. Release 1.0's netlist has the same driver and the
same 61 loads, on the same cells, and its worst slew was 0.294 ns, so the
miss comes from the wires that the full routes gave the net. The repair
on the first route's extraction found no pin over 95% of the limit (0.304
ns), so that reading of slew differs from the sign-off's, at FF at least.
This is the third sign-off attempt to miss the slew limit (first trial at
dc9b291: 632 pins on the patch's new loads; third trial at 0671d15: two
clock gate enables at SS; run 14: this net), and the miss is listed in
``signoff/pending``.

The sign-off ended at 03:12 (51 minutes) with 28 checks passed::

    PASS  slack        36 of 36 items passed, 630 s
    FAIL  electrical   11 of 13 items passed, 613 s
    PASS  drc          3 of 3 items passed, 3063 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jaipur_sfg_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

``make eco-signoff`` then stopped with exit status 2, 7 hours 15 minutes
after its start. The 15 pins read 0.3099 ns at SS and 0.3121 ns at TT.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 14
   * - Setup, SS (both modes)
     - +7.9 ps (``walker.walk_set[2]`` to a clock gate enable of bank 1)
   * - Hold, FF (both modes)
     - +3.3 ps
   * - Worst load (limit 23.04 fF)
     - 13.8 fF
   * - Static IR drop, VDD and VSS
     - 1.09% and 1.61%
   * - Cells added, removed, resized, moved (goals 3,300, 2,290, 200, 0)
     - 3,138, 2,284, 122, 0
   * - Nets rerouted (goal 81,000)
     - 38,651
   * - Coverage, lines and branches; mutants
     - 99.50% and 99.47%; 30 of 30, 20 of 20
   * - Synthesized cells, placed cells, cell area
     - 67,031, 77,848, 12,081 um2

Its 18 figures are committed in ``runs/signoff.csv``.

Release bar
-----------

``signoff run signoff/jaipur_sfg_eco.toml --release -j 6`` ran on the same
database from 02:22 to 03:23 (60 minutes) into its own folder. It judged
``record`` against the figures that the sign-off had written by then, and
failed on the same slew miss::

    PASS  rtl          6 of 6 items passed, 3277 s
    PASS  mutants      2 of 2 items passed, 3520 s
    PASS  drc          3 of 3 items passed, 3580 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL jaipur_sfg_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Views
-----

After the sign-off, ``make eco-read-views`` in the same clone read every
view back with no reading left undone (20 s), and ``make
eco-model-compare`` (162 s) ended with "every model figure equals the
netlist's or lies on its safe side".

Not run
-------

No repair of the slow net on the routed database was written or run. No
run after this one has judged ``signoff/pending``'s row for it, so whether
its key matches the two failing items was not seen.
