First whole sign-off run (run 6)
================================

Run 6 is the first layout of Jaipur-SFG that reached GDS. It carries the
frozen RTL (81084cd), the clock tree to leaf drivers (``runs/clock_tree.rst``)
and a placement density of 0.50. Detailed routing converged, and
``signoff run signoff/jaipur_sfg.toml`` then ran whole on its final database,
with the project's own checks beside it.

How it was made
---------------

The stages ran one by one on this machine, not as one ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Threads
     - Result
   * - Synthesis and floorplan
     - those of run freeze-5 (same RTL, same scripts)
     - 8
     - 67,033 cells
   * - Placement
     - e75769a
     - 8
     - setup -19.0 ps at global placement
   * - Clock tree and its repair
     - c78c598
     - 8
     - setup +4.2 ps, hold +2.2 ps, 10,585 hold buffers
   * - Global routing and its repair
     - c78c598
     - 8
     - no overflow, setup +0.011 ps, hold met with its 10 ps margin, 1,342 more hold buffers
   * - Detailed routing
     - 1de84ed (``make route`` runs it on 12 threads)
     - 12
     - 0 markers after 6 passes, 74 min, 35 GB
   * - ECO round
     - 3d29adf
     - 12
     - stopped, see below
   * - Fill, final report, GDS
     - e524490
     - 8
     - flow IR estimate 1.89%
   * - Views, ``make signoff-run``, ``make own-checks``
     - e524490
     - 8
     - below

Detailed routing went much faster than in the earlier attempts::

    pass 0   20,829 markers   25.7 min
    pass 1    2,040
    pass 2    1,006
    pass 3       31
    then 4, 4 and 0

The ECO round (``make eco``) repaired four setup and 98 hold endpoints with
95 hold buffers in the flow's estimate, then its detailed route stopped::

    [ERROR DRT-1231] Pin g_bank\[2\].bank.sram_wdata\[91\]$_SDFF_PN0_/SE does not have access point

The pin's net (``scan_en``) was not touched by the ECO; a new hold buffer
took the last access point beside it. The round was left out of run 6, whose
final stages start from the router's database. The fix for the next round is
to destroy the wires of every net on a cell next to a new or resized one as
well, so the router can move them.

The final report warned about 1,000 SPEF nodes such as
``clock_leaf_184:116``. The clock library named each leaf and delay buffer's
output net after the buffer itself, so the node of net ``clock_leaf_184``
read as pin ``116`` of instance ``clock_leaf_184``. The library now names
those nets ``clock_leaf_net_N`` and ``clock_delay_net_N`` (commit e524490),
and the routed database of run 6 got the same 3,301 renames by a one-off
script before fill, so its final files match what the library now builds.

The sign-off run
----------------

``make signoff-run`` on commit e524490 with the final database of run 6. Two
configuration entries were missing from the whole run: the ring interface's
clock crossings and scan as inserted after synthesis. Both were added
(0f54558), and ``signoff run --only crossings,equiv`` then passed both. The
table gives the whole run, with those two from the second run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, exceptions, constrained, sdc
     - pass
   * - size, structure, placement, macros, grid, routing, antenna, parasitics, corners, power, lvs
     - pass (each failed only on a stale pending row, since removed)
   * - crossings, equiv
     - pass with the new entries
   * - slack
     - setup met in both modes at SS, TT and FF; hold in ``func`` at FF -5.5 ps at 15 of 33,908 endpoints (``g_bank[2].bank.stage_tag[28]`` to ``lookup_line[36]``); hold in ``shift`` -63.2 ps at SS from the ``scan_in`` ports into the first flop of each chain
   * - electrical
     - 17 data pins at 0.391 ns against 0.32 at SS; the 8 ``scan_in`` ports meet their first flop with no buffer
   * - clocks
     - clock-pin slew at TT 68.3 ps against 60 at 313 of 15,277 pins, all behind split gates
   * - ir
     - VDD within 3%; VSS 3.0026% (21 mV at ``clkbuf_leaf_22_core_clk``)
   * - rtl
     - ran before the scan entry, so the scan flops differed from the RTL; with the entry, ``signoff run --only rtl`` passed (26 of 48,953 compare points rest on 20,000 random cycles rather than a proof, ``wait_op`` bits of the banks among them)
   * - mutants
     - pass (survivor 22, ``write_waited``, as reasoned in runs/function_checks.rst)
   * - gatesim
     - 24 of 24 items open: every netlist run whose random start state has ``rsp_valid`` high reports a response at cycle 2, before the synchronous reset (two synchronizer stages late) has cleared it; runs from the seed-1 start pass. The interface must say what ``rsp_valid`` and ``cmd_valid`` show in the first cycles of a reset, and the bench monitor wait for that
   * - goals
     - pass (spread 1.000, 30% allocating 1.000, latency 7)
   * - drc
     - 442 markers of M6.W.2 (M6 taller than 640 nm) on the grid's 5.4 um pitch at M5 strap crossings, most likely the M6 pads of the M5 to M8 via stacks; the deck ran on 139 of 693 windows, and 58,823 markers in 14 rules that stock blocks also break were not judged
   * - record
     - open: the run was made without ``--record``, so runs/signoff.csv has no row

The project's own checks on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, all 8 chains
     - pass (7 chains of 2,172 to 2,173 flops, 1 of 67)
   * - Four-state simulation
     - pass (3,672 cycles, no control output unknown)
   * - Skew and insertion delay at SS
     - fail: skew 88.7 ps against 80, insertion 432.3 ps against 350
   * - Clock table at SS and FF
     - pass: worst FF input hold +0.9 ps, worst SS read setup +584.5 ps
   * - Hold buffers and SLVT
     - pass: 7.03% of cell area, 5.07% of cells
   * - Outline and plan
     - pass: 317.952 x 198.720 um core, 1.600:1, 55.1%

The run ended ``SIGNOFF FAIL`` because eleven checks met stale pending
rows; with those rows removed the remaining items are the open ones above.
Its figures line reads::

    synth_cells=67017 die_area_um2=65434 core_area_um2=63183 cell_area_um2=12369
    wire_length_um=7.1715e+05 power_mw=134.7 period_ns=0.941
    setup_slack_ns=0.014141 hold_slack_ns=-0.063229

Next
----

- ECO round: free the neighbours' wires, then repair the 15 ``func`` hold
  endpoints at FF, buffer the scan inputs and the 17 slow pins.
- Clock: split gates into groups of at most 12 registers or use ``ICGx3``,
  for the TT clock-pin slew; then the trunk for the insertion delay.
- DRC: keep the M6 pads of the M5 to M8 stacks within 640 nm (narrower
  cut arrays, or M8 straps split), then run the deck on every window.
- IR: widen the VSS straps over the tier where the drop peaks, or add VSS
  feeds there, to take back the last 0.003%.
