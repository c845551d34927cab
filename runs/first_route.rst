First pass through the clock tree and routing (run full-4)
==========================================================

Run full-4 is ``make synth floorplan place cts route`` on commit 3d76e27
with the RTL of commit c521ee7, 8 threads, both corners from placement on
(``CORNERS = slow fast``) and the flow SDC, which frees ``scan_en`` so that
the paths from one scan flop to the next get hold repair. It reached global
routing with timing met in the flow's estimate, and was stopped in detailed
routing, whose first pass took 69 minutes and left 34,346 violations. No
routed database, GDS or sign-off run came out of it.

What it showed
--------------

Placement met timing at both corners. From the logs::

    3_3_place_gp.log   worst slack max 1.47        (before repair)
    4_1_cts.log        worst slack max -60.27      (tree built, SRAM taps made)
                       Inserted 14553 hold buffers.
                       worst slack max 3.59, worst slack min -25.37
    5_1_grt.log        Total overflow 0, wirelength 870,485 um
                       Inserted 2369 hold buffers.
                       final | ... | WNS 0.796 (setup), hold 10.001 (margin met)
    5_2_route.tmp.log  Number of violations = 34346 (after iteration 0, 01:08:55)

The project's own layout scripts (``make skew-insertion clock-table
hold-buffer-share outline-check`` with ``LAYOUT_DB`` set to the global-route
database, placement parasitics) read:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - full-4 at global route
   * - Skew over every ``core_clk`` sink at SS
     - at most 80 ps
     - 232.7 ps (registers alone 110 ps, clock gates 131 ps, SRAM pins 84.6 ps)
   * - Insertion delay at SS
     - at most 350 ps
     - 455.0 ps
   * - Hold buffers
     - under 10% of cell area
     - 9.73% (16,922 ``BUFx2``)
   * - SLVT cells
     - at most 32%
     - 4.48%
   * - Core outline and utilization
     - 1.6:1, 53% at the floorplan
     - 317.952 x 198.720 um, 1.600:1, 55.6%
   * - SRAM clock ahead of its launch registers at SS
     - 30 to 40 ps
     - -49.4 to 47.9 ps, 2 of 16 inside
   * - SRAM pin hold at FF
     - met
     - missed at 10 of 16 SRAMs, worst -25.6 ps on 526 pins (mostly ``wd_in``)

Diagnosis
---------

The tree builder put the 139 clock gates on a tree of their own and balanced
the free-running registers against the gated ones by adding delay buffers at
the root of the register tree. The gates' clock pins spread over 137 ps at
SS, the gated subtrees add two buffer levels for 49 to 68 registers each, and
the whole tree sits at 362 to 478 ps. A second tree built with
``-balance_levels`` (same placement, RTL with the D4 to D6 fixes) spread the
registers over 339 to 483 ps, so that option is not the cure. Because most
scan neighbours sit on different leaf or gated branches, almost every
scan-input path needed a hold buffer at FF, which put the hold buffers just
under their limit.

The SRAM taps take a free-running tree net within 100 um of each SRAM clock
pin, through one ``BUFx4f``. Most registers that launch into an SRAM are
behind the bank's write-data clock gate, so the only free nets near an SRAM
are leaves of the clock-gate tree or the root of the register tree, whose
arrivals are far apart. The offsets came out between -49 and 48 ps.

Detailed routing was slow because the bank channels are full. The picture
of the tree database (``runs/layout.png``, made by ``make picture``) shows
the channel cells packed into the middle of each channel, beside the SRAM
pin edges, and the density map (``runs/density.png``) puts those channels
near the top of its scale, while the north half of the centre column and the
south strip are nearly empty. Most of the 34,346 markers after
the first pass were on M2 (9,441 end-of-line keep-out, 3,321 shorts, 4,277
rechecks), beside the SRAM pin edges.

The frozen RTL through the tree (run freeze-5)
----------------------------------------------

Run freeze-5 is ``make place`` and ``make cts`` of the frozen RTL (81084cd,
same flow scripts, 4 and 8 threads). Placement met setup with +20.2 ps at
both corners. The tree came out no better::

    4_1_cts.log   Inserted 13231 hold buffers.
                  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                  worst slack max 1.08, worst slack min -33.73
    skew_insertion (placement parasitics):
                  registers 334.6 to 474.1 ps, clock gates 201.7 to 358.8 ps,
                  SRAMs 301.1 to 423.3 ps; skew 272.5 ps, insertion 474.1 ps
    hold_buffer_share: hold buffers 7.76% of cell area, SLVT 5.56% of cells

The SRAM offsets were 20.0 to 77.1 ps at SS, with 3 of 16 inside 30 to
40 ps. The tree, not the RTL, sets these figures.

Second detailed route of freeze-5
---------------------------------

The tree database of freeze-5 went through global and detailed routing again
(commit 9bd4cd9, 8 threads), with the global router's capacity set per layer
(``flow/jaipur_sfg/route.tcl``: 0.60 on M2, 0.50 on M3, 0.30 on M4, 0.15 on
M5 to M7 in place of the platform's flat 0.25), so that longer nets leave M2
and M3 to pin access::

    5_1_grt.log        Total overflow 0, wirelength 846,588 um
                       usage M2 29.7%, M3 31.1%, M5 17.7%, M6 11.7%, M7 3.3%
                       setup repair left WNS -14.6 ps; 1,434 hold buffers
    5_2_route.tmp.log  Number of violations = 24921 (after iteration 0, 00:52:50)

.. list-table::
   :header-rows: 1

   * - After the first pass
     - full-4
     - freeze-5, layers set
   * - Time
     - 69 min
     - 53 min
   * - Markers
     - 34,346
     - 24,921
   * - M2 end-of-line keep-out
     - 9,441
     - 6,093
   * - M2 shorts
     - 3,321
     - 1,099

The second pass ran at about an hour as well, and the run was stopped there
in favour of run 6, which carries the new clock tree (``runs/clock_tree.rst``)
and the lower placement density.

Next run
--------

- Build ``core_clk`` as planned: a trunk up the centre column to the tier
  boundary and out to the four bank channels, with the clock gates placed at
  the trunk's taps and their subtrees balanced against the free registers.
- Hang each SRAM on a tap of that trunk with its own delay, so the offset
  does not depend on which nets happen to lie near the pin.
- Relieve the channels: move the compare and write-buffer logic that does
  not need the SRAM pins towards the centre column, and keep a density cap
  in the channels, before detailed routing is started again.
- Stitch scan neighbours within one leaf branch where possible, to cut the
  hold buffers on scan paths.

Not run: detailed routing to the end, fill, GDS, the ECO stage, the hand-off
views, ``signoff run`` and the netlist simulations on a final netlist.
