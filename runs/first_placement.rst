Placed timing and synthesis settings (runs base-1, abc_area-1, abc_750-1, place-2)
=================================================================================

Each run went through ``make place`` on 6 threads, with timing-driven and
routability-driven global placement, the scan swap after the floorplan and
the chain stitch after global placement. Slack is at SS with placement
parasitics, 5% OCV, 10% on the SRAMs and 28 ps of setup uncertainty, read
on ``3_place.odb`` after repair_design and detailed placement. No setup
repair runs before the clock tree, so these are the slacks that synthesis and
placement leave.

Synthesis settings
------------------

Runs base-1, abc_area-1 and abc_750-1 share one RTL snapshot. The RTL changed
before run place-2, which has 68,711 cells with scan (core 317.952 x
198.72 um).

.. list-table::
   :header-rows: 1

   * - Run
     - ABC script and target
     - Cells with scan
     - SLVT
     - WNS (ps)
     - TNS (ns)
   * - base-1
     - speed, 941 ps
     - 64,506
     - 11.5%
     - -102.6
     - -25.3
   * - abc_area-1
     - area script, 941 ps
     - 63,387
     - 10.1%
     - -185.2
     - -55.9
   * - abc_750-1
     - speed, 750 ps
     - 68,874
     - 12.9%
     - -91.8
     - -35.5
   * - place-2
     - speed, 941 ps
     - 68,711
     - 11.7%
     - -114.2
     - -30.4

All runs used an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. The
area script lost 83 ps. A 750 ps target for ABC gained 11 ps of WNS but lost
10 ns of TNS and added 4,400 cells, in a design that is already over its
planned size, so we keep the speed script at the clock period.

Failing paths
-------------

None of the runs comes within 5% of the period (-47 ps). The failing
endpoints of run place-2 group by RTL start and end register as below
(worst slack of the group, logic levels without buffers, endpoints of the
400 worst).

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Levels
     - Endpoints
   * - ``intake.park_read``
     - ``intake.replay_hold``, ``intake.req_ready``
     - -114.2
     - 17
     - 2
   * - ``rsp_ready`` (port)
     - ``walker.pending_mask``
     - -93.2
     - 14
     - 16
   * - ``intake.park_read``
     - ``g_bank[*].bank.stage_*``, ``sram_addr``, ``sram_ce``, ``buffer_*``
     - -80.5
     - 14 to 17
     - about 300
   * - ``intake.park_read``
     - ``walker.waited``, ``walker.state``
     - -77.8
     - 17
     - 6
   * - ``g_bank[*].bank.stage_op``
     - ``g_bank[*].bank.g_buffer[*].data``
     - -69.0
     - 12
     - 42
   * - ``intake.park_read``
     - ``intake.retry_count``, ``intake.queue_*``
     - -69.0
     - 15
     - 17

The worst path of run place-2, from ``report_checks``::

    Startpoint: intake.park_read[1]$_SDFFE_PN0P_
    Endpoint: intake.replay_hold$_SDFF_PN0_
    -114.2   slack (VIOLATED)

Almost every failing path starts at the park queue's read pointer. The
replay choice between the park queue and the port register comes ahead of
steering, issue arbitration and the set-busy check, so cycle 1 carries 14 to
17 levels of logic and about 300 um of wire to the banks. Run base-1 showed
the same pattern with ``g_bank[3].bank.sram_addr`` as its worst endpoint
(-102.6 ps, 16 levels). The replay choice should be registered a cycle
earlier. ``rsp_ready`` feeds the walker through 14 levels after its 380 ps
input delay, while the plan registers every DCOH port at the pin. The
bank's write buffer data is formed from the stage opcode in the same cycle as
the 12-way combine. These are for the RTL, since the constraints stay as
they are.

Picture
-------

The picture of run place-2 was replaced by ``layout.png``, the density map
of run full-4 after the clock tree (see the record of that run).

What was not checked
--------------------

Hold is not timed before the clock tree. Routing, congestion beyond the
placer's estimate (final weighted congestion 0.98) and DRC were not run.
