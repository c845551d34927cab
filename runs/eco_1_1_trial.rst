Release 1.1 layout ECO: first trial up to global route
=======================================================

Release 1.0's database does not exist yet, so the layout part of the 1.1
ECO was tried on run 10b's final database, which has the same RTL and flow
up to its ECO round. The trial ran ``make eco-source`` and then the command
lines that ``make eco-synth eco-compare eco-plan eco-layout eco-check`` now
hold, with ``ECO_BASE`` set to run 10b's results, on 4 threads. No detailed route was
run, because the memory was taken by run 10c's sign-off.

Synthesis of the patched copy with 1.0's settings took 3 minutes. Its
netlist has 15,267 registers against 15,251; the 16 new ones are
``stage_parked[1]`` to ``[4]`` of each bank, and none was removed. Of the
17,884 endpoints that both netlists have (register inputs, clock gate
enables, SRAM inputs and output ports), 17,295 were proven equal, 15,390 by
identical structure and 1,905 by ABC's SAT sweep. Of the other 589, 119
differ on 8,192 random patterns and 470 stayed undecided at a limit of
100,000 conflicts, so they are patched as changed. Their fan-in cones hold
7,281 cells in all. The changed logic is wider than the RTL change (about 40
gates a bank by reading), most likely because synthesis restructured the
cones around it.

The stage removed the fill, read run 10b's sign-off SPEF (no extraction in
the session, see runs/eco_route.rst), and patched the netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Gates added for the changed cones, and new registers
     - 2,666 and 16
   * - Existing nets reused where proven equal
     - 2,316
   * - Pins reconnected (285 of them enables of clock-gate copies)
     - 890
   * - Gates removed that drove nothing
     - 2,280
   * - Cells added in all, with repair buffers
     - 2,896
   * - Existing cells moved or resized
     - 0 and 0

New cells were placed in free sites beside their fan-in and fan-out with
every existing cell locked (largest move 19.0 um). The 16 new scan flops were
stitched into chains 1, 2 and 4, each after the nearest flop on
``core_clk``. The first ``insert_buffer`` after the netlist edit stopped
with EST-0104, so every net is estimated from placement and the SPEF is read
again, and new nets carry placement estimates.

The stage's own check compared the patched netlist with the new one, with
``scan_en`` at 0, and proved all 20,246 endpoints equal. A scratch sign-off
configuration with ``files.synth`` at the new netlist gave ``PASS equiv 6 of
6 items`` (``--only equiv``, so SIGNOFF PARTIAL). A first run had missed 124
clock-gate copies, and both checks caught it.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps), after global route
     - Run 10b
     - Patched, before repair
     - After repair
   * - Setup, SS
     - 11.0
     - 21.3
     - 21.3
   * - Hold, SS
     - 8.2
     - 4.8
     - 25.6
   * - Hold, FF
     - -7.2
     - -13.8
     - 10.0

These figures rest on placement estimates for the new nets. Six slew
misses remain, up to 331.3 ps against 320, three on new gates. The resizer
reported 19 hold buffers where 211 cells named ``hold*`` were added, which
was not explained.

Not run: detailed routing of the changed nets, antenna repair, fill, the
views, the scan shift simulation of the new chain links, and the ECO's
sign-off with its ``[frozen]`` table and targets. The trial's start was run
10b's database, not release 1.0's.
