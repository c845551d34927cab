Routing an ECO on the routed database
=====================================

The ECO round destroys every signal wire and routes the whole block again
from the global router's guides. An earlier trial that kept the wires of
untouched nets stopped with 716,482 violations at 30% of the router's first
pass, so the full route was kept, and it costs about 75 minutes of every
``make signoff``. We looked for the cause with two runs of the router on run
7's routed database (``5_2_route_drt.odb``), both with the first route's
arguments on 6 threads. Neither was let run to its end, because the clean
sign-off run needed the memory for its own router.

Both ran in a plain ``openroad`` session on a copy of the database. The
second first did this, with the 300 nets taken in database order::

    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {$picked < 300 && <the net has a pin on a hold* buffer>} {
        odb::dbWire_destroy [$net getWire]
        incr picked
      } else {
        $net clearGuides
      }
    }

and both then ran ``set_thread_count 6`` and ``detailed_route -output_drc
<file> -droute_end_iter N -verbose 1``, with N of 1 for the first and 4 for
the second.

With nothing changed, the router assigns tracks to every guide again and
routes every net in its first pass::

    [INFO DRT-0184] Done with 376872 vertical wires in 12 frboxes and 287962 horizontal wires in 8 frboxes.
        Completing 30% with 2 violations.
        Completing 40% with 2 violations.
        elapsed time = 00:17:35, memory = 32048.86 (MB).

With the wires of 300 nets (those of hold buffers) destroyed and the guides
of every other net cleared, track assignment sees only those 300 nets, and
the first pass stays almost clean::

    [INFO DRT-0184] Done with 1145 vertical wires in 12 frboxes and 791 horizontal wires in 8 frboxes.
        Completing 30% with 41 violations.
        Completing 50% with 41 violations.
        elapsed time = 00:16:16, memory = 31662.58 (MB).

So this router routes every net that has a guide, and a routed database
still holds the guides of the first global route. Kept wires are no
obstacle in themselves. The earlier trial kept the guides of the untouched
nets, so they were routed a second time over their own wires, which explains
its violations. Its record does not say at which point its variant cleared
the guides. Had that been before ``global_route -end_incremental``, the
global router may have written them back, and the router would then fail
the same way. This is reasoned, not run again.

The router still sweeps the whole die in its first pass, so an incremental
ECO route saves the later passes and the track assignment but not the first
pass (about 30 minutes on 6 threads). Memory stays near 32 GB on 6 threads
in both cases.

The fix for the ECO round is to clear the guides of every net that keeps
its wires after ``global_route -end_incremental``, and to destroy the wires
only of the changed nets and their neighbours. It was not in the clean
sign-off run of this round, which still routes every net again, and it has
not been run through a whole ECO round.

.. list-table::
   :header-rows: 1

   * - Router run on run 7's routed database
     - Tracks assigned (vertical, horizontal)
     - First pass
     - Memory
   * - Nothing changed
     - 376,872 and 287,962
     - 2 violations at 40%, 17.6 min
     - 32.0 GB
   * - 300 nets unrouted, other guides cleared
     - 1,145 and 791
     - 41 violations at 50%, 16.3 min
     - 31.7 GB
