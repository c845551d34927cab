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

A last repair that routes only the changed nets
-----------------------------------------------

Run 10b's ECO round left 8 slew pins (up to 323.2 ps) and one scan-input hold
miss (-11.9 ps at FF on its own extraction), all moved past the round's
margins by its full reroute. We tried a last repair stage on the round's
routed database that fixes such misses and routes only what it changes, with
the guides of every other net cleared as above. Each trial ran on a copy of
run 10b's database after the round, with 12 threads.

The stage buffered one slow net (13 of 47 loads behind a ``BUFx4f``) and
added 3 hold buffers, 4 cells in all. It destroyed the wires of 18 nets, and
26 nets kept their guides (the changed cells' nets and those of the cells
beside them). Track assignment saw only those::

    [INFO DRT-0184] Done with 399 vertical wires in 12 frboxes and 309 horizontal wires in 8 frboxes.

In the first trial the stage extracted the routed wires itself, as the
round does, before its repairs. The router then found nearly a million
violations in wires that it had drawn itself, and it was stopped::

        Completing 20% with 0 violations.
        Completing 30% with 963981 violations.
        elapsed time = 00:04:56, memory = 39065.92 (MB).

A plain router session on the same database, with 26 nets unrouted and no
extraction, had 12 violations at 30%. Extraction rewrites the stored wires:
after ``extract_parasitics`` on the round's database, every one of 79
sampled nets had a different wire encoding (``_000996_``: 135 codes before,
71 after). So the second trial read the round's own SPEF instead. The
router's first pass then ended with 201 violations, and the later passes
brought them to 3 and no further, after 64 iterations and 40.5 minutes
(peak 37.5 GB)::

    [INFO DRT-0199]   Number of violations = 201.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 3.
    ...
    violation type: Lef58EolKeepOut
            srcs: net:_051394_ net:_051428_
            bbox = (151.6190, 162.6840) - (151.6450, 162.7020) on Layer M2

Both nets kept their wires and had no guide, and no changed cell lies
within 10 um of the marker. The router had rewritten ``_051394_`` (433 wire
codes before, 329 after) while clearing violations that its first pass had
found in kept wires, and without a guide it could not route the net clean.
A third trial gave the two nets their guides back from the round's database
and routed them again. Its first pass ended with 7 violations, the later
passes held 4 (M2 spacing) and then rose to 14, and it was stopped.

.. list-table::
   :header-rows: 1

   * - Trial on run 10b's database after the round
     - Router result
     - Time
   * - Extraction in the session
     - 963,981 violations at 30% of the first pass, stopped
     - 5 min
   * - Round's SPEF read instead
     - 201 after the first pass, 3 at the end (kept nets)
     - 40.5 min
   * - Those nets' guides restored, routed again
     - 7, then 4, then 14, stopped
     - 40 min

The timing of the second trial was what the stage was for: on its own
extraction, setup +11.0 ps at SS, hold +4.5 ps at FF and no slew pin over
the limit. The route was not, so the stage was withdrawn. A reloaded routed
database gives this router a few violations in kept wires, and it repairs
them by moving nets that it then cannot route without their guides. The
ECO round keeps its full reroute and repairs with wider margins instead
(8% of the slew limit, and 25 ps more hold margin on the scan inputs' new
paths). Making the kept nets special wires in a scratch session, so that
the router cannot move them, was not tried.
