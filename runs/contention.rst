Bank contention of writing requests and the old-write count (bench at 16ee414)
===============================================================================

A bank makes one SRAM access per cycle. A lookup issues in the cycle after its
request is transferred, and a request that writes the directory needs a
second access five cycles later, from the three-entry write buffer, in a
cycle without a lookup. Two things were found in the bench's view of this.
The mutant check left survivor 22, a write count in bank 3 that restarts
only when the write buffer empties, which no bench case drove in a way that
shows it. The interface's no-contention conditions also let requests to one
bank through at three in every five cycles, and when they all write, a
forced write delays a lookup. The RTL is unchanged. The bench now has a directed case for the count and
classes requests by a bank load that the DCOH can count at the ports.

Old-write count
---------------

With survivor 22 the oldest buffered write keeps its count of 16 when it is
written, so the next buffered write is old at once. Case
``old_write_waits_its_own_16_cycles`` (review run, each bank in turn) sends
RD_SHARED of two absent lines in cycles 0 and 1 and a snoop miss of another
set in every cycle from 2 to 37. The first write gives way in cycles 5 to 20
and takes cycle 21, after three new requests in a row, so the snoop of cycle
21 waits in the bank queue. The second write counts its own 16 cycles from
22 and takes cycle 38, the first without a new request, and the waiting
snoop, old as well, issues in cycle 39. A delayed response passes through the
bank's response queue, so that snoop is answered 26 cycles after its
transfer and every other request after 7. The case asserts the transfer
cycle and the answer cycle of all 38 requests.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - ``rtl/`` as frozen
     - passed on all four banks
   * - copy of ``rtl/`` with line 353 of ``sfg_bank.sv`` changed to ``!rst_n || !(|buffer_valid) || 1'b0``
     - failed on all four banks, 12 errors in the case

From the log of the changed copy::

    ERROR 705.3 ns cycle 749 [old_write_waits_its_own_16_cycles] bank 0: request 21 of cycle 21 answered after 27 cycles, expected 26
    ERROR 705.3 ns cycle 749 [old_write_waits_its_own_16_cycles] bank 0: request 25 of cycle 25 answered after 33 cycles, expected 7
    ERROR 705.3 ns cycle 749 [old_write_waits_its_own_16_cycles] bank 0: request 28 transferred at cycle 717, planned for 715

The second write takes cycle 25, three new requests after the first, and the
snoop of cycle 25 then waits behind the snoop of cycle 21, so the bank queue
holds two requests and ``req_ready`` falls. The sign-off's mutant check
(``--only mutants -j 4``, 358 s) now reports 30 of 30 and 20 of 20 caught,
with survivor 22 caught by ``test=review``.

With the change in bank 0 as well, the existing case
``model_forced_writes_hold_old_head`` also fails, with requests of bank 0
unanswered after 128 cycles. That case drives bank 0 only, which is why the
mutant drawn in bank 3 survived. The earlier argument that the change moves
only the timing of contended requests therefore did not hold.

Writing runs to one bank
------------------------

Every request of these runs allocates or evicts its set's own line, so each
needs a lookup and a write. Each run starts from an idle bank with
``rsp_ready`` and ``cmd_ready`` high. A unit is one period, 1 for a request
in that cycle. "Met the rule" counts the requests that the restated rule
below calls uncontended.

.. list-table::
   :header-rows: 1

   * - Run
     - Unit
     - Requests
     - Met the rule
     - Later than 7
     - Largest latency
   * - 3in5
     - 11100
     - 60
     - 5
     - 7
     - 38
   * - 2in3
     - 110
     - 60
     - 3
     - 8
     - 38
   * - 2in4
     - 1100
     - 60
     - 60
     - 0
     - 7
   * - 3in6
     - 111000
     - 60
     - 60
     - 0
     - 7
   * - 4in8
     - 11110000
     - 60
     - 3
     - 0
     - 7
   * - 5in10
     - 1111100000
     - 60
     - 3
     - 0
     - 7
   * - 1in2
     - 10
     - 60
     - 60
     - 0
     - 7
   * - burst4
     - 4 requests, 12 idle
     - 32
     - 24
     - 0
     - 7
   * - burst8
     - 8 requests, 16 idle
     - 32
     - 12
     - 4
     - 12
   * - burst40
     - 40 in a row
     - 40
     - 3
     - 9
     - 38

The review run prints each run's latencies, for example::

    PATTERN 3in5         bank 0 requests 60  cycles 114  met-rule 5   late 7   largest 38  | 7x7 26 7x5 33 7x5 38 7x11 33 7x5 38 7x11 31 7x5 22 7x4

