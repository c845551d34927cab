Jaipur-SFG integration notes
============================

Jaipur-SFG is delivered as a hard block for the accelerator's top, one
instance beside the DCOH of each x16 port. The DCOH abuts its south edge,
where all four DCOH channels have their pins, and the register ring and the
scan ports leave from the north edge. These notes give what the top and the
DCOH must do for the block to work, and how the hand-off views are used. The
ports and their behaviour are specified in the interface document.

Figures below come from run 9, the clean ``make signoff`` at cbf8cff, and
from the views that ``make views`` rebuilt at 2e2c073 from run 9's final
database, unless a line names another run. Figures that depend on the SRAM are
estimates, because the kit's ``fakeram_256x128`` has a typical-only timing
view (derated by 10%) and no power view (4 mW per SRAM is assumed).

Outline and placement
---------------------

The outline is fixed at RTL freeze. The die is 322.272 by 203.040 um
(1.6:1) and is placed unrotated (R0), long side south against the DCOH. The
core is inset 2.16 um on the east and west edges and sits between the pin
rows on the south and north edges, so the top needs no halo of its own on
any side. The DCOH may abut the south edge directly.

The block routes signals on M1 to M7 and carries power on M1, M2, M5, M6, M8
and M9. The LEF abstract obstructs M1 to M7 over the whole core width and the
full height, so the top routes no wire on those layers over the block. On M8
only the block's 71 horizontal straps are obstructed, and M9 holds only the
supply pins, so the top may route power or long wires on M8 and M9 between
them. The 2.16 um strips at the east and west die edges are free of the
block's shapes. The sixteen SRAMs and their 1.5 um halos lie inside the core
and need nothing from the top.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - Edge
     - Layers
     - Span and pitch
     - Pins
   * - South
     - M5, M7
     - 220 pins, x = 76.176 to 286.4 um, 0.96 um apart, M5 and M7 alternating
     - ``cmp_`` at the west end, then ``req_``, ``core_clk`` and ``core_rst_n`` at the centre, ``rsp_``, and ``cmd_`` at the east end, each bus in ascending bit order from west to east
   * - North
     - M5, M7
     - 38 pins, x = 134.496 to 187.776 um, 1.44 um apart
     - ``scan_in``, ``test_mode``, ``scan_en``, ``ring_in_``, ``ring_clk``, ``ring_rst_n``, ``ring_out_``, ``scan_out``

The pins are 0.384 um deep from the die edge, 24 nm wide on M5 and 32 nm on
M7. The pin-order file gives every pin of both edges in order from west to
east, with its layer. It is written at RTL freeze in the DCOH's bit order and
is not changed after that, so the DCOH's pins line up with the block's and
the buses cross the abutment without a turn. A change of the DCOH's order
after RTL freeze means a new floorplan of this block.

Power hookup
------------

VDD and VSS are fed at the M9 straps under each bump pad of the
accelerator's grid. The LEF gives the straps as the supply pins: 29 vertical
M9 shapes per rail, about 10.8 um apart and running the full core height, 1.6 um
wide over the bank slots (20 per rail) and 0.8 um wide over the centre column
(9 per rail). Feed points of
one rail must be at most 50 um apart in both directions, which for this
outline means eight columns and four rows of feeds per rail, as in the
sign-off's IR analysis. The M8 and M9 straps over the SRAM tiers are the
widest, and feeds should land there first.

The IR analysis takes each pad as one point feed on the M9 strap at the pad
centre. It assumes no pad area and counts no drop in the bump, the pad or its
V9 vias, so it holds for any pad that covers the strap at that point, and a
pad that lands on several straps only lowers the drop. The block's static
drop from these feed points is 1.09% on VDD and 1.62% on VSS at the typical corner (0.70 V), within
its 3% per rail. This is an estimate, because it rests on 4 mW per SRAM and
on the power of the sign-off workload (134.0 mW in all at TT, of which the sign-off
counts 112.0 mW in the SRAMs). The drop from the bumps to the feed points is the accelerator's
share and adds to the block's.

Clocks
------

``core_clk`` enters at the south pin at x = 160.656 um on M5, and
``ring_clk`` at the north pin at x = 161.856 um on M7. The table gives the
block's own insertion delay, from its clock pin to the clock pins of its
sinks, with extracted parasitics and without the on-chip variation derate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay (ps)
     - SS
     - FF
     - Source
   * - ``core_clk``, mean at the port registers
     - 287.3
     - 183.7
     - sign-off clock check
   * - ``core_clk``, registers, earliest to latest
     - 274.6 to 321.5
     - 172.3 to 213.8
     - skew check
   * - ``core_clk``, SRAM clock pins, earliest to latest (estimate)
     - 256.2 to 273.8
     - 157.7 to 179.9
     - skew check
   * - ``ring_clk``, mean at its registers
     - 68.9
     - 43.7
     - sign-off clock check

