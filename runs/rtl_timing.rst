Placed timing after the cycle-1 changes (run ci-3)
==================================================

Run place-2 missed the placed-timing target by 67 ps (WNS -114.2 ps against
-47 ps). Its failing paths started at the park queue's read pointer, which
chose between a replay and the port register ahead of steering, issue
arbitration and the set-busy check. Others ran from ``rsp_ready`` into the
walker, and from the stage opcode into the write buffer.

The RTL of commit 96d5ba5 copies the next parked request into a replay
register a cycle early, so that the banks only see the port register in
cycle 1. ``rsp_ready`` and ``cmd_ready`` feed only the port registers' load
logic, and a response that the port did not take waits in a spare register.
The target way, new state and parity change are computed at E4, so E5 only
inserts the new entry into the word.

Run ci-3 is the CI target ``make ci`` on a clean clone of that commit
(6 threads, flow through detailed placement). From its logs::

    3_3_place_gp.log   worst slack max -33.20
                       tns max -312.70
    ci_place_func.log  Worst path: tracker.probe_line[147]$_DFF_P_ to
                       g_bank[3].bank.change[21]$_DFF_P_, slack -33.2 ps
    cell_area.rpt      Standard cells 67281, Cell area (um2) 10778.6,
                       SLVT cells 7547 (11.2%)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - ci-3
   * - WNS at SS, placed (ps)
     - -114.2
     - -33.2
   * - TNS (ns)
     - -30.4
     - -0.31
   * - Cells with scan
     - 68,711
     - 67,281
   * - SLVT
     - 11.7%
     - 11.2%

The placed WNS is now within 5% of the period. The worst path runs from the
tracker's registered probe address to a bank's E4 change register, so the
tracker round trip is the next path to shorten. Slack in ci-3 is read at
global placement, with no setup repair before the tree. Hold, the tree,
routing and DRC were not run.
