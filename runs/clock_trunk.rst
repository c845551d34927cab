Core clock trunk built by the flow (run 7)
==========================================

Run 6 put every register one leaf driver below the tree and left the tree
above the leaf drivers to the tree builder. Its final database missed both
clock targets: 88.7 ps of skew against 80, and 432.3 ps of insertion delay
against 350. This record gives the trials that replaced the tree builder's
core tree with one built by the flow library, and what run 7 measured with
it. It is the third approach to the insertion delay, after the stock tree
(474.1 ps in run freeze-5) and run 6's leaf drivers.

Cause
-----

The latest register of run 6, read with sign-off's extracted SS parasitics
and the 5% late derate, came 454 ps after the clock edge. Its path was the port (35 ps, the SDC's
driving cell into a 100 um wire to the tree's root), five tree buffers to
243 ps, six ``BUFx2`` delay buffers of the leaf balance to 377 ps, and the
leaf driver. The delay buffers were there because the tree itself was
unbalanced. The tree builder's H-tree stopped splitting at 15 sinks a
region, so one node drove 16 cluster buffers through 80 fF::

     16   79.8  138.6   60.1 1128.2 ^ clkbuf_2_0_1_core_clk/Y (BUFx8_ASAP7_75t_L)
               196.6   44.6 1172.9 ^ clkbuf_leaf_4_core_clk/A (BUFx12f_ASAP7_75t_L)

while other nodes drove one to three. The leaf balance then raised every
group to the 90th percentile of arrivals, which that slow branch set.

Fix
---

``build_core_trunk`` (``flow/lib/clock.tcl``, called before the tree
builder) groups the leaf drivers into taps (``BUFx16f``, at most 12 drivers
within 40 um) and the taps into a trunk of ``BUFx16f`` nodes, each driving at
most four nodes or taps from the centre of what it drives. A ``BUFx16f``
beside the pin drives the root. The tree builder now builds ``ring_clk``
alone. Clock gate copies are ``ICGx3`` with at most 12 registers, for the
clock-pin slew at TT. SRAM taps hang on the trunk two levels above the taps
and are delayed to the offset where they come too early. The leaf balance
keeps the first pass's target in its second pass, counts each delay buffer as
32 ps so that a group is never pushed more than the 8 ps tolerance past the
target, and strengthens only drivers with six loads or more.

Trials
------

All trials start from run 6's placed database and are read with the flow's
M5 clock wire estimate at SS, before timing repair. The figures are the
earliest and latest clock arrivals at registers behind a clock gate (the
latest register of every trial was one of them), before and after the leaf
balance.

.. list-table::
   :header-rows: 1

   * - Trial
     - Before balance
     - After balance
     - SRAM offsets in 30 to 40 ps
   * - Tree builder, gate copies of 16 (run 6's tree)
     - 294.9 to 447.5
     - 399.5 to 442.1
     - 4 of 16
   * - Tree builder, gate copies of 12
     - 330.4 to 424.2
     - 372.3 to 421.4
     - 3 of 16
   * - Same, ``-num_static_layers 3``
     - 328.8 to 420.2
     - 374.0 to 419.6
     - 1 of 16
   * - Same, ``set_max_fanout 4`` (nine levels)
     - 373.0 to 441.2
     - not run
     -
   * - Own trunk, taps of 20 within 60 um (``BUFx12f``)
     - 280.3 to 367.9
     - 330.7 to 377.3
     - 0 of 16
   * - Own trunk, taps of 12 within 40 um
     - 285.6 to 355.7
     - 331.1 to 370.5
     - 0 of 16
   * - Same, trunk nodes of eight
     - 289.4 to 356.2
     - 331.1 to 368.6
     - 0 of 16
   * - Same, ``ICGx3`` copies of 12
     - 287.6 to 348.7
     - 327.2 to 366.5
     - 0 of 16
   * - Same, splits in two over spans above 100 um
     - 314.7 to 364.5
     - 339.7 to 388.6
     - 0 of 16
   * - Same, repeaters on trunk wires over 70 um
     - 300.6 to 361.3
     - 332.0 to 378.3
     - 0 of 16
   * - ``ICGx3`` copies, balance on one target
     - 287.6 to 348.7
     - 318.1 to 364.6
     - 0 of 16
   * - Same, ``BUFx16f`` taps, no overshoot, SRAM taps on the last trunk level
     - 274.6 to 332.6
     - 292.0 to 345.9
     - 0 of 16
   * - Same, SRAM taps two trunk levels up (run 7)
     - 276.9 to 348.5
     - 297.9 to 345.9
     - 4 of 16
   * - Same, late SRAM taps moved further up the trunk
     - 276.9 to 348.5
     - 297.9 to 358.3
     - 3 of 16

With the tree builder the upper levels stay unbalanced however the
clustering is set. The own trunk takes about 90 ps off the latest register.
Splits in two and repeaters on the long wires both added a buffer level for
less than they saved in wire. The balance's own overshoot cost up to 20 ps
until its target was held and its delay count rounded down. Moving a late
SRAM tap up the trunk made the latest register 12 ps later, most likely
because each moved tap hangs a long branch on an upper net, so late taps
stay where they are.

Run 7
-----

Run 7 built this tree on the same placement. Read by the project's skew
script from the final database with extracted parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (tree builder)
     - Run 7 (own trunk)
   * - Insertion delay
     - 432.3 ps
     - 336.3 ps (limit 350)
   * - Skew over registers and SRAM clock pins
     - 88.7 ps
     - 83.1 ps (limit 80)
   * - Registers
     - 348.9 to 432.3 ps
     - 273.2 to 336.3 ps
   * - SRAM clock pins
     - 343.6 to 397.6 ps
     - 253.2 to 282.7 ps
   * - Hold buffers after the tree and global routing
     - 10,585 and 1,342
     - 5,865 and 748

The insertion delay now meets its limit. The skew misses by 3.1 ps: the
registers spread 63 ps (83 ps in run 6) where the flow's estimate gave 48, and the earliest
SRAMs sit at the top of the planned offset. A tighter spread needs either a
trunk whose paths zigzag less (a node sits at the centre of its children,
so a path can double back by 50 um) or a balance step measured on the
extracted tree, as an ECO.