The port budgets count from the mean arrival at the port registers, so the
top must balance its tree such that the DCOH's port registers see
``core_clk`` at the same time as the block's port registers, that is, the
block's clock pin must be reached earlier than the DCOH's registers by the
mean in the table. The Liberty model carries this insertion delay in its
arcs, so timing the top with the model needs no latency of its own.
``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. The block
needs no phase relation between them.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each must be held low for at least 40 ns with both clocks running. A
ring reset alone may be applied at any time. It clears the ring framing and
its half of the crossing and keeps the TEE state table and every core state.
``core_rst_n`` is asserted only together with the DCOH's own reset (below).
After ``core_rst_n`` is released the banks write zeros to all 256 sets, and
``req_ready`` stays low for those 256 cycles. The interface document, section
Resets, gives what each port shows during a reset.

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
tracker, which is sized for 7 cycles, should keep both high. It also holds
only for requests within the bank load of the interface. The DCOH keeps a
3-bit load per bank, which falls by 1 in every ``core_clk`` cycle down to 0
and rises by 2, to at most 7, with each request sent to that bank, whatever
the request turns out to do. A request sent with its bank's load above 4
after it, or while an earlier request of its bank is still unanswered 8
cycles after its transfer, may be answered later than 7 cycles, and the
snoop tracker must allow for that or hold the request back.

Port budgets
------------

Every DCOH port is registered at the pins with no logic in front of the
register or behind it, so the budgets below are nearly all wire and
register. They count from the mean ``core_clk`` arrival at the port
registers. The same budgets are in the functional SDC and were used for the
Liberty model.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - Ports
     - Input delay
     - Output delay
     - Driving cell
     - Load
   * - ``req_``, ``rsp_ready``, ``cmd_ready``, ``cmp_`` inputs
     - 380 ps max, 0 min
     -
     - ``BUFx2_ASAP7_75t_L``
     -
   * - ``req_ready``, ``rsp_``, ``cmd_``, ``cmp_ready`` outputs
     -
     - 330 ps max, 0 min
     -
     - 4 fF
   * - ``ring_in_`` inputs, ``ring_out_`` outputs
     - 4.5 ns max, 0 min
     - 4.5 ns max, 0 min
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``core_clk``, ``ring_clk``
     -
     -
     - ``BUFx4_ASAP7_75t_L``
     -

The Liberty model was written from the same constraints without the driving
cells, so that the top's own drivers set the input transition. The table in
section Timing model compares it with the block's own timing.

Scan
----

Scan is full scan with 8 chains. ``test_mode`` is static, low in functional
operation and high for the whole of scan test. It bypasses the two reset
synchronizers, so the reset pins act directly, and it lets ``scan_en`` enable
every clock gate. In shift both clocks run at 100 MHz with ``scan_en`` high.
Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``ring_clk``, so no
chain crosses between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Polarity from ``scan_in`` to ``scan_out``
   * - 0
     - ``core_clk``
     - 2,172
     - non-inverting
   * - 1
     - ``core_clk``
     - 2,173
     - inverting
   * - 2
     - ``core_clk``
     - 2,172
     - non-inverting
   * - 3
     - ``core_clk``
     - 2,172
     - non-inverting
   * - 4
     - ``core_clk``
     - 2,172
     - non-inverting
   * - 5
     - ``core_clk``
     - 2,173
     - inverting
   * - 6
     - ``core_clk``
     - 2,172
     - non-inverting
   * - 7
     - ``ring_clk``
     - 67
     - inverting

Every scan flop shifts through its inverting output, so a chain inverts when
it holds an odd number of flops. The scan chain file gives every flop of
each chain in shift order from ``scan_in``, for the ATPG to read with the
netlist. In ``shift`` the ``scan_in`` and ``scan_out`` pins have 4.5 ns
budgets against the mean clock arrival, like the ring pins.

Timing model
------------

The Liberty models (``jaipur_sfg_slow.lib`` at SS, 0.63 V, 100 C and
``jaipur_sfg_fast.lib`` at FF, 0.77 V, 0 C) hold, for every functional
input, setup and hold against its clock and, for every output, a
clock-to-output arc, all measured from the clock edge at the block's clock
pin, so the block's insertion delay is inside them. ``core_clk`` and
``ring_clk`` are the related clocks, as the functional SDC gives them. The
reset pins and ``scan_in`` have setup arcs only, and ``scan_en`` and
``test_mode`` have none, because the functional mode holds them constant.
VDD and VSS are power pins, and the area is the die's.

