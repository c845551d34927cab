First synthesis and outline (run base-1)
========================================

The first synthesis of the complete RTL (``TRACKER_DEPTH`` = 24) was run
with ``make synth floorplan`` on 6 threads. Synthesis took 2 min 30 s and the
floorplan stage 1 min 40 s. The settings were ``CORNER = WC``,
``ASAP7_USE_VT = LVT SLVT``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS =
-noabc``, the ABC speed script at 941 ps, and ``DFFHQx4`` barred, so every
flop maps to ``DFFHQNx1``.

The outline script reads the synthesized database, adds the growth of the
scan swap and sizes the core for 53% at 1.6:1. From ``outline.rpt`` and
``cell_area.rpt``::

    Standard cells           64485
    Cell area (um2)          9028.2
    Scan flop growth (um2)   998.1
    SRAM area (um2)          22471.7
    Core (um)                314.496 x 196.56
    Utilization              0.526
    South strip (um)         24.06
    Centre column (um)       91.74

    Scan netlist: Standard cells           64506
    Scan netlist: Cell area (um2)          10026.9
    Scan netlist: SLVT cells               7399 (11.5%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run base-1
   * - Standard cells with scan
     - about 50,000
     - 64,506
   * - Cell area with scan (um2)
     - about 7,700
     - 10,027
   * - Flops
     - 
     - 13,691 (13,687 scan)
   * - Core (um)
     - about 302 x 189
     - 314.5 x 196.6
   * - South strip (um)
     - at least 14
     - 24.1
   * - SLVT share
     - at most 32%
     - 11.5%

The design is about 29% over the planned cell count at the planned tracker
depth, and a fifth of its cells are flops. At 375 cells an entry, the
tracker alone cannot bring it back to 50,000, so the depth should stay at the
lowest value that the completion latency allows. The outline follows the
area, so the south strip and the centre column both came out wider than
planned. The scan swap estimate in the outline script matched the swapped
netlist to 0.1 um2.
