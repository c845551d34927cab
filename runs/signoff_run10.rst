Run 10: clean ``make signoff`` of the changed RTL, stopped in the ECO round
=========================================================================

Run 10 is the first layout of the RTL in which the park queue, the replay
register and the wait slot keep only the low two opcode bits
(runs/rtl_equivalence.rst). ``make signoff`` ran in a clean clone at e695cf6
under ``/var/cache/jaipur_sfg/so10``, with the Makefile's 8 threads and 12
for the detailed routes. It stopped in the ECO round, so it gave no final
database and no sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - Synthesis
     - 08:10
     - 3.7 min
     - 67,493 cells in Yosys' count (run 9: 67,033), 15,251 flip-flops (run 9: 15,277)
   * - Floorplan and grid
     - 08:12
     - 2.4 min
     -
   * - Placement
     - 08:24
     - 11.6 min
     -
   * - Clock tree and repair
     - 08:35
     - 11.3 min
     - setup -3.6 ps, hold +8.3 ps in the flow's estimate (run 9: +0.8 and +9.9)
   * - Global route and repair
     - 08:58
     - 22.3 min
     - no overflow, setup +0.6 ps after repair, 706 hold buffers (run 9: 532)
   * - Detailed route
     - 10:10
     - 72.8 min
     - 0 markers after 7 passes (pass 0: 19,822), 36.9 GB
   * - Clock trim
     - 10:11
     - 1 min
     - 18 SRAM taps and 236 leaf drivers changed, 246 cells swapped (run 9: 16, 0 and 13)
   * - ECO round
     - 10:20
     - stopped
     - ``GRT-0116`` at its incremental global route

The ECO round judged the routed database on its own extraction, as in run 9:
setup at SS -26.3 ps and hold at FF -16.7 ps before its repairs (run 9:
-32.8 ps and a hold miss of the same kind). It inserted 2 setup buffers and
149 hold buffers, changed 1,133 cells in all, and then stopped::

    [INFO RSZ-0032] Inserted 149 hold buffers.
    [INFO FLW-0940] ECO changed 1133 cells and 2222 nets; 7141 cells lie beside them.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 144 GRT-0116

Cause and mend
--------------

The round's global route is incremental: it keeps the guides of the first
global route and routes the nets whose pins changed. Here it ended with
overflow, which the stage treats as an error. Run 9's round changed 660
cells and met none. Run 10's clock trim had already swapped 236 leaf drivers
for larger or faster ones, where run 9's swapped none, so more cells were
moved and resized around the clock leaves before the round began. The
incremental route prints no overflow table and wrote no congestion report,
so the place of the overflow was not read.

The round's guides only seed its detailed route, which then routes every
signal net again and reports its own markers. The mend lets the incremental
route finish with its overflow (``-allow_congestion``), and the detailed
route decides. It was tried on a copy of run 10's database after its
detailed route (run 10b below).

Run 10b: the mended ECO round on run 10's routed database
---------------------------------------------------------

A copy of run 10's build folder, after its detailed route, was taken to
``/var/cache/jaipur_sfg/so10b``, and ``make eco final views`` ran there in a
worktree at d4c31f9 with the mend above (as 608e153 lands it, but with a
``-congestion_report_file`` option that wrote nothing). The clock trim and
the round repeated run 10's figures up to the global route, which then
warned instead of stopping::

    [INFO FLW-0940] ECO changed 1133 cells and 2222 nets; 7141 cells lie beside them.
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO FLW-0942] Destroyed the wires of 76416 nets.

The detailed route cleared its markers as in run 9's round: 20,086 after
the first pass, then 1,994, 1,105, 22, 2, 2 and 0. The round took 73 minutes
(10:33 to 11:46). Its own extraction of the new wires then read:

