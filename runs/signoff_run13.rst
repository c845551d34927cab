Run 13: clean ``make signoff`` at fa196a6, release 1.0
=====================================================

Run 13 is the clean build of release 1.0. ``make signoff`` ran in a fresh
clone of fa196a6 under ``/var/cache/jaipur_sfg/so13``, with an empty HOME, the
Makefile's 8 threads and 12 for the two detailed routes. Its sign-off step
ran ``signoff run`` and the project's own checks side by side, and
``signoff run signoff/jaipur_sfg.toml --release -j 5`` ran beside that step
on the same database, from the same clone, with its own output folder.
Runs 11 and 12 were started on an ECO stage that was later withdrawn and
were stopped before detailed routing (runs/eco_route.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - Synthesis
     - 19:39
     - 3.2 min
     - 67,477 cells in the sign-off's count, 15,251 registers
   * - Floorplan and grid
     - 19:41
     - 1.7 min
     -
   * - Placement and scan
     - 19:51
     - 10.0 min
     - 8 chains stitched
   * - Clock tree and repair
     - 20:00
     - 9.0 min
     -
   * - Global route and repair
     - 20:21
     - 21.2 min
     - no overflow
   * - Detailed route
     - 21:34
     - 72.4 min
     - 0 markers after 7 passes (19,822, 2,062, 1,106, 15, 1, 1, 0), peak 35.8 GB
   * - Clock trim
     - 21:38
     - 4.3 min
     - on the router's extracted wires
   * - ECO round
     - 22:43
     - 64.7 min
     - 1,147 cells changed, 149 hold buffers, 6 slow nets buffered; 0 markers after 7 passes (19,864, 2,036, 1,144, 43, 2, 2, 0) in 53.1 min, peak 38.3 GB
   * - Fill, final report, GDS
     - 22:52
     - 9.1 min
     -
   * - Views
     - 22:59
     - 7 min
     -
   * - Sign-off and own checks, side by side
     - 23:44
     - 44.6 min
     - SIGNOFF PASS, own checks 6 of 6

The round's own extraction after its route read setup +10.77 ps at SS and
hold +2.87 ps at FF, with no slew, capacitance or fanout miss, as in run
10c.

Run 13 reproduced run 10c exactly. Its synthesized netlist, routed
database, final DEF, netlist and database have run 10c's checksums::

    5806fcec552c0f81ff9520a1bb8d86df  1_2_yosys.v
    b892eee09f1147536893316b233d4f5a  5_2_route_drt.odb
    27b93445cd6f28bef48882508f1099de  6_final.def
    af65d6430ad229add579e646e700518b  6_final.v
    d0d424bf51af5d6dbb69e544f0b642ce  6_final.odb

The two GDS files differ only in the dates that GDS writes into its library
and structure headers. A record-by-record hash of both files with the dates
of those 164 records zeroed gave the same value over all 12,726,802
records. So the DRC draws with ``--seed 11`` and ``--seed 12`` on run 10c's
GDS (runs/signoff_run10.rst) read the same layout as release 1.0's GDS.

Sign-off
--------

``make signoff`` ended with exit status 0. Its ``signoff run`` passed every
check that applies::

    PASS  slack        36 of 36 items passed, 625 s
    PASS  electrical   13 of 13 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 1760 s
    PASS  rtl          6 of 6 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 2664 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jaipur_sfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 13
   * - Setup, SS (both modes)
     - +10.8 ps
   * - Hold, FF (both modes)
     - +2.9 ps
   * - Worst slew (limit 0.32 ns), worst load (limit 23.04 fF)
     - 0.2938 ns at SS, 14.17 fF at FF
   * - Static IR drop, VDD and VSS
     - 1.09% and 1.61%
   * - Power (TT, workload run)
     - 133.2 mW
   * - Coverage, lines and branches
     - 99.49% and 99.47%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
   * - Netlist simulations
     - 24 of 24
   * - DRC
     - 0 markers outside the stock rules on 139 of 693 windows (62,876 stock markers)
   * - Synthesized cells (sign-off count), placed cells, registers
     - 67,477, 76,994, 15,251
   * - Wire length
     - 709 mm

The own checks passed 6 of 6: the 8 chains shift (2,168 to 2,169 flops and
one of 67), no control output is unknown in the four-state simulation, skew
is 68.3 ps at SS and 52.3 ps at FF with insertion delays of 341.1 and 232.8 ps
(limits 80 and 350 ps), the clock table passes (worst SRAM input hold
+2.9 ps at FF, 4 SS offsets outside 30 to 40 ps: bank 0 SRAMs 0 and 1, bank 3
SRAMs 2 and 3), hold buffers are 4.39% of cell area (7,219 ``BUFx2``), SLVT
cells 6.33%, and the outline is 1.600:1 at 54.5% with the plan check passing
8 of 8.

Release bar
-----------

``signoff run signoff/jaipur_sfg.toml --release -j 5`` ran on the same
database beside the sign-off step (22:52 to 23:59, 67 minutes) into its own
folder, and passed. Its ``rtl`` check proved every compare point, also
through its optimised reading of the RTL, and left ``points.txt`` empty::

    PASS  gatesim      24 of 24 items passed, 2948 s
    PASS  rtl          6 of 6 items passed, 3238 s
    PASS  mutants      2 of 2 items passed, 3881 s
    PASS  drc          3 of 3 items passed, 4012 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jaipur_sfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run that passed.

Views
-----

``make read-views`` in the same clone read every hand-off view back as a
top reads it, with no reading left undone (21 s), and ``make
model-compare`` (260 s) ended with "every model figure equals the
netlist's or lies on its safe side". The layout picture in the README
(``runs/layout.png``) is run 13's final database, drawn by ``make picture``.

Not run
-------

No DRC draw beyond the sign-off's own ran on the release GDS, because the
cores were taken by the release run and the release 1.1 ECO's trial. The
draws with ``--seed 11`` and ``--seed 12`` read the same layout on run 10c's
GDS. Which windows the three draws share was not read.
