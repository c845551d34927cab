Continuous integration through global placement (run ci-1)
==========================================================

``make ci-place`` runs the flow from the RTL through global placement on 6
threads, then runs ``flow/jaipur_sfg/ci_place.tcl`` three times and compares
the pin order with the committed file. Each check run ends with the line
``Placement checks passed in mode ...``, and make also fails when that line
is missing.

.. list-table::
   :header-rows: 1

   * - Check run
     - Database
     - What fails it
   * - ``grid`` (functional SDC)
     - ``2_floorplan.odb``
     - ``check_power_grid`` warnings or errors on VDD or VSS, with every placed cell on the rails
   * - ``func``
     - ``3_3_place_gp.odb``
     - SDC warnings, unconstrained endpoints, SRAM placement, supply pins off VDD and VSS
   * - ``shift``
     - ``3_3_place_gp.odb``
     - SDC warnings, SRAM placement, supply pins off VDD and VSS

The SRAM placement check asks for a fixed status, an orientation that keeps
the M4 pins along the tracks, the core, the manufacturing grid, no overlap
of SRAMs with their halos, and no row under an SRAM. Unconstrained endpoints
are only counted in the functional mode, because with ``scan_en`` held high
OpenSTA passes no edge through the clock gates and leaves their registers
untimed in the shift mode. The power grid is checked on the floorplan, since
globally placed cells are not yet on the rails.

Run ci-1 took 16 min 38 s from a changed RTL:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 3 min 54 s
   * - Floorplan, macros, taps and grid
     - 1 min 45 s
   * - Global placement, with scan stitch
     - 7 min 0 s
   * - Three check runs
     - about 3 min

All three check runs passed. The worst placed path in the functional mode
was ``rsp_ready`` to ``walker.pending_mask[3]``, at -116.9 ps. The pin order
comparison failed because the committed file still held the pin locations
of run base-1, which follow the outline. The order file now lists order,
edge, layer and pin only, and the locations go to ``pin_locations.txt`` in
the build reports.

Each check was seen to fail on the placed database of this run, changed on
purpose in a copy:

.. list-table::
   :header-rows: 1

   * - Change
     - Reported
   * - ``get_ports rsp_readyx`` in the SDC
     - ``[WARNING STA-0366] port 'rsp_readyx' not found.``
   * - Output delays of the command port removed
     - ``Warning: There are 57 unconstrained endpoints.``
   * - One SRAM moved 5 um onto its neighbour and set PLACED
     - ``is PLACED, not fixed``, ``and its halo overlap``, 312 rows under it
   * - One SRAM's VDD pin disconnected
     - ``1 supply pins are not on VDD and VSS``
   * - Grid built without the SRAM grid
     - ``[WARNING PSM-0039] Unconnected instance ... sram.macro/VDD`` for all 16 SRAMs, ``PSM-0069``

Run ci-2, after the order file change and a further RTL change (68,825 cells
with scan), passed every step in 15 min 32 s: synthesis 2 min 58 s, the
floorplan stage 1 min 57 s and global placement 6 min 46 s. Its worst placed
path was ``g_bank[0].bank.reserve_count[1]`` to
``g_bank[0].bank.g_buffer[2].data[126]``, at -127.8 ps, with a TNS of
-40.2 ns.
