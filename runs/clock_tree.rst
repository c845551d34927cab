Clock tree to leaf drivers (run 6)
==================================

The stock tree of runs full-4 and freeze-5 missed both clock targets by far
(272.5 ps of skew and 474.1 ps of insertion at SS in freeze-5). Run 6 keeps
the frozen RTL and its floorplan, places again at a lower density, and builds
the tree in a new way. This record gives the trials that led to it and the
tree that came out.

Cause
-----

The tree builder put the 139 clock gates on a macro tree of their own and
balanced the free registers against them with delay buffers at the register
tree's root (3,181 clock buffers, up to 10 levels). Each gate drove 49 to 138
registers through a subtree of two or three levels of its own. With
``-no_insertion_delay`` the gates became plain sinks, and their registers then
came about 110 ps after the free ones, because a gate and its subtree sit
where a leaf buffer would be. Hanging each gate on an earlier tree net, as
the SRAMs were hung before, loaded the trunk nets and moved the free
registers from 297 to 395 ps on average, so that idea was dropped.

Fix
---

Every clock pin now sits exactly one leaf driver below the tree
(``flow/lib/clock.tcl``, called from ``clock_prepare.tcl`` and ``clock.tcl``):

- each clock gate is split into copies (``ICGx2``) of at most 16 registers
  within 30 um, which share its enable and test inputs;
- the free registers are grouped the same way behind ``BUFx4f`` leaf buffers;
- each SRAM clock pin gets a ``BUFx4f`` tap of its own beside the macro;
- the tree builder runs with ``-no_insertion_delay -clk_nets {core_clk
  ring_clk}``, so it balances the 1,475 leaf drivers alone and builds nothing
  below them;
- after the tree, early leaf drivers get ``BUFx2`` delay buffers and late ones
  a stronger cell, towards the 90th percentile of the drivers' arrivals, in
  two passes with legalization between them; SRAM taps that are too early are
  delayed to the 35 ps offset; then the clock cells are locked before timing
  repair.

Trials
------

All trials start from one placed database and are measured before timing
repair with the flow's M5 clock wire estimate at SS. Arrivals are in ps from
the clock port; "free" and "gated" are the registers without and with a gate
above them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Free registers
     - Gated registers
     - Clock buffers
   * - Stock settings (freeze-5 placement)
     - 357 to 431
     - 326 to 417
     - 3,181
   * - ``-no_insertion_delay``
     - 284 to 334
     - 364 to 490
     - 3,174
   * - Gates split, tree to the gates only
     - 278 to 349
     - 322 to 432
     - 298
   * - Gates split, free registers behind leaf buffers
     - 309 to 379
     - 305 to 416
     - 91
   * - Same, clusters within 30 um
     - 299 to 351
     - 306 to 371 (2 registers without clock)
     - 119
   * - Run 6 placement, before the leaf balance
     - 363 to 425
     - 292 to 448
     - 55 leaf buffers, 5 levels
   * - Run 6 placement, after the leaf balance (not legalized)
     - 401 to 433
     - 399 to 442
     - the same, and delay buffers on 1,202 drivers

The tree builder left two leaf drivers without a clock in one trial, with no
message. ``join_dropped_leaf_drivers`` joins any such input to the nearest
tree net and warns (FLW-0946). It did not fire in run 6.

Run 6 through the tree
----------------------

Run 6 takes the floorplan of freeze-5 and runs the flow from global
placement on at 8 threads: placement at commit e75769a, the tree and global
routing at commit c78c598. ``PLACE_DENSITY`` went
from 0.60 to 0.50, so that the bank channels and the centre column no longer
reach 70 to 77% in 10 x 20 um bins while a third of the free area stays
empty (``runs/density.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-5
     - run 6
   * - Setup slack after global placement (SS)
     - +20.2 ps
     - -19.0 ps
   * - Setup and hold after the tree (flow estimate)
     - +1.1 and -33.7 ps
     - +4.2 and +2.2 ps
   * - Hold buffers
     - 13,231 (7.76% of cell area)
     - 10,585 (6.31% of 12,234 um2)
   * - Core skew, registers and SRAM pins (own script)
     - 272.5 ps
     - 135.0 ps
   * - Insertion delay (own script)
     - 474.1 ps
     - 517.5 ps
   * - SRAM offsets inside 30 to 40 ps
     - 3 of 16
     - 4 of 16

The project's skew script estimates the clock wires with the platform's
resistance (about 51 ohm/um), while the flow sizes the tree for M5 (19
ohm/um), so it reads longer leaf wires as much slower: the latest end,
``g_bank[2].bank.g_compare[0].data[99]``, is at 517.5 ps in the script and
at 442.1 ps in the flow's estimate. With the flow's M5 estimate the tree
database reads registers at 399.4 to 442.1 ps and SRAM clock pins at 384.5
to 423.6 ps, a skew of 57.6 ps, inside the 80 ps target, with the insertion
delay still 92 ps over. Only extracted parasitics of a routed run will
settle which estimate is nearer. The script now measures the skew over
registers and SRAM clock pins and reports the clock gates' own pins apart,
because a gate's clock pin is a node of the tree and not an end point.

Global routing of run 6 found no overflow (wirelength 875,424 um, M2 at
32.8% and M7 at 3.6% of their capacity). Its repair met setup (+0.011 ps)
and hold with the 10 ps margin in the flow's estimate, and added 1,342 hold
buffers to the 10,585 of the tree stage.

Open
----

- Insertion delay: the tree builder needs five or six binary levels of
  about 36 ps each at SS above the leaf drivers, and the leaf driver adds
  about 60 ps, so the ends arrive near 400 ps before any balancing. The
  planned trunk up the centre column with wide fan-out taps is the next try.
- SRAM offsets: a tap that comes later than its launch registers is left as
  it is, because moving it up the tree loads a trunk net. Six SRAMs sit at
  offsets of -3 to 11 ps, so their input hold at FF is met by hold buffers.
- Hold buffers are still many on scan paths between leaf drivers; stitching
  the chains within a leaf driver is not done yet.

Not run: routing of run 6.
