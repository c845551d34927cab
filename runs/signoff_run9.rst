Run 9: clean ``make signoff``, SIGNOFF PASS
===========================================

Run 9 is the second layout of the frozen RTL built by one ``make signoff``
from a clean clone, and the first whose sign-off run ended SIGNOFF PASS with
every one of the project's own checks passing. It carries the two mends that
run 8 called for: the record holds run 8's figures (``runs/signoff.csv``,
written by ``signoff run --record`` on run 8's database), and the ECO round
sets the flow's dont-use list, so its hold repair no longer picks the
``HB4xp67`` delay cells that the plan check cannot trace scan chains
through (24bf1f3).

How it was made
---------------

``make signoff`` ran in a clone of the repository at cbf8cff under
``/var/cache/jaipur_sfg/so9`` (log ``make_signoff.log`` there), with 8
threads and 12 for the two detailed routes, as the Makefile sets them. The
clone was not moved during the run. cbf8cff differs from run 8's commits in
the ECO script's dont-use list, in ``signoff/pending`` (emptied) and in
documents and records.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - Synthesis
     - 02:16
     - 3.6 min
     - 67,017 cells, the same netlist as runs 7 and 8
   * - Floorplan and grid
     - 02:19
     - 2.5 min
     -
   * - Placement
     - 02:31
     - 12.5 min
     -
   * - Clock tree and repair
     - 02:42
     - 10.6 min
     -
   * - Global route and repair
     - 03:06
     - 24.2 min
     - no overflow
   * - Detailed route
     - 04:18
     - 71.7 min
     - 0 markers after 7 passes (pass 0: 20,586, as in run 8), 37.7 GB
   * - Clock trim
     - 04:21
     - 3.3 min
     - 16 SRAM taps retimed, no leaf driver needed, 13 cells swapped
   * - ECO round
     - 05:36
     - 74.7 min
     - 223 hold buffers on 645 endpoints, 1 setup buffer, 5 slow nets buffered, 660 cells changed; full route to 0 markers after 7 passes (pass 0: 20,781)
   * - Fill, final report, GDS
     - 05:44
     - 8 min
     -
   * - Views
     - 05:50
     - 6 min
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode, pin order
   * - Sign-off run
     - 06:46
     - 56 min
     - SIGNOFF PASS, 29 checks passed, beside the release run
   * - Own checks
     - 06:58
     - 12 min
     - 6 of 6 passed

Up to detailed routing the run repeats run 8 exactly: the same netlist, the
same 20,586 markers after the router's first pass. The two runs part at the
ECO round. Both found the same 645 hold endpoints under the round's margin.
Run 8 inserted 14 hold buffers and changed 637 cells in all, and its final
netlist held 622 ``HB4xp67`` delay cells. With those barred, run 9 inserted
223 ``BUFx2`` cells. The ECO log reads::

    [INFO RSZ-0046] Found 645 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 223 hold buffers.
    [INFO FLW-0940] ECO changed 660 cells and 1313 nets; 4604 cells lie beside them.

Sign-off
--------

``signoff run signoff/jaipur_sfg.toml -j 8`` passed every check::

    PASS  slack        36 of 36 items passed, 725 s
    PASS  electrical   13 of 13 items passed, 722 s
    PASS  clocks       16 of 16 items passed, 1450 s
    PASS  gatesim      24 of 24 items passed, 1894 s
    PASS  ir           2 of 2 items passed, 2066 s
    PASS  mutants      2 of 2 items passed, 2789 s
            note: survivor 22 (all): rtl/sfg_bank.sv:353: g_bank[3].bank.pick_write stuck at 0 in '!rst_n || !(|buffer_valid) || pick_write', in the logic of g_bank[3].bank.write_waited
    PASS  drc          3 of 3 items passed, 3141 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jaipur_sfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup slack, both modes, worst corner (SS)
     - +18.1 ps
     - +14.4 ps
   * - Hold slack, both modes, worst corner (FF)
     - +5.6 ps
     - +5.6 ps
   * - Slew at SS, worst pin (limit 0.32 ns)
     - 0.297 ns
     - 0.297 ns (``place12541/A``)
   * - Clock slew at TT (limit 60 ps)
     - 47.3 ps
     - 47.2 ps
   * - Port register skew, ``core_clk`` at SS (limit 47.1 ps)
     - 13.7 ps
     - 13.7 ps
   * - Static IR drop, VDD and VSS
     - 1.09% and 1.62%
     - 1.09% and 1.62%
   * - DRC on the sampled windows, LVS
     - pass, pass
     - pass (0 markers outside the stock rules on 139 of 693 windows), pass
   * - Power (TT, workload run)
     - 134.0 mW
     - 134.0 mW
   * - Placed cells, cell area
     - 77,164, 12,071 um2
     - 77,188, 12,055 um2
   * - Endpoints under exceptions
     - 3,228
     - 3,228
   * - Record check
     - fail (run 7's record)
     - pass (run 8's record)

Own checks
----------

Each of the project's own checks passed on the final database and
netlist::

    SCAN SHIFT PASS
    four_state_sim: PASS
    PASS skew_insertion: skew 65.4 ps, insertion delay 321.5 ps at SS; skew 56.1 ps, insertion delay 213.8 ps at FF
    PASS clock_table: SS worst input setup 384.1, hold 45.3, read setup 633.9, hold 102.3 ps; FF worst input setup 581.5, hold 5.6, read setup 654.9, hold 123.3 ps
    PASS hold_buffer_share: hold buffers 4.33% of cell area, SLVT 5.43% of cells
    PASS outline: core 317.95 x 198.72 um (1.600:1), utilization 54.6%
    PASS scan_chains (placed): 8 chains of 2172, 2173, 2172, 2172, 2172, 2173, 2172, 67 flops, 7 on core_clk and 1 on ring_clk, 4 reset synchronizer flops left out
    check_plan: 8 passed, 0 failed
    Own checks: 6 passed, 0 failed
    make signoff end 2026-12-26T06:58:24Z rc=0

The plan check now traces every chain, since the hold buffers in them are
all ``BUFx2`` (7,162 in the layout, 4.33% of the cell area, against
7,139 and 4.46% in run 8). Skew and insertion delay moved by about 1 ps
from run 8, and the clock table's figures by less than 1 ps, because the
tree and its trim are those of run 8. Two SRAM offsets at SS stay just under the
planned 30 ps (28.3 and 29.2 ps) while every SRAM pin meets setup and hold
at both corners, as in run 8.

What was not checked
--------------------

- The DRC deck ran on 139 of the 693 windows of 10 um, as the sign-off
  draws them. A second draw (``signoff run --only drc --seed 2``) on run 8's
  GDS passed on another 139 windows in 46 min. How far the two draws
  overlap was not measured, and about 60% of the die has not been read by
  the deck in any run.
- 26 of 48,953 compare points of the RTL against the final netlist rest on
  20,000 random cycles rather than a proof (the ``rtl`` check's note), as
  in runs 7 and 8.
- The mutant that holds ``pick_write`` of bank 3 at 0 survived the
  testbench, as in run 8. It is listed among the open items.