The table sets the model against the block's own timing on its extracted
netlist, for the same ports with no external load, at SS and FF
(``make model-compare`` on run 9's views). An input's figure is its setup or hold time
and an output's its clock-to-output time. The difference is the model's value
less the netlist's.

.. list-table:: Model against netlist, run 9 (ps)
   :header-rows: 1
   :widths: 20 16 10 10 10 10 10 10

   * - Port
     - Figure
     - SS netlist
     - SS model
     - SS diff.
     - FF netlist
     - FF model
     - FF diff.
   * - ``req_valid``
     - setup
     - -137.5
     - -154.6
     - -17.1
     - -97.2
     - -107.6
     - -10.4
   * - ``req_valid``
     - hold
     - 215.0
     - 197.2
     - -17.9
     - 144.2
     - 133.3
     - -10.8
   * - ``req_addr[45]``
     - setup
     - -100.2
     - -120.9
     - -20.6
     - -84.4
     - -96.7
     - -12.3
   * - ``req_addr[45]``
     - hold
     - 181.8
     - 161.4
     - -20.4
     - 134.9
     - 122.2
     - -12.7
   * - ``req_ready``
     - clock to output, late
     - 474.7
     - 474.7
     - 0.0
     - 273.9
     - 273.9
     - 0.0
   * - ``req_ready``
     - clock to output, early
     - 404.3
     - 421.4
     - 17.1
     - 237.8
     - 247.0
     - 9.2
   * - ``rsp_valid``
     - clock to output, late
     - 442.4
     - 442.4
     - 0.0
     - 263.4
     - 263.4
     - 0.0
   * - ``rsp_valid``
     - clock to output, early
     - 376.5
     - 396.2
     - 19.8
     - 227.2
     - 237.8
     - 10.6
   * - ``rsp_victim_addr[45]``
     - clock to output, late
     - 451.7
     - 451.7
     - 0.0
     - 269.1
     - 269.1
     - 0.0
   * - ``rsp_victim_addr[45]``
     - clock to output, early
     - 390.2
     - 408.6
     - 18.4
     - 233.6
     - 243.4
     - 9.9
   * - ``rsp_ready``
     - setup
     - 126.7
     - 96.6
     - -30.0
     - 59.3
     - 40.9
     - -18.4
   * - ``rsp_ready``
     - hold
     - 199.2
     - 180.3
     - -18.9
     - 139.8
     - 128.2
     - -11.6
   * - ``cmd_valid``
     - clock to output, late
     - 455.9
     - 455.9
     - 0.0
     - 270.8
     - 270.8
     - 0.0
   * - ``cmd_valid``
     - clock to output, early
     - 387.6
     - 406.2
     - 18.6
     - 234.0
     - 244.1
     - 10.1
   * - ``cmd_addr[45]``
     - clock to output, late
     - 497.4
     - 497.4
     - 0.0
     - 293.0
     - 293.0
     - 0.0
   * - ``cmd_addr[45]``
     - clock to output, early
     - 423.2
     - 442.4
     - 19.2
     - 254.2
     - 264.0
     - 9.8
   * - ``cmd_ready``
     - setup
     - 109.0
     - 79.4
     - -29.6
     - 51.0
     - 32.8
     - -18.2
   * - ``cmd_ready``
     - hold
     - 200.2
     - 181.3
     - -19.0
     - 139.1
     - 127.5
     - -11.7
   * - ``cmp_valid``
     - setup
     - -143.6
     - -161.2
     - -17.6
     - -101.2
     - -111.8
     - -10.7
   * - ``cmp_valid``
     - hold
     - 224.1
     - 205.8
     - -18.3
     - 147.9
     - 136.9
     - -11.0
   * - ``cmp_tid[4]``
     - setup
     - -147.2
     - -164.8
     - -17.5
     - -97.3
     - -108.2
     - -10.9
   * - ``cmp_tid[4]``
     - hold
     - 234.5
     - 216.5
     - -18.1
     - 146.3
     - 135.1
     - -11.2
   * - ``cmp_ready``
     - clock to output, late
     - 447.2
     - 447.2
     - 0.0
     - 263.5
     - 263.5
     - 0.0
   * - ``cmp_ready``
     - clock to output, early
     - 381.1
     - 397.5
     - 16.3
     - 228.2
     - 237.3
     - 9.1
   * - ``ring_in_data[7]``
     - setup
     - 291.7
     - 274.3
     - -17.4
     - 151.7
     - 141.8
     - -9.9
   * - ``ring_in_data[7]``
     - hold
     - 10.1
     - 4.6
     - -5.6
     - 13.9
     - 10.5
     - -3.4
   * - ``ring_in_frame``
     - setup
     - 357.8
     - 337.3
     - -20.5
     - 181.8
     - 170.5
     - -11.3
   * - ``ring_in_frame``
     - hold
     - -0.3
     - -6.5
     - -6.2
     - 9.9
     - 6.1
     - -3.8
   * - ``ring_out_data[7]``
     - clock to output, late
     - 186.2
     - 186.2
     - 0.0
     - 105.3
     - 105.3
     - 0.0
   * - ``ring_out_data[7]``
     - clock to output, early
     - 158.3
     - 167.3
     - 9.0
     - 90.8
     - 95.2
     - 4.5

The model reproduces the late clock-to-output exactly. Three differences
come from how OpenSTA writes the model, and the top should allow for them
until it times the block with the netlist and SPEF.

- The input setup and hold times carry no on-chip variation derate, so they
  are optimistic by about 5% of the internal path and clock latency, up to
  30 ps at SS (``rsp_ready``) and 18 ps at FF.
- Each output has one clock-to-output arc, from the late analysis, which the
  top also uses for hold. The early clock-to-output of the netlist is up to
  37 ps shorter at SS and 21 ps at FF (``cmd_tid[4]``), so a hold check at the
  DCOH should subtract that much.
- The reset and scan ports are bounded in the block by ``set_max_delay
  -ignore_clock_latency``. The model folds the clock latency into their arcs,
  so their figures are wrong by about the insertion delay and should not be
  used. In functional operation these ports carry no timed transfer, since
  the resets pass a synchronizer and scan is idle, and in scan shift the
  ``shift`` SDC gives their budgets.

Hand-off views
--------------

All views are built by ``make views`` from the final database. Each was
read back as the top will read it (``make read-views``, which runs
``scripts/read_views.py`` on run 9's views), with what follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Read back
   * - LEF abstract
     - Read into OpenROAD with the platform's technology LEF: class BLOCK, 322.272 by 203.040 um. All 258 signal pins lie on their planned edge and layer and in the order of the pin-order file (220 south, 38 north, none east or west). M1 to M7 are obstructed over the whole core, M8 along the 71 straps, and the threshold-implant layers over the core. VDD and VSS have 29 M9 shapes each.
   * - GDS
     - One top cell ``jaipur_sfg`` whose bounding box is the die. It holds the 16 ``fakeram_256x128`` instances (an empty cell, since the kit has only the abstract), the logic cells, 146,185 filler and decap cells, 8,138 tap cells and no metal fill. Its masters and their counts equal the netlist's. It is the flow's GDS byte for byte.
   * - Netlist
     - Module ``jaipur_sfg`` with 77,204 instances, 16 of them SRAMs. The 8 scan chains were traced from ``scan_in`` to ``scan_out`` through the scan flops and their repeaters and hold the lengths above, in the order of the scan chain file. It is byte-identical to the netlist that the sign-off wrote from the database and simulated.
   * - SPEF
     - 79,340 nets with 119.0 pF in all, one for every net of the netlist with two or more pins. It was extracted with the platform's OpenRCX rules, which hold one nominal RC model (index 0) and name no corner, so it serves both SS and FF, as in the sign-off.
   * - Liberty
     - See section Timing model. Every functional input has setup and hold arcs and every output a clock-to-output arc, against the clock that the functional SDC gives the port.
   * - SDC
     - ``func`` and ``shift`` as signed off, written by OpenSTA with every command resolved. The port budgets are referred to the port registers' mean clock arrival through ``-reference_pin`` on one internal clock pin per clock, so they hold with the netlist and not with the Liberty model.
   * - Pin-order file
     - Unchanged since RTL freeze, and equal to the LEF's pin order.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - View
     - File under ``build/views``
     - Make target
     - Made by
   * - GDS
     - ``jaipur_sfg.gds``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - LEF abstract
     - ``jaipur_sfg.lef``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - Liberty, SS and FF
     - ``jaipur_sfg_slow.lib``, ``jaipur_sfg_fast.lib``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - Netlist
     - ``jaipur_sfg.v``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - SPEF
     - ``jaipur_sfg.spef``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - SDC, ``func`` and ``shift``
     - ``jaipur_sfg_func.sdc``, ``jaipur_sfg_shift.sdc``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - SDC of the timing model
     - ``jaipur_sfg_model.sdc``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - Pin-order file
     - ``jaipur_sfg_pin_order.txt``
     - ``make views``
     - written at RTL freeze, copied by ``make views``
   * - Scan chains
     - ``jaipur_sfg_scan_chains.txt``
     - ``make views``
     - run 9's database, ``make views`` at 2e2c073
   * - Clock table
     - ``jaipur_sfg_clock_table.rst``
     - ``make clock-table``
     - run 9's database, ``make clock-table`` at 2e2c073

The Liberty model serves only for early timing. The top's sign-off uses the
netlist with its SPEF, because the model cannot show the block's internal
paths when the top's clock arrival moves.
