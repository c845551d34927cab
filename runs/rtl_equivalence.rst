Equivalence with the RTL: the 26 undecided compare points
=========================================================

In run 9's sign-off run the ``rtl`` check proved 15,544 of 15,570 registers
of the final netlist against the RTL and left 26 compare points to its
random runs. Its ``points.txt`` lists them::

    undecided registers g_bank[0].bank.wait_op[2]
    undecided registers g_bank[0].bank.wait_op[3]
    ...
    undecided registers intake.g_park[7].op[3]
    undecided registers intake.replay_op[2]
    undecided registers intake.replay_op[3]

They are bits 2 and 3 of the opcode in each bank's wait slot (8), in the
eight park queue entries (16) and in the replay register that is loaded from
the park queue (2). The release run does not accept a point settled by
random runs, and on this design it then failed (runs/release_run9.rst).

Where the points come from
--------------------------

We first ran the check on the synthesized netlist alone, written into a
database with no layout step behind it (``signoff run --only rtl`` with
``-D flow=`` a folder holding run 9's ``1_2_yosys.v`` as ``6_final.odb``).
It gave the same 26 points::

    PASS  rtl          7 of 7 items passed, 493 s
            note: not a full proof: 26 of 48956 compare points rest on 20000 random cycles (g_bank[0].bank.wait_op[2], g_bank[0].bank.wait_op[3], g_bank[1].bank.wait_op[2] and 23 more)

So no step after synthesis is the cause. We then read the synthesis log of
the same netlist, rerun with Yosys' full log (it repeats run 9's netlist
byte for byte). None of the 26 registers is named in it: no merge, no
constant found, no state machine, no enable folded. The netlist keeps each
of them under its own name, clocked by its own clock gate, with its D pin on
the net that the RTL assigns::

    DFFHQNx1_ASAP7_75t_L \intake.g_park[0].op[2]$_DFF_P_  (
      .CLK(\intake.g_park[0].park_clk ),
      .D(\g_bank[0].bank.new_op[2] ),

No synthesis step made these points unprovable. What the 26 registers share
is in the RTL. Only device requests enter the park queue and the wait slot
(the park enable and the wait slot's load both need an opcode of 1 to 3), so
bits 2 and 3 of the stored opcode are zero in every state that can be reached
from reset. The check compares the two designs from matching start states
with any values, and its proof did not settle these bits. We did not trace
how the check treats them.

Fix
---

The registers carry no information, so the RTL no longer keeps them. The
park queue entries, the replay register and the wait slot store the low two
opcode bits (``DEVICE_OP_W``), and the full opcode is formed with zeros where
they are read. The behaviour at the ports is unchanged. The design loses 26
flip-flops and their scan cells.

On a trial netlist synthesized from the changed RTL with the flow's settings,
the same check proved every point, with nothing left to random runs::

    PASS  rtl          6 of 6 items passed, 198 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers proved
     - Points on random runs
     - Check time
   * - Run 9's synthesized netlist
     - all but 26 points
     - 26
     - 493 s
   * - Trial netlist of the changed RTL
     - all
     - 0
     - 198 s

The trial was a synthesized netlist, not a layout. The final netlist of the
next clean run is judged by its own sign-off and release runs.

On a layout
-----------

The sign-off run on run 10b's final database, the changed RTL's layout
after the ECO round (runs/signoff_run10.rst), proved every compare point of
the final netlist. Its ``points.txt`` is empty, and the check no longer runs
random cycles::

    PASS  rtl          6 of 6 items passed, 1904 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

``signoff run --release`` on the same database, which makes a third,
optimised reading of the RTL, proved every point as well, where run 9's
release run had left 3,344 registers unpaired::

    PASS  rtl          6 of 6 items passed, 3372 s

Run 10b is not a clean build, and it left a hold and a slew miss, which the
release run failed as the sign-off run did. So this shows the comparison on
a real final netlist, at sign-off and at release, but releases nothing.
