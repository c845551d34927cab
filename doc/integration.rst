Jaipur-SFG integration notes
============================

Jaipur-SFG is delivered as a hard block for the accelerator's top, one
instance beside the DCOH of each x16 port. The DCOH abuts its south edge,
where all four DCOH channels have their pins, and the register ring and the
scan ports leave from the north edge. These notes give what the top and the
DCOH must do for the block to work, and how the hand-off views are used. The
ports and their behaviour are specified in the interface document.

Figures below come from run 19, ``make signoff`` at bb89fbe in a clean
clone, and from the views that it built from run 19's final database, unless
a line names another run. Figures that depend on the SRAM are
estimates, because the kit's ``fakeram_256x128`` has a typical-only timing
view (derated by 10%) and no power view (4 mW per SRAM is assumed).

Outline and placement
---------------------

The outline is fixed at RTL freeze. The die is 322.272 by 203.040 um
(1.6:1) and is placed unrotated (R0), long side south against the DCOH. The
core is inset 2.16 um on the east and west edges and sits between the pin
rows on the south and north edges, so the top needs no halo of its own on
any side. The DCOH may abut the south edge directly.

The block routes signals on M2 to M7 (run 19's route has no M1 signal
wire) and carries power on M1, M2, M5, M6, M8 and M9. The LEF abstract obstructs M1 to M7 over the whole core width and the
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
drop from these feed points is 1.11% on VDD and 1.62% on VSS at the typical corner (0.70 V), within
its 3% per rail. This is an estimate, because it rests on 4 mW per SRAM and
on the power of the sign-off workload (133.9 mW in all at TT, of which the sign-off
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
     - 282.6
     - 181.1
     - sign-off clock check
   * - ``core_clk``, registers, earliest to latest
     - 263.0 to 316.0
     - 165.4 to 204.5
     - skew check
   * - ``core_clk``, SRAM clock pins, earliest to latest (estimate)
     - 249.8 to 276.4
     - 154.5 to 183.7
     - skew check
   * - ``ring_clk``, mean at its registers
     - 65.9
     - 40.6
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
only for requests that meet no bank contention, and one of the interface's
conditions for that is a bank load. The DCOH keeps a 3-bit load per bank,
which falls by 1 in every ``core_clk`` cycle down to 0 and rises by 2, to at
most 7, with each request sent to that bank, whatever the request turns out to
do. A request that meets bank contention as the interface defines it (section
Latency and throughput), for example one sent with its bank's load above 4
after it, or to a set that a request used in the 8 cycles before it, may be
answered later than 7 cycles. The snoop tracker must allow for that or hold
the request back.

Release 1.1
^^^^^^^^^^^

Release 1.1 gives the DCOH two bounds that release 1.0 does not, both while
``rsp_ready`` and ``cmd_ready`` stay high and no lock flush is active or
pending (interface, section Latency and throughput). A device request that
found its line pending is answered within 160 cycles of the transfer of its
line's completion, however much traffic the DCOH sends to its bank or its set.
Any other request of that bank that is not parked and does not find its line
pending keeps the 128-cycle bound, counted from its transfer or from the
answer of a wait-slot request of its bank that waited while it was unanswered,
whichever is later. A DCOH that times out its requests should count the wait
from these points. The 7-cycle rule is unchanged, because a request with one
of its bank's requests in the wait slot already meets contention.

Release 1.1 also logs ``EVICT`` requests that the block can judge. An
``EVICT`` that finds its line pending for another TEE is logged with code 1 as
it starts to wait, and a parked ``EVICT`` that finds another TEE's line at its
replay is logged with code 7 (interface, section Outcome of a request).
Software reading a code 7 record knows the requesting TEE and the line, and
the line's page tells which TEE may hold it. An ``EVICT`` answered ``RETRY``
writes no record and is judged as a fresh request when it is sent again. If
the line has meanwhile been granted to another TEE and made pending for it,
the resent evict writes a code 1 record that names a stale evict. If another
TEE holds the line, the evict is answered ``REJECT`` and logged with code 1,
as in release 1.0. The DCOH avoids both by dropping an ``EVICT`` answered
``RETRY`` once it has received a command for that line and TEE, since the
command writes the line back anyway.

In release 1.0 an ``EVICT`` repeated from the wait slot that hits a line of
its own TEE invalidates the entry, even if the entry is a newer grant of the
line to that TEE. With release 1.0 the DCOH should therefore not send a
request of a TEE for a line while that TEE's ``EVICT`` of the line is
unanswered. Release 1.1 answers such an evict ``FILTERED`` without a directory
change.

Release 2.0
^^^^^^^^^^^

Release 2.0 is a new layout of release 1.1's logic with repairs at the
ports, and it keeps every rule of release 1.1 above.

- A response waits at most 16 cycles in which ``rsp_ready`` is high, whatever
  the pattern of ``rsp_ready``. In releases 1.0 and 1.1 a response can wait
  for as long as requests keep coming while ``rsp_ready`` has gaps, so a DCOH
  that lowers ``rsp_ready`` often should not use those releases without a
  timeout of its own.
- A command waits only for the responses that were on their way out when
  its tracker entry was written, at most the first two responses transferred
  after that edge (interface, section Ordering and sharing). Once they have
  been transferred it is sent within 26 cycles in which ``cmd_ready`` is
  high. The DCOH still sees a grant before any command for the granted line,
  but an eviction command can now come before the response that names its
  victim, which is common while ``rsp_ready`` has gaps. A DCOH that pairs
  eviction commands with the responses that name their victims must allow
  either to come first. In releases 1.0 and 1.1 no command
  leaves while ``rsp_ready`` is low in every other cycle under steady
  traffic, and a command can wait without bound while ``cmd_ready`` has gaps.
- A lock flush that starts while no other walk is active or pending ends
  within 78,824 + 250 N cycles of the register write that starts it, for N
  lines of the TEE in the directory, while ``cmd_ready`` is high,
  ``rsp_ready`` is high in at least one cycle of every two and the DCOH
  completes each command within L = 48 cycles (interface, section Lock
  flush). For a TEE that holds the whole directory (12,288 lines) that is
  about 3.15 million cycles, or 3.0 ms. Software that waits for a lock can
  time out from this. In releases 1.0 and 1.1 a walk can stall while other
  TEEs' evictions keep the tracker full.
- The tracker serves the banks in turn, so a bank is no longer kept at
  ``RETRY`` by evictions in lower-numbered banks. During a lock flush an
  allocation that must evict can get ``RETRY`` while the walker waits for the
  last free tracker entry of its bank, and is sent again as any other
  ``RETRY``.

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
     - 2,176
     - non-inverting
   * - 1
     - ``core_clk``
     - 2,176
     - non-inverting
   * - 2
     - ``core_clk``
     - 2,176
     - non-inverting
   * - 3
     - ``core_clk``
     - 2,177
     - inverting
   * - 4
     - ``core_clk``
     - 2,176
     - non-inverting
   * - 5
     - ``core_clk``
     - 2,176
     - non-inverting
   * - 6
     - ``core_clk``
     - 2,176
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

Each corner has two Liberty models of cell ``jaipur_sfg``:
``jaipur_sfg_slow.lib`` and ``jaipur_sfg_slow_min.lib`` at SS (0.63 V,
100 C), and ``jaipur_sfg_fast.lib`` and ``jaipur_sfg_fast_min.lib`` at FF
(0.77 V, 0 C). The main library serves max analysis and the min library
min analysis. They differ only in the clock-to-output tables, which hold
the block's latest time in the main library and its earliest in the min
library. In OpenSTA the top reads them as::

    read_liberty -max jaipur_sfg_slow.lib
    read_liberty -min jaipur_sfg_slow_min.lib

or with ``define_scene -liberty_max`` and ``-liberty_min``.

Every functional input has setup and hold against its clock, and every
output a clock-to-output arc, all measured from the clock edge at the
block's clock pin, so the block's insertion delay is inside them.
``core_clk`` and ``ring_clk`` are the related clocks, as the functional SDC
gives them. The reset pins and ``scan_in`` have setup arcs only, and
``scan_en`` and ``test_mode`` have none, because the functional mode holds
them constant. VDD and VSS are power pins, and the area is the die's.

The clock-to-output arcs are nominal. The top must derate them like its own
cells, and with the block's 0.95 early and 1.05 late they give back the
block's own times. The setup, hold and clock tree arcs already carry the
block's derate, and the top does not derate them. The clock tree arcs give
the block's earliest and latest insertion delay with that derate
(``core_clk`` at SS: 222.6 to 322.9 ps for a rising edge), so they are
wider than the nominal figures in section Clocks.

The block bounds the resets and ``scan_in`` by a path delay that ignores
clock latency. Their setup arcs hold the whole internal delay to the first
flop plus its check, with no insertion delay taken off. They therefore
hold when the top times these ports by a path delay, as the block does,
and are pessimistic by the insertion delay when it times them against the
clock. For the same reason the ``scan_out`` clock-to-output includes the
insertion delay, which makes it 34 to 312 ps pessimistic against a path
delay. In scan shift the ``shift`` SDC gives these ports' budgets, and
``scan_in`` has no hold arc in the model.

``make model-compare`` sets both models of each corner against the block's
own extracted timing, with no external load, and fails if any arc is
optimistic. On run 19's views every figure equals the netlist's or lies on
its safe side, by at most 0.02 ps, except ``scan_out`` as above.

.. list-table:: Model less netlist on run 19's views, range over each class (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - Safe side
     - SS
     - FF
   * - ``core_clk`` inputs (88)
     - setup, hold
     - at least 0
     - 0.01
     - 0.01
   * - ``core_clk`` outputs (130)
     - clock to output, late
     - at least 0
     - 0.01 to 0.02
     - 0.01 to 0.02
   * - ``core_clk`` outputs
     - clock to output, early
     - at most 0
     - -0.01 to 0.00
     - -0.01 to 0.00
   * - ``ring_clk`` inputs (9)
     - setup, hold
     - at least 0
     - 0.01
     - 0.01
   * - ``ring_clk`` outputs (9)
     - clock to output, late and early
     - at least 0 and at most 0
     - 0.01 and -0.01
     - 0.01 and -0.01
   * - resets (2), ``scan_in`` (8)
     - setup against the path delay
     - at most 0
     - -0.01
     - -0.01
   * - ``scan_out`` (8)
     - clock to output against the path delay
     - at most 0
     - -312.1 to -54.7
     - -203.3 to -34.0
   * - clock pins (2)
     - insertion delay, earliest and latest
     - at most 0 and at least 0
     - -0.01 and 0.01
     - -0.01 and 0.01

A top that reads only the main library, as a flow with one library list a
corner does, gets the late clock-to-output for hold too. It must then take
the following from the model's early clock-to-output (run 9's database).

