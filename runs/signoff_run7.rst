Sign-off of run 7
=================

Run 7 keeps the frozen RTL and run 6's placement settings and changes what
run 6's sign-off asked for: the core clock tree (``runs/clock_trunk.rst``),
the power grid, the scan inputs' hold constraint in the flow, and the
bench's start-up and error-log checks. It went from the floorplan to GDS,
and ``signoff run signoff/jaipur_sfg.toml --record`` ran whole on it, with
the project's own checks beside it.

How it was made
---------------

The stages ran one by one from a worktree of the repository, on this
machine, with the synthesis of run 6 copied in (same RTL and synthesis
scripts). The scripts of every stage are those of the commit named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Threads
     - Result
   * - Floorplan and power grid
     - 529e0f6
     - 8
     - grid of commit 487b83b
   * - Placement
     - 529e0f6
     - 8
     - setup -19.0 ps at global placement, the same placement as run 6
   * - Clock tree and its repair
     - 529e0f6
     - 8
     - 1,741 leaf drivers behind 169 taps and 85 trunk buffers; setup +4.1 ps, hold +7.4 ps, 5,865 hold buffers (flow estimate)
   * - Global routing and its repair
     - 529e0f6
     - 8
     - no overflow, 866,141 um, setup +1.5 ps, hold met with the 10 ps margin, 748 more hold buffers
   * - Detailed routing
     - 529e0f6
     - 12
     - 0 markers after 7 passes, 75 min, 37.4 GB
   * - ECO round
     -
     -
     - not run, see below
   * - Fill, final report, GDS, views
     - 529e0f6 and cfa68d3 (no flow file differs)
     - 8
     - flow IR estimate 0.98%
   * - ``signoff run --record``, own checks
     - bc64319
     - 12
     - below

The router's passes::

    pass 0   20,241 markers   25.4 min
    pass 1    2,080           26.9 min
    pass 2    1,074           10.0 min
    then 6, 1, 1 and 0

The ECO round was not run on run 7. On run 6's routed database its repair
found what sign-off found (hold at FF -5.49 ps at 15 endpoints, 17 slow
pins, shift hold from the scan inputs -64.4 ps at SS) and placed 586 cells,
but this OpenROAD routes every net again on a routed database: with the
wires of untouched nets left in place, the router had 716,482 violations at
30% of its first pass, against 4,046 in run 6's own first pass. The ECO now
destroys every signal wire and routes from the guides, which costs a second
detailed route.

That ECO was then tried on a copy of run 7's routed database at commit
b96cdb1 (12 threads, 78 minutes), after the sign-off run and outside the
signed-off database. Its own extraction matched sign-off before the round
(hold at FF -1.68 ps at ``tracker.probe_line[152]`` SI, slew 342.12 ps at
``_099235_/B``). It changed 653 cells (258 hold buffers, scan input and
slew buffers), and its router went as the first one did (20,241 markers
after pass 0, then 2,132, 1,054, 20, 3, 3 and 0), with no antenna
violation. Extracted again after the route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup, SS
     - +1.6 ps
     - -0.02 ps
   * - Hold, SS and FF
     - met and -1.7 ps
     - +15.9 and +7.9 ps
   * - Slew misses at SS
     - 23 pins, worst 342.1 ps
     - 3 pins, worst 322.8 ps (clock gate enables in the tracker)

Fill, GDS and sign-off were not run on that database. The next round
needs setup margin in its hold repair and the three enable nets in its slew
list.

Own checks
----------