.. list-table::
   :header-rows: 1

   * - Figure (round's own extraction)
     - Run 9, after
     - Run 10b, before
     - Run 10b, after
   * - Setup, ``core_clk`` at SS
     - +14.4 ps
     - -26.3 ps
     - +11.0 ps
   * - Hold, ``core_clk`` at FF
     - +5.6 ps
     - -16.7 ps
     - -11.9 ps (``g_bank[0].bank.lfsr[12]`` scan input, the only endpoint)
   * - Slew over the 320 ps limit
     - none
     - 5 pins, up to 329.9 ps
     - 8 pins (``C2`` inputs), up to 323.2 ps

The hold miss and the slew misses appeared with the new wires. The round
repairs hold with a 10 ps margin and buffers pins within 3% of the slew
limit on the extraction of the old wires, and rerouting every net moved
these few past both margins. They are what a last, small ECO on the routed
database has to fix.

Sign-off of run 10b
-------------------

``signoff run signoff/jaipur_sfg.toml -j 8`` on run 10b's final database, in
the same worktree, ended SIGNOFF FAIL on three checks::

    FAIL  electrical   11 of 13 items passed, 482 s
            fail slew/func/FF: 8 pins over; worst _105715_/C2 0.3232 ns (at most 0.32), _099853_/C2 0.3231 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 490 s
            fail hold/shift/FF: -0.007562 ns (at least 0), scan_in[0] to g_bank[0].bank.lfsr[12]$_SDFF_PN0_/SI; 1 of 34016 endpoints miss, by 0.007562 ns in all
    PASS  rtl          6 of 6 items passed, 1904 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 3232, recorded as 3228 (within 0.02)
    SIGNOFF FAIL jaipur_sfg (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The slew and hold misses are the ones that the ECO round's own extraction
showed. The hold miss is on the path from ``scan_in[0]`` through the round's
port buffer to the first flop of chain 0, in scan shift, and it is -0.5 ps at
TT as well. The record's figures are run 8's, and the layout of the changed
RTL covers 4 endpoints more with its exceptions (3,232 against 3,228). That
figure moves with the layout, and the record is renewed with ``--record``
on the database that is signed off. Every other check passed, among them
``equiv``, ``gatesim`` (24 of 24), ``mutants`` (30 of 30 and 20 of 20),
``drc`` (0 markers outside the stock rules on 139 of 693 windows), ``lvs``
and ``ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10b
   * - Setup slack, both modes, worst corner (SS)
     - +14.4 ps
     - +11.0 ps
   * - Hold slack, func mode, worst corner (FF)
     - +5.6 ps
     - +2.2 ps
   * - Hold slack, shift mode, worst corner (FF)
     - +5.6 ps
     - -7.6 ps (one endpoint)
   * - Slew at FF, worst pin (limit 0.32 ns)
     - 0.297 ns
     - 0.3232 ns (8 pins over)
   * - Static IR drop, worst rail
     - 1.62%
     - 1.61%
   * - Power (TT, workload run)
     - 134.0 mW
     - 133.2 mW
   * - Synthesized cells (sign-off count), placed cells
     - 67,017, 77,188
     - 67,477, 76,980
   * - Registers
     - 15,277
     - 15,251
   * - Wire length
     - 708 mm
     - 709 mm

The project's own checks (``make own-checks``) passed 6 of 6 on run 10b's
database: all 8 scan chains shift (2,168 to 2,169 flops and one of 67), the
four-state simulation shows no unknown control output, skew is 70.6 ps at SS
and 52.8 ps at FF with insertion delays of 342.5 and 232.8 ps (limits 80 and
350 ps), the clock table passes (worst SRAM input hold +2.2 ps at FF), hold
buffers are 4.38% of cell area, SLVT cells 6.33%, and the outline is
1.600:1 at 54.5%. ``make read-views`` read every view with no reading left
undone, and ``make model-compare`` found every model figure equal to the
netlist's or on its safe side (runs/model_views.rst).

What remains
------------

Run 10b is not a clean build: it resumed from a copy of run 10's routed
database. A clean ``make signoff`` of the current commit will meet the same
ECO round, and unless its reroute lands differently it will leave misses of
the same kind. The flow lacks a last, small ECO on the routed database that
repairs such misses on the new wires and routes only the nets it changes.
That, a clean ``make signoff``, ``--record`` on its database and
``signoff run --release`` are the next steps. ``signoff run --release`` on
run 10b's database (``-j 4``, beside the sign-off run, 12:01 to 13:12) ended
as the sign-off run did, with ``rtl`` passing::

    SIGNOFF FAIL jaipur_sfg (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Further DRC draws were not run on run 10b's GDS, because the sign-off and
release runs needed the cores.

Run 10c: the ECO round with wider margins
-----------------------------------------

A last repair stage after the round, which routed only the nets it changed,
was tried on run 10b's database and withdrawn, because the router left
violations in kept wires that it could not clear (runs/eco_route.rst). The
round itself now buffers every pin within 8% of the slew limit (3% before),
and repairs the scan inputs' new paths for hold as if their earliest arrival
came 25 ps sooner (6999b06). Run 10c ran ``make eco final views`` at 6999b06
on another copy of run 10's routed database (``/var/cache/jaipur_sfg/pv``),
and then ``make signoff``'s last step (``signoff-run`` and ``own-checks``
side by side) and ``signoff run --release -j 5`` beside it, at aa0d818.
Run 10c is not a clean build either.

The round buffered 6 slow nets, among them the 47-load net whose 8 pins
missed in run 10b (14 of its loads behind a ``BUFx4f``), and found 1,043 hold
endpoints below its margin (1,035 in run 10b). It changed 1,147 cells, and
its detailed route reached 0 markers after 7 passes (19,864, 2,036, 1,144,
43, 2, 2, 0) in 53.5 minutes. The round took 74 minutes. Its own extraction
afterwards::

    ECO after, corner slow: setup   core_clk  10.77
    ECO after, corner fast: hold    core_clk   2.87
    ECO after: electrical           (no slew, capacitance or fanout miss)

The sign-off run ended in 59 minutes with every check passing, the record
included (renewed from run 10b's ``exceptions`` check, 3,232 excepted
endpoints)::

    PASS  slack        36 of 36 items passed, 1115 s
    PASS  electrical   13 of 13 items passed, 1098 s
    PASS  rtl          6 of 6 items passed, 3303 s
    PASS  drc          3 of 3 items passed, 3522 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jaipur_sfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 10b
     - Run 10c
   * - Setup, SS (both modes)
     - +11.0 ps
     - +10.8 ps
   * - Hold, FF
     - -7.6 ps (shift, one endpoint), +2.2 ps (func)
     - +2.9 ps (func and shift)
   * - Slew pins over 0.32 ns
     - 8 (up to 0.3232 ns)
     - none
   * - Excepted endpoints against the record
     - 3,232 against 3,228
     - 3,232 against 3,232
   * - Static IR drop
     - 1.61%
     - 1.61%
   * - Power
     - 133.2 mW
     - 133.2 mW
   * - Placed cells
     - 76,980
     - 76,994
   * - Verdict
     - SIGNOFF FAIL (slack, electrical, record)
     - SIGNOFF PASS

``signoff run --release -j 5`` on the same database, beside the sign-off
run (17:17 to 18:40), passed as well, its ``rtl`` check through the optimised
reading of the RTL too::

    PASS  rtl          6 of 6 items passed, 4228 s
    PASS  drc          3 of 3 items passed, 4933 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jaipur_sfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed 6 of 6: the 8 chains shift, no control output is
unknown in the four-state simulation, skew is 68.3 ps at SS and 52.3 ps at
FF with insertion delays of 341.1 and 232.8 ps, the clock table passes
(worst SRAM input hold +2.9 ps at FF, 4 SS offsets outside 30 to 40 ps),
hold buffers are 4.39% of cell area, SLVT cells 6.33%, and the outline is
1.600:1 at 54.5%.

``make read-views`` read run 10c's views back with no reading left undone
(21 s), and ``make model-compare`` ended with "every model figure equals the
netlist's or lies on its safe side". A further DRC draw on run 10c's GDS
(``signoff run --only drc --seed 11 -j 6``, 139 other windows, 1,735 s)
passed with no marker outside the stock rules::

    PASS  drc          3 of 3 items passed, 1735 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
            note: 62455 markers lie in 14 rules that stock blocks break too, and are not judged

A draw with ``--seed 12`` (``-j 9``, 1,413 s) passed in the same way, with
64,252 stock markers and none outside the stock rules. Which windows the
draws share was not read, so the part of the die that they cover together
is not known.

Run 10c's synthesized netlist, routed database and final DEF and netlist
have these checksums, against which a clean run of the same flow can be
held::

    5806fcec552c0f81ff9520a1bb8d86df  1_2_yosys.v
    b892eee09f1147536893316b233d4f5a  5_2_route_drt.odb
    27b93445cd6f28bef48882508f1099de  6_final.def
    af65d6430ad229add579e646e700518b  6_final.v