.. list-table:: Margin without the min library (ps)
   :header-rows: 1

   * - Outputs
     - SS
     - FF
   * - ``core_clk``
     - 37
     - 21
   * - ``ring_clk``
     - 10
     - 5

The Liberty model serves only for early timing. The top's sign-off uses
the netlist with its SPEF.

Hand-off views
--------------

All views are built by ``make views`` from the final database. Each was
read back as the top will read it (``make read-views``, which runs
``scripts/read_views.py`` on run 19's views), with what follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Read back
   * - LEF abstract
     - Read into OpenROAD with the platform's technology LEF: class BLOCK, 322.272 by 203.040 um. All 258 signal pins lie on their planned edge and layer and in the order of the pin-order file (220 south, 38 north, none east or west). M1 to M7 are obstructed over the whole core, M8 along the 71 straps, and the threshold-implant layers over the core. VDD and VSS have 29 M9 shapes each.
   * - GDS
     - One top cell ``jaipur_sfg`` whose bounding box is the die. It holds the 16 ``fakeram_256x128`` instances (an empty cell, since the kit has only the abstract), the logic cells, 146,269 filler and decap cells, 8,138 tap cells and no metal fill. Its masters and their counts equal the netlist's. It is the flow's GDS byte for byte.
   * - Netlist
     - Module ``jaipur_sfg`` with 76,861 instances, 16 of them SRAMs. The 8 scan chains were traced from ``scan_in`` to ``scan_out`` through the scan flops and their repeaters and hold the lengths above, in the order of the scan chain file. It is byte-identical to the netlist that the sign-off wrote from the database and simulated.
   * - SPEF
     - 78,997 nets with 131.3 pF in all, one for every net of the netlist with two or more pins. It was extracted with the platform's OpenRCX rules, which hold one nominal RC model (index 0) and name no corner, so it serves both SS and FF, as in the sign-off.
   * - Liberty
     - See section Timing model. Every functional input has setup and hold arcs and every output a clock-to-output arc, against the clock that the functional SDC gives the port. The readback read the min libraries too, with the same pins and arc kinds as the main ones.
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
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - LEF abstract
     - ``jaipur_sfg.lef``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - Liberty, SS and FF
     - ``jaipur_sfg_slow.lib``, ``jaipur_sfg_fast.lib``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - Liberty for min analysis, SS and FF
     - ``jaipur_sfg_slow_min.lib``, ``jaipur_sfg_fast_min.lib``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - Netlist
     - ``jaipur_sfg.v``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - SPEF
     - ``jaipur_sfg.spef``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - SDC, ``func`` and ``shift``
     - ``jaipur_sfg_func.sdc``, ``jaipur_sfg_shift.sdc``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - SDC of the timing model
     - ``jaipur_sfg_model.sdc``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - Pin-order file
     - ``jaipur_sfg_pin_order.txt``
     - ``make views``
     - written at RTL freeze, copied by ``make views``
   * - Scan chains
     - ``jaipur_sfg_scan_chains.txt``
     - ``make views``
     - run 19's database, ``make signoff`` at bb89fbe in a clean clone
   * - Clock table
     - ``jaipur_sfg_clock_table.rst``
     - ``make clock-table``
     - run 19's database, ``make clock-table`` inside the same ``make signoff``

The Liberty model serves only for early timing. The top's sign-off uses the
netlist with its SPEF, because the model cannot show the block's internal
paths when the top's clock arrival moves.