In the three-in-five run the request of cycle 11, the eighth, is the first
to lose its cycle to a forced write. Under the former conditions all 60
requests of that run counted as uncontended.

Restated rule
-------------

Each bank has a load, which falls by 1 at every rising edge of ``core_clk``
down to 0 and rises by 2, up to 7, at each edge at which a request to the
bank is transferred. A request R meets the new conditions when the load of
its bank is at most 4 just after R's transfer, and when every request to its
bank transferred 8 or more cycles before R was answered before R. The other
conditions of the interface stay as they are, including at most two requests
to the bank in the 4 cycles before R.

The limit comes from the bank's budget. The N requests of a run of L cycles
ending with R need 2N SRAM cycles if they all write, the run has L cycles,
and three writes can still be held in the buffer when R issues, so
2N - L + 1 must stay at most 4, which is the load. The DCOH cannot tell which
requests will write, so every request is counted as two accesses. The load
stops at 7, so that after a long contended run it is back to 0 by the time
the condition on contended requests in the 8 cycles before R lets a request
through, and the condition on unanswered requests covers a request
that waited in the bank queue and writes late, which the load no longer
counts. A reachability search over one bank's issue state
(``tests/cases/contention_search.py``, every arrival pattern, all requests
writing) confirms these choices::

    load at most 4: no uncontended request is late (56534 states)
    load at most 5: late request at the end of 111001110011 (725 states)
    load at most 4, without the four-cycle condition: no uncontended request is late (56483 states)
    load at most 4, without the overdue condition: late request at the end of 111111101110000000011001110011 (40479 states)
    four-cycle condition alone: late request at the end of 111001110011 (784 states)

Boundary
--------

Case ``contention_rule_boundary`` runs on each bank. All four banks gave the
same results.

.. list-table::
   :header-rows: 1

   * - Run
     - Requests in cycles
     - Loads reached
     - Met the rule
     - Largest latency
   * - Fullest run within the rule
     - 1110011000 repeated, 60 requests
     - 4 twice in every 10 cycles (the write buffer fills once, in the search)
     - 60
     - 7
   * - Edge
     - 0, 2, 5, 6, 7, 10, 11
     - 2, 2, 2, 3, 4, 3, 4
     - 7
     - 7
   * - One request past the edge
     - 0, 1, 2, 5, 6, 7, 10, 11
     - 5 in cycles 7 and 11
     - 5
     - 10, cycle 11
   * - Unanswered request past a gap
     - 0 to 6, 8 to 10, 19, 20, 23 to 25, 28, 29
     - at most 4 after the gap
     - 3
     - 18, and 10 in cycle 29

Sweep
-----

Case ``contention_rule_sweep`` sends every pattern of a window that starts
with a request, from an idle bank, all writing, with the request of cycle c
on set 16 + c mod 9 so that requests to one set come exactly nine cycles
apart. Every request that meets the whole rule is checked for 7 cycles by
the bench's own scoring.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Patterns
     - Requests
     - Met the rule
     - Later than 7
     - Largest
   * - 12-cycle window (review run)
     - 2,048
     - 13,312
     - 9,031
     - 537, none that met the rule
     - 19
   * - 20-cycle window, by hand in four parts
     - 524,288
     - 5,505,024
     - 2,886,936
     - 486,629, none that met the rule
     - 32
   * - Random 96-cycle patterns, 30% to 70% dense, seeds 1 to 4
     - 80,000
     - 3,884,918
     - 706,644
     - 599,612, none that met the rule
     - 51

A scratch copy of the bench without the four-cycle condition passed an
18-cycle window and 12,000 random patterns (1,828,187 requests, 953,277 of
them meeting the load rule, none late). The condition is kept, because the
interface's argument that old work never delays an uncontended request
rests on it.

Before and after
----------------

The former classification was rebuilt in a scratch copy of the bench (load
limit and overdue condition switched off) and run with ``+test=contention``.

.. list-table::
   :header-rows: 1

   * - Check
     - Former conditions
     - Restated
   * - 3in5, requests counted uncontended and late
     - 7 of 60
     - 0 of 5
   * - One request past the edge, cycle 11 counted uncontended
     - yes, answered after 10
     - no
   * - Unanswered request past a gap, cycle 29 counted uncontended
     - yes, answered after 10
     - no
   * - 12-cycle sweep, uncontended and late
     - 3 of 9,059
     - 0 of 9,031
   * - ``+test=contention``
     - BENCH FAIL, 22 errors
     - BENCH PASS