On the final database and netlist (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - Run 7
   * - Scan shift, 8 chains
     - pass
     - pass
   * - Four-state simulation
     - pass
     - pass
   * - Skew over registers and SRAM clock pins, SS
     - 88.7 ps, fail
     - 83.1 ps, fail (limit 80)
   * - Insertion delay, SS
     - 432.3 ps, fail
     - 336.3 ps, pass (limit 350)
   * - Clock table, worst FF input hold
     - +0.9 ps
     - +2.6 ps
   * - SRAM offsets inside 30 to 40 ps at SS
     - 7 of 16
     - 5 of 16
   * - Hold buffers, share of cell area
     - 7.03% (11,927)
     - 4.02% (6,613)
   * - SLVT share of cells
     - 5.07%
     - 5.49%
   * - Standard cells, fill and taps left out
     - 83,222, 12,369 um2
     - 76,382, 11,981 um2
   * - Utilization of the core
     - 55.1%
     - 54.5%

The skew script reads registers from 273.2 to 336.3 ps and SRAM clock pins
from 253.2 to 282.7 ps::

    earliest end:    253.2 ps  g_bank[3].bank.g_sram[2].sram.macro/clk
    latest end:      336.3 ps  g_bank[2].bank.g_compare[1].data[42]$_DFF_P_/CLK
    registers:       273.2 to   336.3 ps, spread 63.2 ps
    skew:               83.1 ps over registers and SRAM clock pins (limit 80)

The two SRAMs of bank 3 in the lower tier are clocked 40 ps ahead of their
launching registers, the top of the planned offset, while the registers
spread 63 ps against the planned 40. The flow's estimate had put that spread
at 48 ps before routing.

Sign-off run
------------

``signoff run signoff/jaipur_sfg.toml -j 12 --record`` on the final
database, 34 minutes::

    SIGNOFF OPEN jaipur_sfg (not signed off): 26 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - Run 7
   * - slack
     - hold func FF -5.5 ps at 15 endpoints; shift -63.2 ps at SS from the scan inputs
     - hold func and shift FF -1.7 ps at 3 of 34,146 endpoints (-3.5 ps in all); setup +1.6 ps
   * - electrical
     - 17 pins at 0.391 ns (limit 0.32); 8 scan inputs without a buffer
     - 23 pins at 0.342 ns
   * - clocks
     - clock-pin slew at TT 68.3 ps (limit 60) at 313 pins
     - pass
   * - ir
     - VDD within the limit, VSS 3.0026%
     - VDD 1.08%, VSS 1.61%
   * - drc
     - 442 markers of M6.W.2
     - pass (on 139 of the die's 693 windows)
   * - gatesim
     - start-up check of the bench failed from random starts
     - 24 of 24 runs pass
   * - lvs, power, routing, mutants, rtl, equiv, crossings
     - pass
     - pass
   * - record
     - no row
     - 18 figures written to runs/signoff.csv

The figures of the run: setup slack +0.0016 ns, hold slack -0.0017 ns,
power 133.7 mW (an estimate, since the SRAMs count as the 4 mW each that
the specification assumes), cell area 11,981 um2, 68,608 timed endpoints.

The scan inputs now meet hold in shift, because the flow's constraints time
them as shift mode does and its hold repair padded them. The electrical
check no longer reports the scan inputs, most likely because the hold
buffers now stand between each port and its first flop. The TT clock-pin
slew passes with ``ICGx3`` copies of at most 12 registers. The grid's M6
pads now stay within 640 nm, and its denser M8 straps with the row-end M5
pairs took the worst drop from 21 to 11.3 mV. The bench now waits for the
first core reset to act before it judges the ports, and checks the error
log's order per bank and set, as the interface specifies.

What was not checked: the deck ran on 139 of the 693 windows of the die,
as the sign-off command samples them, so the other windows are unread. The
equivalence of the final netlist rests on random cycles for 26 of 48,953
compare points (the wait-slot opcode registers), as in run 6.

Open
----

- Hold at FF, -1.7 ps at 3 endpoints, and the 23 slow pins on long nets are
  for the ECO round. Its trial above mended hold and 20 of the slow pins in
  its own extraction but left setup 0.02 ps short and 3 pins over.
- Skew, 83.1 ps against 80: see runs/clock_trunk.rst.
- 11 of 16 SRAM offsets lie outside 30 to 40 ps at SS (the clock table's
  setup and hold pass at every pin).
