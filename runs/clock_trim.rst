Clock trim on the extracted tree
================================

Run 7 missed the skew limit by 3.1 ps (83.1 ps against 80 at SS). The tree
step balances every leaf driver and SRAM tap on placement estimates, and the
extracted tree differs from that estimate branch by branch: the registers
spread 63.2 ps where the estimate gave 48, and 11 of the 16 SRAM offsets lay
outside the planned 30 to 40 ps. The earliest end of the skew was an SRAM
clock pin (bank 3 SRAM 2, offset 40.2 ps) and the latest a register behind
the compare gates of bank 2, whose trunk branch comes last. Per trunk
branch, from ``make skew-insertion`` on run 7's final database (SS,
extracted)::

    trunk branch           registers  earliest    mean  latest  SRAMs  earliest  latest
    clock_trunk_21              3914     273.2   295.0   320.5      4     262.3   278.0
    clock_trunk_42              3827     279.1   306.1   331.9      4     268.2   282.7
    clock_trunk_63              3718     275.2   292.4   306.6      4     253.2   260.8
    clock_trunk_84              3749     283.3   305.1   336.3      4     271.3   276.7

The trunk branches differ by 14 ps in their mean and 30 ps in their latest
register, because each trunk node sits at the centre of its children, so
long and short wires alternate down the trunk.

The trim
--------

A new step before the ECO round (``flow/jaipur_sfg/clock_trim.tcl``, procs
in ``eco_lib.tcl``) extracts the routed database with the sign-off rules and
trims the tree on those parasitics. It changes masters only, so no clock
wire changes:

- Each SRAM tap drives one long pin, so its size and threshold move its
  clock in steps of 5 to 25 ps (run 7, bank 3 SRAM 2: BUFx2 300 ps, BUFx4f
  266 ps, BUFx6f 254 ps, BUFx6f SLVT 246 ps). Every tap takes the master
  that puts its offset nearest 35 ps, the middle of the plan's range.
- A leaf driver whose registers come later than the earliest end plus
  72 ps (the limit less 8 ps for the second route) takes the first faster
  master (a larger size, then SLVT), and where that is not enough its tap
  takes the SLVT version of its master.
- The SRAM taps are trimmed again, since the leaf changes move their
  launching registers.

The swapped cells are legalized alone and their nets globally routed again
in the same session. The trim first ran inside the ECO session and stopped
it twice: ``check_placement`` failed on the larger cells' overlaps
(DPL-0033), and once those were legalized, the resizer's first
``insert_buffer`` failed with ``[ERROR EST-0104] inconsistent parasitics
state``, because the swaps had changed nets outside the resizer. In a
session of its own the trim leaves the ECO round a consistent database.

Trial on run 7's routed database
--------------------------------

The trim ran on a copy of run 7's routed database, followed by the ECO
round up to its routing. The figures below are from the trim's own timing
session with the sign-off's SS parasitics (absolute arrivals there run about
12 ps above the skew script's, so only differences are compared).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 7
     - After the trim
   * - SRAM offsets inside 30 to 40 ps
     - 5 of 16 (17.6 to 44.0 ps)
     - 16 of 16 (30.9 to 39.8 ps)
   * - Earliest end
     - 265.9 ps (bank 3 SRAM 2)
     - 272.3 ps (a register)
   * - Latest register
     - 353.1 ps
     - 343.6 ps
   * - Skew
     - 87.2 ps
     - 71.3 ps
   * - Cells swapped
     -
     - 40 (13 SRAM taps, 27 leaf drivers and taps), moved at most 2.0 um

The trim moves clock arrivals by up to 10 ps, so the ECO round found
setup at -3.6 ps at SS and hold at -14.5 ps at FF (748 endpoints, mostly
scan inputs and the read registers of bank 1) in its own extraction. It
repaired them to setup +15.0 ps at SS and hold +18.4 ps at SS and +10.0 ps
at FF, before routing. The trial was not routed, so its skew after a second
route was not measured. The clean sign-off run measures it
(``runs/signoff_run8.rst``).