The other runs keep their figures (``spread_per_cycle`` 1.000,
``alloc30_per_cycle`` 1.000, ``max_latency_cycles`` 7), with fewer requests
counted as uncontended, for example 3,216 against 3,687 in ``test=random
+seed=1``. The review run now simulates 314 us instead of 262 us. The twelve
runs took 21.2 to 25.3 s of simulation together in three sign-off runs,
against 24.2 s before the change, on a machine with a load average near 14.

Commands
--------

Bench in the sign-off, 16 of 16 passed::

    signoff run signoff/jaipur_sfg.toml --only bench -j 4 --out /var/cache/jaipur_sfg/tbwork/so_bench
    signoff run signoff/jaipur_sfg.toml --only mutants -j 4 --out /var/cache/jaipur_sfg/tbwork/so_mut

Survivor 22 by hand, with the sign-off's build line pointed at the copy
(``models.sv`` is the sign-off's model file from its bench folder, copied to
the scratch folder)::

    cd /work/main
    cp -r rtl /var/cache/jaipur_sfg/tbwork/rtl_mutant22
    sed -i "353s/!rst_n || !(|buffer_valid) || pick_write/!rst_n || !(|buffer_valid) || 1'b0/" /var/cache/jaipur_sfg/tbwork/rtl_mutant22/sfg_bank.sv
    M=/var/cache/jaipur_sfg/tbwork/rtl_mutant22
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir /var/cache/jaipur_sfg/tbwork/dev/obj_mutant22 --cc --main --exe --prefix Vbench --top-module jaipur_sfg_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I/work/main/tb -I$M -I/work/main /var/cache/jaipur_sfg/tbwork/dev/models.sv $M/sfg_pkg.sv $M/sfg_sync.sv $M/sfg_reset_sync.sv $M/sfg_clock_gate.sv $M/sfg_sram.sv $M/sfg_tee_table.sv $M/sfg_error_log.sv $M/sfg_ring.sv $M/sfg_intake.sv $M/sfg_tracker.sv $M/sfg_bank.sv $M/sfg_response_arbiter.sv $M/sfg_command_arbiter.sv $M/sfg_walker.sv $M/jaipur_sfg.sv /work/main/tb/sfg_ring_master.sv /work/main/tb/sfg_dcoh_model.sv /work/main/tb/jaipur_sfg_tb.sv
    make -s -C /var/cache/jaipur_sfg/tbwork/dev/obj_mutant22 -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
    /var/cache/jaipur_sfg/tbwork/dev/obj_mutant22/bench +verilator+seed+1 +test=contention +period_ns=0.941
    /var/cache/jaipur_sfg/tbwork/dev/obj_mutant22/bench +verilator+seed+1 +test=review +period_ns=0.941

The build and run lines with ``M=/work/main/rtl`` and the folder ``dev/obj``
give the frozen RTL's bench, which passed both runs. Wide sweeps and the search, by
hand::

    /var/cache/jaipur_sfg/tbwork/dev/obj/bench +verilator+seed+1 +test=contention +sweep_window=20 +sweep_first=K +sweep_count=262144 +period_ns=0.941
    /var/cache/jaipur_sfg/tbwork/dev/obj/bench +verilator+seed+1 +test=contention +seed=S +sweep_count=0 +sweep_random=20000 +period_ns=0.941
    python3 tests/cases/contention_search.py

with K = 0, 262144, 524288 and 786432 and S = 1 to 4, each part 60 to 120 s.

Not checked
-----------

- The bench has twelve runs, the most the sign-off allows, so the new cases
  run inside ``test=review`` and no ``+test=contention`` entry was added to
  the bench's plusargs. That name works by hand.
- The sweeps start from an idle bank, drive one bank and use writing
  requests alone. Mixed traffic of all four banks meets the new rule only
  through the existing random runs.
- The search is a model of one bank's issue choice, not the RTL. It matched
  the RTL's latencies request by request on the run one past the edge, the
  run with the unanswered request and burst8, and differed by a cycle here and there in long overloaded runs,
  where ``req_ready`` also falls for the response arbiter's slot requests,
  which the search leaves out.
- With the mutant in every bank the review run also failed later sequences,
  some with wrong verdicts (``model_write_before_read``). That sequence
  passed when run alone with the mutant, so these are taken to follow from
  the earlier failures, but they were not traced.
- The interface, the specification, the microarchitecture document and the
  design review still state the former conditions.
