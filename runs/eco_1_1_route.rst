Release 1.1 ECO: routing the changed nets alone
===============================================

The 1.0 ECO round routes every signal net again, because this OpenROAD's
router routes every net that has a guide, and clearing the guides of kept
nets let it rip up kept wires near its own violations that it could then not
route back (runs/eco_route.rst). For release 1.1 we route only the changed
nets, and hold every other net in place by making it a special net for the
route.

Method
------

The layout stage (``flow/jaipur_sfg/eco_1_1.tcl``) lists the nets to route
again: every net whose pins changed, every net of a cell that was added,
resized or moved, and every kept net whose M1 wires or first vias run over a
changed cell. It destroys their wires. On run 10c's final database that gave
5,599 nets, none of them only for a wire over a changed cell::

    [INFO FLW-0961] ECO 1.1: cells added 2887, removed 2280, resized 0, moved 0.
    [INFO FLW-0962] ECO 1.1: 5599 nets to route again, 0 of them only for wires over changed cells; 0 wires destroyed.

No wire was left to destroy, since the incremental global route had already
dropped the wires of the nets it routed again.

The routing stage (``flow/jaipur_sfg/eco_1_1_route.tcl``, ``make
eco-route``) reads that database and gives every other net with a wire its
own shapes as special wires (one box per segment and via, from
``dbWirePathItr``), keeps its ``dbWire``, and marks it special. The router
treats special nets as fixed shapes and routes only the plain nets. After
the route the special wires are removed and the nets are plain again, with
their wires as they were::

    [INFO FLW-0970] ECO 1.1: 74154 nets held as special wires (1350885 shapes), 5598 to route.

The first trial stopped at once with ``DRT-0218`` on held nets::

    [ERROR DRT-0218] Guide is not connected to design for net clock_delay_net_36

The router still reads the guides of special nets and checks them against
pins that it no longer counts as theirs. None of the 1,001 nets it named was
a changed net. The held nets now give up their guides for the route and get
them back afterwards. With that, track assignment saw only the changed nets,
against 376,872 and 287,962 wires in a full route::

    [INFO DRT-0184] Done with 38500 vertical wires in 12 frboxes and 29886 horizontal wires in 8 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:49, memory = 8462.46 (MB).

Pin access still covers every instance (16.5 minutes on 6 threads).
Three trials on the layout stage's databases were stopped there or early in
the first pass by the kernel, which had been told to take them first when
memory ran short, while release 1.0's clean run (run 13) routed beside them.

Trial on the stage's final database
-----------------------------------

The fourth trial ran ``make eco-route ROUTE_CORES=6`` at low priority on the
stage's database from run 10c (the one whose lists gave the committed
``[frozen]`` exceptions), from 23:35, beside run 13's release run. The
router's passes reported::

    [INFO DRT-0199]   Number of violations = 6963.
    [INFO DRT-0199]   Number of violations = 1732.
    [INFO DRT-0199]   Number of violations = 1505.
    [INFO DRT-0199]   Number of violations = 296.
    [INFO DRT-0199]   Number of violations = 178.
    [INFO DRT-0199]   Number of violations = 148.
    [INFO DRT-0199]   Number of violations = 128.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 115.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 111.

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed
     - Pass 0
     - Later passes
     - Peak memory
   * - Release 1.0's ECO round, run 13 (12 threads)
     - every signal net
     - 19,864 violations, 18.6 min
     - 2,036, 1,144, 43, 2, 2, 0
     - 38.3 GB
   * - Release 1.1, kept nets held (6 threads)
     - 5,599
     - 6,963 violations, 21.8 min
     - 1,732, 1,505, 296, 178, 148, 128, 122, 122, 115, 112, 111 (not ended)
     - 28.0 GB

The first pass still sweeps the whole die: 21.8 minutes on 6 threads at
low priority, against 18.6 on 12 threads for the full route, and 28 GB of
memory against 38. Pin access took 16.5 minutes, against 5 on 12 threads in
the full route. The violations
fell more slowly than in a full route and were still 111 after twelve
passes, about 2 minutes each, while the full route reaches 0 by its
seventh. The likely cause is
violations against held wires, which the router cannot move, but the
violation report is written only at the end of the route, and the trial was
still running when the work of this round had to land, so their kinds and
nets were not read. No DRT-1231 (pin without access point) was raised.

What is open
------------

The trial did not end, so the routing stage has not been shown to give a
clean route. The next step is to read the violations after a few passes
(``-droute_end_iter`` with ``-output_drc``), free the held nets that they
name as the stage already does for pins without access, and route those
again with their guides. If that does not reach 0, the stage falls back to
the full reroute of release 1.0's round, and the ``nets_rerouted`` goal of
the ECO's configuration then cannot be met.
