Hand-off views of run 9, read back
==================================

The views were rebuilt with ``make views`` at 2e2c073 from run 9's final
database, and the clock table with ``make clock-table``. Against the views
of run 9's own ``make signoff`` (cbf8cff) three things changed in the view
step, each found by reading run 8's views back:

- The LEF's blanket obstruction of M8 and M9 covered the M9 supply pins on
  which the top's pads land. M8 is now obstructed along the block's 71
  straps and M9 holds only the pins.
- The Liberty models gave VDD and VSS as plain inputs and the standard
  cells' area (34,101 um2). They now give them as power pins with a voltage
  map, and the die's 65,434 um2.
- The models were written with the SDC's port loads, which their
  clock-to-output tables then counted twice with the top's own load (run 8:
  11 to 13 ps high at 4 fF, 27 to 28 ps at 10 fF, at SS). They are now
  written without them, as they were already without driving cells.

GDS, netlist and SPEF are copies of the flow's files and are the same
bytes in both sets.

Readback
--------

``scripts/read_views.py`` (``make read-views``) read every view in 27 s
with no reading left undone::

    macro jaipur_sfg, class BLOCK, size 322.272 x 203.040 um
    258 of 258 pins match in edge, layer and order, 0 mismatches
    M8     71 rectangles, extent (2.400, 3.815) to (319.896, 196.715) um, covers 53.8% of the core
    supply pin VDD (power): 29 shapes, 29 on M9
    fakeram_256x128: 16 instances, cell empty (no shapes, no subcells)
    instances in the top cell: 77204 logic and macro cells of 121 masters, 146185 filler and decap cells, 8138 tap cells, 956627 vias of 22 via cells
    15273 of 15273 scan flops lie on the 8 chains, lengths 2172, 2173, 2172, 2172, 2172, 2173, 2172, 67
    byte-identical to the view; 77204 instances and 79340 nets against the view's 77204 and 79340
    netlist nets with more than one pin: 79340, without a *D_NET: 0
    cell jaipur_sfg, area 65434.107 (die 65434.107 um2)
    disagreements with the plan: 1
      - LEF obstructs M8, LVTN, LVTP, SLVTN, SLVTP as well; the plan obstructs M1 to M7 only
    readings that could not be made: 0

The one disagreement is intended: the plan obstructs M1 to M7 over the core,
and the block's own M8 straps must be obstructed too. The implant layers
are obstructed over the core by OpenROAD's abstract writer.

Timing model against the netlist
--------------------------------

``flow/jaipur_sfg/model_compare.tcl`` (``make model-compare``) times every
port of the block once through each Liberty model, instantiated in a small
wrapper, and once through the extracted netlist at the same corner, with no
external load, in one session each. Over all ports:

.. list-table::
   :header-rows: 1

   * - Figure (model less netlist)
     - SS
     - FF
   * - Input setup, worst (``rsp_ready``)
     - -30.0 ps
     - -18.4 ps
   * - Input hold, worst (``req_addr[41]``)
     - -20.5 ps
     - -12.8 ps
   * - Clock to output, late
     - 0.0 ps
     - 0.0 ps
   * - Clock to output, early, worst (``cmd_tid[4]``)
     - +36.8 ps
     - +20.5 ps

The input figures differ because OpenSTA writes the check arcs without the
5% on-chip variation derate, and the early clock-to-output because each
output gets one arc, from the late analysis. Both make the model
optimistic. The reset and scan ports, which the block bounds with
``set_max_delay -ignore_clock_latency``, get arcs that include the clock
latency and are off by about 200 to 340 ps. The integration notes give the table
for three ports of each interface and what the top should allow for.
