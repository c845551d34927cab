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
