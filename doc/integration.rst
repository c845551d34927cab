Jaipur-SFG integration notes
============================

Jaipur-SFG is delivered as a hard block for the accelerator's top, one
instance beside the DCOH of each x16 port. The DCOH abuts its south edge,
where all four DCOH channels have their pins, and the register ring and the
scan ports leave from the north edge. These notes give what the top and the
DCOH must do for the block to work, and how the hand-off views are used. The
ports and their behaviour are specified in the interface document.

Placement and pins
------------------

The outline is a 1.6:1 rectangle placed with its long side facing the DCOH.
Its size is fixed at RTL freeze: the die is 322.272 by 203.040 um and the
core 317.952 by 198.720 um (specification, section RTL freeze). The
block uses every routing layer from M1 to M9, so the top routes no wire over
it.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Edge
     - Layers
     - Pins
   * - South
     - M5, M7
     - ``core_clk`` and ``core_rst_n`` at the centre, ``req_`` and ``rsp_`` either side of them, ``cmp_`` and ``cmd_`` further out, each bus in ascending bit order from west to east
   * - North
     - M5, M7
     - ``ring_in_`` and ``ring_out_`` buses, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, over the centre column

The pin-order file gives every pin of both edges in order from west to east,
with its layer. It is written at RTL freeze in the DCOH's bit order and is not
changed after that, so the DCOH's pins line up with the block's and the buses
cross the abutment without a turn. A change of the DCOH's order after RTL
freeze means a new floorplan of this block.

Obligations of the DCOH
-----------------------

The block answers every snoop without waiting on a completion, and no request
holds a set or a bank while it waits for one. That freedom from deadlock
depends on the DCOH meeting the requirements below.

1. The DCOH accepts commands and returns completions without waiting on
   requests. ``cmd_ready`` and ``cmp_valid`` must not depend on ``req_ready``
   or on a request that the DCOH has yet to send. A command can wait on
   earlier responses, and requests can wait on commands through the tracker,
   so a DCOH that held commands or completions behind its own requests could
   close a loop.
2. The DCOH completes each command within L = 48 cycles, counted from the
   transfer of the command to the transfer of its completion. The tracker
   depth is sized for this L at the full allocating workload (specification,
   section Tracker depth). A slower DCOH does not lock the block up, but
   allocations that must evict get ``RETRY`` while the tracker is full, and
   throughput falls below the specified 0.9 requests per cycle.
3. ``core_rst_n`` is asserted only together with the DCOH's own reset, and
   requests resume only after the device cache has been invalidated and every
   command sent before the reset has been dropped. A core reset empties the
   directory. If the device cache still held lines, later snoops for those
   lines would be answered ``FILTERED``, and a completion of an old command
   would retire a tracker entry of a new one.

The 7-cycle response latency holds only while ``rsp_ready`` and ``cmd_ready``
stay high (interface, section Latency and throughput), so the DCOH's snoop
tracker, which is sized for 7 cycles, should keep both high.

Clocks and resets
-----------------

``core_clk`` comes from the DCOH's clock tree at 941 ps. The block's port
budgets count from the mean clock arrival at its registers, so the top must
balance its tree to the block's clock pin such that this mean, given in the
clock table, lines up with the DCOH's registers. ``ring_clk`` runs at 100 MHz
and is asynchronous to ``core_clk``.

Each reset must be held for at least 40 ns with both clocks running. A ring
reset alone may be applied at any time and keeps the TEE state table and all
core state. In scan test, ``test_mode`` is held high, both clocks run at
100 MHz, and the reset pins control reset directly. Chain 7 is clocked by
``ring_clk`` and chains 0 to 6 by ``core_clk``.

Power feeds
-----------

VDD and VSS are fed at the M9 and M8 straps under each bump pad of the
accelerator's grid. Feed points of one rail must be at most 50 um apart in
both directions, which for the 322 by 203 um outline means eight columns
and four rows of feeds per rail, as in the sign-off's IR analysis. The M8 and M9 straps over the SRAM
tiers are the widest, and feeds should land there first.

The IR analysis takes each pad as one point feed on the M9 strap at the pad
centre. It assumes no pad area and counts no drop in the bump, the pad or its
V9 vias, so it holds for any pad that covers the strap at that point, and a
pad that lands on several straps only lowers the drop. The block keeps its
static drop within 3% per rail from these feed points. The drop from the
bumps to the feed points is the accelerator's share and adds to the block's.

Hand-off views
--------------

All views are built by ``make views`` from the final database of a clean
``make signoff`` (run 8 built every one). None is kept in the repository.
They have not yet been read back as the top will read them, so these notes
give no figure taken from them yet.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Content
     - Use at the top
   * - GDS
     - Full layout with the standard cells. The kit ships the SRAM as an abstract, so the 16 ``fakeram_256x128`` cells are empty.
     - Merged into the top's stream-out, with the SRAM layout supplied wherever the top gets its memories
   * - LEF abstract
     - Outline, pins with their layers, obstruction of M1 to M9, and the M8 and M9 straps as supply pins
     - Placement, pin access and routing of the top, and landing of the pads on the straps
   * - Liberty timing model
     - Port timing against ``core_clk`` and ``ring_clk`` at SS and FF, with the clock insertion delay included
     - Timing of the top before the flat netlist is ready
   * - Netlist
     - Flat Verilog of the final layout, with the scan chains
     - Flat sign-off timing, equivalence and gate simulation of the top
   * - SPEF
     - Parasitics extracted from the final layout
     - With the netlist, flat timing of the top
   * - SDC
     - Clocks, port budgets and exceptions for the ``func`` and ``shift`` modes
     - Budgets of the top's paths to and from the block, and the reason for every exception
   * - Clock table
     - For each SRAM at SS and FF, the clock arrival at the macro against its launching and capturing flops, with the slack of every pin, and the mean arrival at the port registers
     - Balancing the top's clock tree to the DCOH, and checking the SRAM offsets after any change of the tree
   * - Pin-order file
     - Every pin of the south and north edges, west to east, with its layer
     - Pin placement of the DCOH and the top's ring and scan wiring

The Liberty model serves only for early timing. The top's sign-off uses the
netlist with its SPEF, because the model cannot show the block's internal
paths when the top's clock arrival moves.
